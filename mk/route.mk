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
  $($(1)_ORFS) PARTITION_VIEWS=$(ROUTED_VIEWS) run RUN_SCRIPT=$(CURDIR)/$(ROUTE_REPORT) \
  RUN_LOG_NAME_STEM=report_$(2) REPORT_STAGE=$(2) REPORT_ODB=$(3) REPORT_SDC=$(4) \
  REPORT_DRC=$(if $(filter eco final,$(2)),5_4_eco_drc.rpt,5_route_drc.rpt) \
  REPORT_FILE=$(CURDIR)/build/$(1)/reports/$(2).rpt > build/$(1)/reports/$(2).log 2>&1 && \
  grep -E '^(slack|ports|limits|overflow|drc|antenna|unrouted|wire|area|fill)' build/$(1)/reports/$(2).rpt

# $(call route_report,LEVEL,STAGE,ODB,SDC)
define route_report
	@$(call route_report_run,$(1),$(2),$(3),$(4))
endef

# ------------------------------------------------------------------------------
# Setup repair on the level's own extraction
# ------------------------------------------------------------------------------

# The delivery's fill inputs count their budgets from the mean clock arrival
# taken late, and the routed repair's extraction reads their paths some 7 ps
# faster than sign-off's (runs/route_delivery.rst sections 7 and 8). Its
# final stage therefore writes the repaired route as DEF, extracts it in
# OpenROAD as sign-off does (scripts/extracted_timing.tcl, slow corner; the
# layout tool's own extraction guesses the metals' resistance) and repairs
# what misses there (eco/a0_setup.tcl) before the final report and the GDS.
uoc_delivery_SETUP_ECO := 1

SETUP_ECO_VT_PASSES   := 3
SETUP_ECO_PORT_REACH  := 20
SETUP_ECO_PORT_BUFFER := BUFx12f_ASAP7_75t_SL
SETUP_ECO_SKEW_BUFFER := BUFx2_ASAP7_75t_R
SETUP_ECO_INPUTS      := eco/a0_setup.tcl scripts/extracted_timing.tcl
SETUP_ECO_SETTINGS     = $(ECO_SETUP_MARGIN) $(SETUP_ECO_VT_PASSES) $(SETUP_ECO_PORT_REACH) \
                         $(SETUP_ECO_PORT_BUFFER) $(SETUP_ECO_SKEW_BUFFER) $(FLOW_DONT_USE)

# The flat view of all levels reads two things that the top's own timing
# cannot: the L3 registers against the banks' macro clock pins, and the
# lookup ports against budgets counted from the whole block's mean clock
# arrival. The top's final stage resizes the leaves of its earliest L3
# registers and repairs the lookup ports against budgets that allow for
# the flat view (eco/a0_ports.tcl). On T33 the latest macro clock pin stood
# at 301.0 ps at FF, so no L3 register may arrive before 241.0 ps, and 243.0
# keeps 2 ps in hand. On T37 the latest macro clock pins stood at 500.7 ps
# at SS and 299.7 ps at FF, and the earliest L3 registers at 439.4 ps (the
# pseudo-LRU's victim registers) and 240.4 ps, so the targets are 442.7 and
# 241.7 ps, 2 ps in hand at each. Flat timing read lookup_ready[0] 42.4 ps worse at SS
# than the top, and lookup_addr[43] 11.0 ps worse at FF and 20.3 ps at SS,
# and the budgets below keep about 5 ps over that. The tree's own leaves
# reach 62.4 ps of slew at SS, which sign-off reads as at most 43.4 ps at
# typical against its 60 ps.
siskin_uoc_PORT_ECO := 1

PORT_ECO_L3_EARLIEST := fast 241.7 slow 442.7
PORT_ECO_LEAF_SLEW   := 65
PORT_ECO_LEAF_SIZES  := BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
                        BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx4_ASAP7_75t_R
