# ==============================================================================
# route.mk : routing, fill and GDS of every level
# ==============================================================================

# Layout results repeat exactly only at a fixed thread count, so the routed
# stages refuse any other count and carry it in their stamps.
ROUTE_THREADS := 8

route_threads = $(if $(filter $(ROUTE_THREADS),$(FLOW_THREADS)),,$(error routing runs at FLOW_THREADS=$(ROUTE_THREADS), not $(FLOW_THREADS)))

ROUTE_REPORT := flow/common/route_report.tcl

# ------------------------------------------------------------------------------
# Stage reports
# ------------------------------------------------------------------------------

# Slack at both corners, port register clocks, limits, overflow, router
# violations, antennas and area. The router's report is the repair's once
# the repair has run.
# $(call route_report_run,LEVEL,STAGE,ODB,SDC)
route_report_run = mkdir -p build/$(1)/reports && \
  $($(1)_ORFS) PARTITION_VIEWS=$(TREE_VIEWS) run RUN_SCRIPT=$(CURDIR)/$(ROUTE_REPORT) \
  RUN_LOG_NAME_STEM=report_$(2) REPORT_STAGE=$(2) REPORT_ODB=$(3) REPORT_SDC=$(4) \
  REPORT_DRC=$(if $(filter eco final,$(2)),5_4_eco_drc.rpt,5_route_drc.rpt) \
  REPORT_FILE=$(CURDIR)/build/$(1)/reports/$(2).rpt > build/$(1)/reports/$(2).log 2>&1 && \
  grep -E '^(slack|ports|limits|overflow|drc|antenna|unrouted|wire|area|fill)' build/$(1)/reports/$(2).rpt

# $(call route_report,LEVEL,STAGE,ODB,SDC)
define route_report
	@$(call route_report_run,$(1),$(2),$(3),$(4))
endef

# ------------------------------------------------------------------------------
# One level
# ------------------------------------------------------------------------------

# The top routes against the partitions' routed views, as its tree does.
# $(1) level
define route_rules

# Global route, with repair on its parasitics; overflow stops the run
$$($(1)_DIR)/stamp/grt: $$($(1)_DIR)/cts.def FORCE
	$$(call route_threads)
	$$(call write_stamp,$$@,$$($(1)_DIR)/stamp/cts $$(wildcard flow/common/grt_*.tcl flow/common/port_buffers.tcl),grt $$(FLOW_THREADS))

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_DIR)/stamp/grt
	rm -f $$($(1)_RESULTS)/5_* $$($(1)_RESULTS)/6_*
	$$($(1)_ORFS) PARTITION_VIEWS=$(TREE_VIEWS) do-5_1_grt \
	  || { $$(call route_report_run,$(1),grt,5_1_grt-failed,4_cts); exit 1; }
	$$(call route_report,$(1),grt,5_1_grt,5_1_grt)

.PHONY: grt-$(1)
grt-$(1): $$($(1)_RESULTS)/5_1_grt.odb

# Detailed route with antenna repair, and the filler cells
$$($(1)_DIR)/stamp/route: $$($(1)_RESULTS)/5_1_grt.odb FORCE
	$$(call route_threads)
	$$(call write_stamp,$$@,$$($(1)_DIR)/stamp/grt $$(wildcard flow/common/route_pre.tcl flow/common/route_post.tcl),route $$(FLOW_THREADS))

$$($(1)_RESULTS)/5_route.odb: $$($(1)_DIR)/stamp/route
	$$($(1)_ORFS) PARTITION_VIEWS=$(TREE_VIEWS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call route_report,$(1),route,5_route,5_route)

.PHONY: route-$(1)
route-$(1): $$($(1)_RESULTS)/5_route.odb

# Timing repair on the routed database, routed again; fails on any router
# violation, and keeps the router's database as it was. It bars the common
# list of cells only, so a level's own barred cells serve it.
$$($(1)_DIR)/stamp/eco: $$($(1)_RESULTS)/5_route.odb FORCE
	$$(call route_threads)
	$$(call write_stamp,$$@,$$($(1)_DIR)/stamp/route $$(wildcard flow/common/eco*.tcl flow/common/port_buffers.tcl),eco $$(or $$($(1)_ECO_ROUNDS),$$(ECO_ROUNDS)) $$(ECO_SETUP_MARGIN) $$(FLOW_THREADS) $$(FLOW_DONT_USE) $$($(1)_ECO_OUTPUT_BUDGETS))

