# ==============================================================================
# eco.mk : revision B0 by gate edits on A0's final layouts
# ==============================================================================

# B0 is never placed anew: each level's final database of A0 is the start,
# its edits are found in A0's final netlist by eco/b0_edits.py, and
# eco/b0_layout.tcl adds them, places only the new cells and routes again
# only the nets that they touch. The results stand in build/b0/<level>,
# laid out as A0's in build/<level>.
ECO_LEVELS    := uoc_bank
ECO_SCRIPTS   := eco/b0_edits.py eco/b0_layout.tcl
ECO_PIN_PITCH := 0.192

# Nets to more cells than this give a new cell no place
ECO_ANCHOR_FANOUT := 8

# The fused match above way 0 is built from the match roots, or from the
# read registers at 15 more cells a bank and two gate levels fewer
ECO_FUSED_FROM ?= matches

eco_start   = build/$(1)/orfs/results/asap7/$(1)/base
eco_results = build/b0/$(1)/orfs/results/asap7/$(1)/base
eco_dir     = build/b0/$(1)

# The level's flow settings, in the B0 work area
eco_orfs = $($(1)_ORFS) WORK_HOME=$(CURDIR)/build/b0/$(1)/orfs PARTITION_VIEWS=$(TREE_VIEWS)

# $(1) level
define eco_rules

$$(call eco_dir,$(1))/stamp/b0-edits: $$(call eco_start,$(1))/6_final.gds FORCE
	$$(call route_threads)
	$$(call write_stamp,$$@,build/$(1)/stamp/final $$(ECO_SCRIPTS) $$(call eco_start,$(1))/6_final.v,eco $$(FLOW_THREADS) $$(ECO_PIN_PITCH) $$(ECO_ANCHOR_FANOUT) $$(ECO_FUSED_FROM))

$$(call eco_dir,$(1))/edits.tcl: $$(call eco_dir,$(1))/stamp/b0-edits
	python3 eco/b0_edits.py --level $(1) --netlist $$(call eco_start,$(1))/6_final.v --liberty $$(EQUIV_LIBERTY) --fused-from $$(ECO_FUSED_FROM) --out $$@

# The script ends by naming its database, which stands for its exit status
$$(call eco_results,$(1))/6_final.gds: $$(call eco_dir,$(1))/edits.tcl
	rm -rf $$(call eco_dir,$(1))/orfs
	mkdir -p $$(call eco_results,$(1)) $$(call eco_dir,$(1))/reports
	cp $$(call eco_start,$(1))/clock_period.txt $$(call eco_results,$(1))/
	$$(call eco_orfs,$(1)) DONT_USE_CELLS='$$(FLOW_DONT_USE)' ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) \
	  run RUN_SCRIPT=$(CURDIR)/eco/b0_layout.tcl RUN_LOG_NAME_STEM=b0_eco \
	  ECO_START_ODB=$(CURDIR)/$$(call eco_start,$(1))/6_final.odb ECO_EDITS=$(CURDIR)/$$(call eco_dir,$(1))/edits.tcl \
	  ECO_PIN_PITCH=$(ECO_PIN_PITCH) ECO_ANCHOR_FANOUT=$(ECO_ANCHOR_FANOUT) > $$(call eco_dir,$(1))/reports/eco.log 2>&1 || true
	@grep -q '^\[INFO FLW-0971\]' $$(call eco_dir,$(1))/reports/eco.log \
	  || { grep -E '^\[ERROR|^Error' $$(call eco_dir,$(1))/reports/eco.log; exit 1; }
	@grep -E '^\[INFO FLW-09(63|64|67|68|69|70)' $$(call eco_dir,$(1))/reports/eco.log
	cp $$(call eco_results,$(1))/6_1_fill.sdc $$(call eco_results,$(1))/6_final.sdc
	$$(call eco_orfs,$(1)) do-6_report > $$(call eco_dir,$(1))/reports/6_report.log 2>&1
	$$(call eco_orfs,$(1)) do-gds > $$(call eco_dir,$(1))/reports/gds.log 2>&1
	$$(call eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$$(ROUTE_REPORT) \
	  RUN_LOG_NAME_STEM=report_final REPORT_STAGE=final REPORT_ODB=6_final REPORT_SDC=6_final \
	  REPORT_DRC=b0_eco_drc.rpt REPORT_FILE=$(CURDIR)/$$(call eco_dir,$(1))/reports/final.rpt \
	  > $$(call eco_dir,$(1))/reports/final.log 2>&1
	@grep -E '^(slack|ports|limits|overflow|drc|antenna|unrouted|wire|area|fill)' $$(call eco_dir,$(1))/reports/final.rpt

.PHONY: eco-b0-$(1)
eco-b0-$(1): $$(call eco_results,$(1))/6_final.gds

# Views of the B0 layout for the level above and the hand-off, each corner
# in a session of its own, as A0's
$$(call eco_dir,$(1))/abstract/final/$(1).lef: $$(call eco_results,$(1))/6_final.gds flow/abstract.tcl
	for corner in $$(ABSTRACT_CORNERS); do \
	  WRITE_TIMING_VIEW=1 $$(call eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_final_$$$$corner ABSTRACT_SOURCE=6_final \
	    CORNERS=$$$$corner 'TYPICAL_LIB_FILES=$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' \
	    > $$(call eco_dir,$(1))/reports/abstract_$$$$corner.log 2>&1 || exit 1; \
	done
	@mkdir -p $$(@D)
	cp $$(call eco_results,$(1))/$(1).lef $$(foreach c,$$(ABSTRACT_CORNERS),$$(call eco_results,$(1))/$(1)_$$(c).lib) $$(@D)/

.PHONY: eco-views-b0-$(1)
eco-views-b0-$(1): $$(call eco_dir,$(1))/abstract/final/$(1).lef

endef

$(foreach l,$(ECO_LEVELS),$(eval $(call eco_rules,$(l))))