PORT_ECO_OUTPUTS     := lookup_ready* 470 fill_ready 465 inval_ready 465
PORT_ECO_INPUTS      := lookup_valid* -16 lookup_addr* -16 lookup_isa_mode* -16 lookup_fused* -16
PORT_ECO_INPUTS_FILES := eco/a0_ports.tcl
PORT_ECO_SETTINGS     = $(ECO_SETUP_MARGIN) $(PORT_ECO_L3_EARLIEST) $(PORT_ECO_LEAF_SLEW) $(PORT_ECO_LEAF_SIZES) \
                        $(PORT_ECO_OUTPUTS) $(PORT_ECO_INPUTS) $(FLOW_DONT_USE)

# $(call port_eco,LEVEL): the repaired route, 6_1_fill.odb, becomes the
# repair's start and the repair writes 6_1_fill.odb anew; the constraints
# stay those of the repaired route
define port_eco
	mv $($(1)_RESULTS)/6_1_fill.odb $($(1)_RESULTS)/5_6_ports_start.odb
	$($(1)_ORFS) PARTITION_VIEWS=$(ROUTED_VIEWS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/eco/a0_ports.tcl \
	  RUN_LOG_NAME_STEM=5_6_ports ECO_START_ODB=$(CURDIR)/$($(1)_RESULTS)/5_6_ports_start.odb \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) 'PORT_ECO_L3_EARLIEST=$(PORT_ECO_L3_EARLIEST)' \
	  PORT_ECO_LEAF_SLEW=$(PORT_ECO_LEAF_SLEW) 'PORT_ECO_LEAF_SIZES=$(PORT_ECO_LEAF_SIZES)' \
	  'PORT_ECO_OUTPUTS=$(PORT_ECO_OUTPUTS)' 'PORT_ECO_INPUTS=$(PORT_ECO_INPUTS)' \
	  > $($(1)_DIR)/reports/port_eco.log 2>&1 || true
	@grep -q '^\[INFO FLW-0972\]' $($(1)_DIR)/reports/port_eco.log \
	  || { grep -E '^\[ERROR|^Error' $($(1)_DIR)/reports/port_eco.log; exit 1; }
	@grep -E '^\[(INFO|WARNING) FLW-09(6[0-9]|7[01])' $($(1)_DIR)/reports/port_eco.log
	cp build/$(1)/orfs/reports/asap7/$(1)/base/a0_ports_changes.txt $($(1)_DIR)/reports/port_eco_changes.txt
endef