$$($(1)_RESULTS)/5_4_eco.odb: $$($(1)_DIR)/stamp/eco
	rm -f $$($(1)_RESULTS)/5_4_* $$($(1)_RESULTS)/6_*
	@mkdir -p build/$(1)/reports
	$$($(1)_ORFS) PARTITION_VIEWS=$(TREE_VIEWS) DONT_USE_CELLS='$$(FLOW_DONT_USE)' \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_ROUNDS=$$(or $$($(1)_ECO_ROUNDS),$$(ECO_ROUNDS)) ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) \
	  ECO_OUTPUT_BUDGETS='$$($(1)_ECO_OUTPUT_BUDGETS)' > build/$(1)/reports/eco.log 2>&1 \
	  || { grep -E '^(\[INFO FLW-094|\[ERROR|Error)' build/$(1)/reports/eco.log; exit 1; }
	@grep -E '^\[INFO FLW-094' build/$(1)/reports/eco.log
	$$(call route_report,$(1),eco,5_4_eco,5_4_eco)

.PHONY: eco-$(1)
eco-$(1): $$($(1)_RESULTS)/5_4_eco.odb

# Final database, DEF and netlist, then the merged GDS. Without density
# fill the stock fill step only copies its input, here the repaired route.
$$($(1)_DIR)/stamp/final: $$($(1)_RESULTS)/5_4_eco.odb FORCE
	$$(call route_threads)
	$$(call write_stamp,$$@,$$($(1)_DIR)/stamp/eco $$(filter-out %/final_picture.tcl,$$(wildcard flow/common/final_*.tcl)),final $$(FLOW_THREADS))

$$($(1)_RESULTS)/6_final.gds: $$($(1)_DIR)/stamp/final
	cp $$($(1)_RESULTS)/5_4_eco.odb $$($(1)_RESULTS)/6_1_fill.odb
	cp $$($(1)_RESULTS)/5_4_eco.sdc $$($(1)_RESULTS)/6_1_fill.sdc
	$$($(1)_ORFS) PARTITION_VIEWS=$(TREE_VIEWS) do-6_final.sdc do-6_report
	$$($(1)_ORFS) PARTITION_VIEWS=$(TREE_VIEWS) do-gds
	$$(call route_report,$(1),final,6_final,6_final)

$$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.v: $$($(1)_RESULTS)/6_final.gds

.PHONY: final-$(1)
final-$(1): $$($(1)_RESULTS)/6_final.gds

# Slack at both corners, router violations, unrouted nets, antennas and
# electrical limits of the final report
.PHONY: check-final-$(1)
check-final-$(1): $$($(1)_RESULTS)/6_final.gds
	python3 scripts/check_final.py build/$(1)/reports/final.rpt

# Picture of the routed level
.PHONY: picture-$(1)
picture-$(1): $$($(1)_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$($(1)_RESULTS)/6_final.def PICTURE_LEFS='$$($(1)_PICTURE_LEFS)' \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_FILE=$$($(1)_DIR)/reports/$(1)_routed.png \
	  openroad -no_init -no_splash -exit flow/common/final_picture.tcl > $$($(1)_DIR)/reports/picture.log 2>&1

endef

# Repair rounds after routing, and the setup slack that they aim for on top
# of the flow's extraction, for the difference to sign-off's
ECO_ROUNDS       := 3

# The bank's repair gains some 15 ps a round with SLVT cells, from about
# -105 ps after routing, so it is given more rounds
uoc_bank_ECO_ROUNDS := 8

# The bank's repair times its hit reports against 230 ps in place of their
# 150 ps budget, for the top's hit queues (flow/common/eco.tcl)
uoc_bank_ECO_OUTPUT_BUDGETS := hit_* 230
ECO_SETUP_MARGIN := 5

# Um per pixel, so that a 480 um strip is 1,920 pixels wide
PICTURE_RESOLUTION := 0.25

uoc_bank_PICTURE_LEFS     := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
uoc_delivery_PICTURE_LEFS :=
siskin_uoc_PICTURE_LEFS   := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
                             $(foreach p,$(PARTITIONS),build/$(p)/abstract/$(TREE_VIEWS)/$(p).lef)

$(foreach l,$(FLOW_LEVELS),$(eval $(call route_rules,$(l))))

.PHONY: grt-all route-all eco-all final-all
grt-all: $(foreach l,$(FLOW_LEVELS),grt-$(l))
route-all: $(foreach l,$(FLOW_LEVELS),route-$(l))
eco-all: $(foreach l,$(FLOW_LEVELS),eco-$(l))
final-all: $(foreach l,$(FLOW_LEVELS),final-$(l))