# $(call setup_eco,LEVEL): the repaired route, 6_1_fill.odb, becomes the
# repair's start and the repair writes 6_1_fill.odb and .sdc anew
define setup_eco
	mv $($(1)_RESULTS)/6_1_fill.odb $($(1)_RESULTS)/5_5_setup_start.odb
	ODB_FILE=$(CURDIR)/$($(1)_RESULTS)/5_5_setup_start.odb DEF_FILE=$(CURDIR)/$($(1)_RESULTS)/5_5_setup_start.def \
	  $(call pnr_batch,$(FLOW_HOME)/scripts/write_def.tcl,1) > $($(1)_DIR)/reports/setup_start_def.log
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TIMING_CORNER=SS TIMING_OUT=$(CURDIR)/$($(1)_DIR)/reports/setup_start_SS \
	  TIMING_DEF=$(CURDIR)/$($(1)_RESULTS)/5_5_setup_start.def TIMING_ROOT=$(CURDIR) TIMING_SDC=$(call sdc_of,$(1)) \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/extracted_timing.tcl \
	  > $($(1)_DIR)/reports/setup_start_SS.log 2>&1
	@head -n 1 $($(1)_DIR)/reports/setup_start_SS.rpt
	$($(1)_ORFS) PARTITION_VIEWS=$(ROUTED_VIEWS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/eco/a0_setup.tcl \
	  RUN_LOG_NAME_STEM=5_5_setup ECO_START_ODB=$(CURDIR)/$($(1)_RESULTS)/5_5_setup_start.odb \
	  ECO_START_SPEF=$(CURDIR)/$($(1)_DIR)/reports/setup_start_SS.spef ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_VT_PASSES=$(SETUP_ECO_VT_PASSES) ECO_PORT_REACH=$(SETUP_ECO_PORT_REACH) \
	  ECO_PORT_BUFFER=$(SETUP_ECO_PORT_BUFFER) ECO_SKEW_BUFFER=$(SETUP_ECO_SKEW_BUFFER) \
	  > $($(1)_DIR)/reports/setup_eco.log 2>&1 || true
	@grep -q '^\[INFO FLW-0987\]' $($(1)_DIR)/reports/setup_eco.log \
	  || { grep -E '^\[ERROR|^Error' $($(1)_DIR)/reports/setup_eco.log; exit 1; }
	@grep -E '^\[INFO FLW-09(8[0-689]|9[0-9])' $($(1)_DIR)/reports/setup_eco.log
	cp build/$(1)/orfs/reports/asap7/$(1)/base/a0_eco_changes.txt $($(1)_DIR)/reports/setup_eco_changes.txt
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
	$$($(1)_ORFS) PARTITION_VIEWS=$(ROUTED_VIEWS) do-5_1_grt \
	  || { $$(call route_report_run,$(1),grt,5_1_grt-failed,4_cts); exit 1; }
	$$(call route_report,$(1),grt,5_1_grt,5_1_grt)

.PHONY: grt-$(1)
grt-$(1): $$($(1)_RESULTS)/5_1_grt.odb

# Detailed route with antenna repair, and the filler cells
$$($(1)_DIR)/stamp/route: $$($(1)_RESULTS)/5_1_grt.odb FORCE
	$$(call route_threads)
	$$(call write_stamp,$$@,$$($(1)_DIR)/stamp/grt $$(wildcard flow/common/route_pre.tcl flow/common/route_post.tcl),route $$(FLOW_THREADS))

$$($(1)_RESULTS)/5_route.odb: $$($(1)_DIR)/stamp/route
	$$($(1)_ORFS) PARTITION_VIEWS=$(ROUTED_VIEWS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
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
	$$($(1)_ORFS) PARTITION_VIEWS=$(ROUTED_VIEWS) DONT_USE_CELLS='$$(FLOW_DONT_USE)' \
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
	$$(call write_stamp,$$@,$$($(1)_DIR)/stamp/eco $$(filter-out %/final_picture.tcl,$$(wildcard flow/common/final_*.tcl)) $(if $($(1)_SETUP_ECO),$$(SETUP_ECO_INPUTS) $$(call sdc_of,$(1))) $(if $($(1)_PORT_ECO),$$(PORT_ECO_INPUTS_FILES)),$$(strip final $$(FLOW_THREADS) $(if $($(1)_SETUP_ECO),$$(SETUP_ECO_SETTINGS)) $(if $($(1)_PORT_ECO),$$(PORT_ECO_SETTINGS))))

$$($(1)_RESULTS)/6_final.gds: $$($(1)_DIR)/stamp/final
	cp $$($(1)_RESULTS)/5_4_eco.odb $$($(1)_RESULTS)/6_1_fill.odb
	cp $$($(1)_RESULTS)/5_4_eco.sdc $$($(1)_RESULTS)/6_1_fill.sdc
$(if $($(1)_SETUP_ECO),$(call setup_eco,$(1)))
$(if $($(1)_PORT_ECO),$(call port_eco,$(1)))
	$$($(1)_ORFS) PARTITION_VIEWS=$(ROUTED_VIEWS) do-6_final.sdc do-6_report
	$$($(1)_ORFS) PARTITION_VIEWS=$(ROUTED_VIEWS) do-gds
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
                             $(foreach p,$(PARTITIONS),build/$(p)/abstract/$(ROUTED_VIEWS)/$(p).lef)

$(foreach l,$(FLOW_LEVELS),$(eval $(call route_rules,$(l))))

.PHONY: grt-all route-all eco-all final-all
grt-all: $(foreach l,$(FLOW_LEVELS),grt-$(l))
route-all: $(foreach l,$(FLOW_LEVELS),route-$(l))
eco-all: $(foreach l,$(FLOW_LEVELS),eco-$(l))
final-all: $(foreach l,$(FLOW_LEVELS),final-$(l))
