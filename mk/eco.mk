# ==============================================================================
# eco.mk : revision B0 by gate edits on A0's final layouts
# ==============================================================================

# B0 is never placed anew: each level's final database of A0 is the start,
# its edits are found in A0's final netlist by eco/b0_edits.py, and
# eco/b0_layout.tcl adds them, places only the new cells and routes again
# only the nets that they touch. The results stand in build/b0/<level>,
# laid out as A0's in build/<level>.
ECO_LEVELS    := uoc_bank
ECO_SCRIPTS   := eco/b0_edits.py eco/b0_top_edits.py eco/b0_layout.tcl
ECO_PIN_PITCH := 0.192

# Nets to more cells than this give a new cell no place
ECO_ANCHOR_FANOUT := 8

# The fused match above way 0 is built from the match roots, or from the
# read registers at 15 more cells a bank and two gate levels fewer
ECO_FUSED_FROM ?= matches

# The select goes into the A0 gates that drive the match roots and the
# variant rule into the compare's XNOR (E8), or both are new gates (E7)
ECO_SELECTS ?= merged

# The merged terms load A0 gates, which the sizing round may then size too
ECO_SIZE_DRIVERS = $(if $(filter merged,$(ECO_SELECTS)),1,0)

# Output buffers of the hit reports further than this from their pin (um)
# are put at it, and the hit paths are swapped to SLVT against the output
# budget that A0's hit reports met with their margin (ps), which the top's
# logic behind them uses (runs/b0_eco.rst, section 6)
ECO_PORT_DRIVERS := hit_main* hit_probe*
ECO_PORT_REACH   := 65
ECO_HIT_BUDGET   := 235

eco_start   = build/$(1)/orfs/results/asap7/$(1)/base
eco_results = build/b0/$(1)/orfs/results/asap7/$(1)/base
eco_dir     = build/b0/$(1)

# The level's flow settings, in the B0 work area, with B0's constraints
eco_sdc  = eco/$(1).b0.sdc
eco_orfs = $($(1)_ORFS) WORK_HOME=$(CURDIR)/build/b0/$(1)/orfs PARTITION_VIEWS=$(ROUTED_VIEWS) \
           SDC_FILE=$(CURDIR)/$(call eco_sdc,$(1))

# $(1) level
define eco_rules

$$(call eco_dir,$(1))/stamp/b0-edits: $$(call eco_start,$(1))/6_final.gds FORCE
	$$(call route_threads)
	$$(call write_stamp,$$@,build/$(1)/stamp/final $$(ECO_SCRIPTS) $$(call eco_sdc,$(1)) $$(call eco_start,$(1))/6_final.v $$(wildcard $$(call eco_dir,$(1))/synth/$(1).v),eco $$(FLOW_THREADS) $$(ECO_PIN_PITCH) $$(ECO_ANCHOR_FANOUT) $$(ECO_FUSED_FROM) $$(ECO_SELECTS) $$(ECO_PORT_DRIVERS) $$(ECO_PORT_REACH) $$(ECO_HIT_BUDGET))

# The edits are checked against a synthesis of the B0 RTL, end by end
$$(call eco_dir,$(1))/edits.tcl: $$(call eco_dir,$(1))/stamp/b0-edits $$(call eco_dir,$(1))/synth/$(1).v
	python3 eco/b0_edits.py --level $(1) --netlist $$(call eco_start,$(1))/6_final.v \
	  --reference $$(call eco_dir,$(1))/synth/$(1).v --liberty $$(EQUIV_LIBERTY) --fused-from $$(ECO_FUSED_FROM) \
	  --selects $$(ECO_SELECTS) --out $$@.new
	mv $$@.new $$@

ifeq ($$(REVISION),A0)
$$(call eco_dir,$(1))/synth/$(1).v: eco/b0.patch
	$$(MAKE) --no-print-directory synth-$(1) REVISION=B0
endif

# The script ends by naming its database, which stands for its exit status
$$(call eco_results,$(1))/6_final.gds: $$(call eco_dir,$(1))/edits.tcl
	rm -rf $$(call eco_dir,$(1))/orfs
	mkdir -p $$(call eco_results,$(1)) $$(call eco_dir,$(1))/reports
	cp $$(call eco_start,$(1))/clock_period.txt $$(call eco_results,$(1))/
	$$(call eco_orfs,$(1)) DONT_USE_CELLS='$$(FLOW_DONT_USE)' ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) \
	  run RUN_SCRIPT=$(CURDIR)/eco/b0_layout.tcl RUN_LOG_NAME_STEM=b0_eco \
	  ECO_START_ODB=$(CURDIR)/$$(call eco_start,$(1))/6_final.odb ECO_EDITS=$(CURDIR)/$$(call eco_dir,$(1))/edits.tcl \
	  ECO_PIN_PITCH=$(ECO_PIN_PITCH) ECO_ANCHOR_FANOUT=$(ECO_ANCHOR_FANOUT) ECO_SIZE_DRIVERS=$(ECO_SIZE_DRIVERS) \
	  ECO_PORT_DRIVERS='$(ECO_PORT_DRIVERS)' ECO_PORT_REACH=$(ECO_PORT_REACH) ECO_HIT_BUDGET=$(ECO_HIT_BUDGET) \
	  > $$(call eco_dir,$(1))/reports/eco.log 2>&1 || true
	@grep -q '^\[INFO FLW-0971\]' $$(call eco_dir,$(1))/reports/eco.log \
	  || { grep -E '^\[ERROR|^Error' $$(call eco_dir,$(1))/reports/eco.log; exit 1; }
	@grep -E '^\[INFO FLW-09(63|64|67|68|69|70|72|73|75|76)' $$(call eco_dir,$(1))/reports/eco.log
	cp $$(call eco_results,$(1))/6_1_fill.sdc $$(call eco_results,$(1))/6_final.sdc
	cp $$(call eco_results,$(1))/b0_moved.txt $$(call eco_dir,$(1))/moved.txt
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
$$(call eco_dir,$(1))/abstract/final/$(1).lef: $$(call eco_results,$(1))/6_final.gds flow/abstract.tcl $$(call eco_sdc,$(1))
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

# ------------------------------------------------------------------------------
# The top
# ------------------------------------------------------------------------------

# The top's edits are found against a synthesis of the B0 RTL, which names
# the new register and gives every end's function. Its start is A0's final
# DEF, read with the B0 bank's LEF, since the bank gained a pin. It runs at
# 4 threads beside sign-off runs, so it calls the flow itself rather than
# through the routing stages' guard.
ECO_TOP_THREADS   := 4
ECO_TOP_DIR       := build/b0/siskin_uoc
ECO_TOP_RESULTS   := $(ECO_TOP_DIR)/orfs/results/asap7/siskin_uoc/base
ECO_TOP_REFERENCE := $(ECO_TOP_DIR)/synth/siskin_uoc.v
ECO_TOP_SCRIPTS   := eco/b0_top_edits.py eco/b0_edits.py eco/b0_layout.tcl
ECO_BANK_VIEWS    := build/b0/uoc_bank/abstract/final
ECO_DELIVERY      := build/uoc_delivery/abstract/final

# The first line's new gates load A0 inverters of the head's registers and
# the head's registers themselves. The sizing rounds may size the A0 gates
# that take the new nets and three levels of those that drive them (the
# second line's select, whose output the crossing's gates read), and run
# again after the SLVT round, and the registers that the new gates load
# take their SLVT twin in place.
ECO_TOP_SIZE_DRIVERS := 3
ECO_TOP_SIZE_LOADS   := 1
ECO_TOP_SIZE_ROUNDS  := 2
ECO_TOP_LAUNCH_VT    := 1
# The inverter that drives the banks' fused_hit_en pins stands among them,
# and its repeater half way from the register.
ECO_TOP_PLACE_AT_LOADS := eco_b0_fused_hit_en
ECO_TOP_PLACE_BETWEEN  := eco_b0_fused_hit_en_repeater
ECO_TOP_OPTIONS       = ECO_SIZE_DRIVERS=$(ECO_TOP_SIZE_DRIVERS) ECO_SIZE_LOADS=$(ECO_TOP_SIZE_LOADS) \
                        ECO_SIZE_ROUNDS=$(ECO_TOP_SIZE_ROUNDS) ECO_LAUNCH_VT=$(ECO_TOP_LAUNCH_VT) \
                        ECO_PLACE_AT_LOADS=$(ECO_TOP_PLACE_AT_LOADS) ECO_PLACE_BETWEEN=$(ECO_TOP_PLACE_BETWEEN)
ECO_TOP_VIEWS      = $(ECO_BANK_VIEWS)/uoc_bank.lef $(ECO_BANK_VIEWS)/uoc_bank_slow.lib $(ECO_BANK_VIEWS)/uoc_bank_fast.lib \
                     $(ECO_DELIVERY)/uoc_delivery.lef $(ECO_DELIVERY)/uoc_delivery_slow.lib $(ECO_DELIVERY)/uoc_delivery_fast.lib \
                     build/b0/uoc_bank/orfs/results/asap7/uoc_bank/base/6_final.gds \
                     build/uoc_delivery/orfs/results/asap7/uoc_delivery/base/6_final.gds

# The partitions' views of B0 in place of the top's own settings. The LEFs
# of the other thresholds, which the platform adds to the level's list, are
# given again, since the list from the command line replaces it.
eco_top_orfs = $(siskin_uoc_ORFS) WORK_HOME=$(CURDIR)/$(ECO_TOP_DIR)/orfs PARTITION_VIEWS=$(ROUTED_VIEWS) \
  NUM_CORES=$(ECO_TOP_THREADS) \
  ADDITIONAL_LEFS='$$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(abspath $(ECO_BANK_VIEWS)/uoc_bank.lef $(ECO_DELIVERY)/uoc_delivery.lef)' \
  ADDITIONAL_LIBS='$(abspath $(ECO_BANK_VIEWS)/uoc_bank_slow.lib $(ECO_DELIVERY)/uoc_delivery_slow.lib)' \
  SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $(abspath $(ECO_BANK_VIEWS)/uoc_bank_slow.lib $(ECO_DELIVERY)/uoc_delivery_slow.lib)' \
  FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $(abspath $(ECO_BANK_VIEWS)/uoc_bank_fast.lib $(ECO_DELIVERY)/uoc_delivery_fast.lib)' \
  ADDITIONAL_GDS='$(abspath build/b0/uoc_bank/orfs/results/asap7/uoc_bank/base/6_final.gds build/uoc_delivery/orfs/results/asap7/uoc_delivery/base/6_final.gds)'

ifeq ($(REVISION),A0)
$(ECO_TOP_REFERENCE): eco/b0.patch
	$(MAKE) --no-print-directory synth-siskin_uoc REVISION=B0
endif

# The edit list is searched again when its own inputs change, and the layout
# is made again when the list, its script, the views or its settings do
ECO_TOP_EDIT_SCRIPTS := eco/b0_top_edits.py eco/b0_edits.py

$(ECO_TOP_DIR)/stamp/b0-edits: $(call eco_start,siskin_uoc)/6_final.gds $(ECO_TOP_REFERENCE) FORCE
	$(call write_stamp,$@,build/siskin_uoc/stamp/final $(ECO_TOP_EDIT_SCRIPTS) $(ECO_BANK_VIEWS)/uoc_bank_slow.lib $(ECO_DELIVERY)/uoc_delivery_slow.lib $(ECO_TOP_REFERENCE) $(call eco_start,siskin_uoc)/6_final.def,edits)

$(ECO_TOP_DIR)/stamp/b0-layout: $(ECO_TOP_DIR)/edits.tcl FORCE
	$(call write_stamp,$@,$(ECO_TOP_DIR)/edits.tcl $(ECO_TOP_SCRIPTS) $(ECO_TOP_VIEWS) $(call eco_start,siskin_uoc)/6_final.def,eco $(ECO_TOP_THREADS) $(ECO_PIN_PITCH) $(ECO_ANCHOR_FANOUT) $(ECO_TOP_OPTIONS))

$(ECO_TOP_DIR)/edits.tcl: $(ECO_TOP_DIR)/stamp/b0-edits $(ECO_TOP_REFERENCE)
	@mkdir -p $(ECO_TOP_DIR)/reports
	python3 eco/b0_top_edits.py --netlist $(call eco_start,siskin_uoc)/6_final.v --reference $(ECO_TOP_REFERENCE) \
	  --liberty $(EQUIV_LIBERTY) --boxes $(ECO_BANK_VIEWS)/uoc_bank_slow.lib $(ECO_DELIVERY)/uoc_delivery_slow.lib \
	  --out $@.new > $(ECO_TOP_DIR)/reports/edits.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/reports/edits.log; exit 1; }
	@grep -E '^b0_top_edits: (siskin_uoc|check)' $(ECO_TOP_DIR)/reports/edits.log
	mv $@.new $@

# The list applied to A0's final netlist, for equivalence checking against
# the B0 RTL. The banks' boxes take B0's fused_hit_en pin.
$(ECO_TOP_DIR)/edited.v: $(ECO_TOP_DIR)/edits.tcl
	@mkdir -p $(ECO_TOP_DIR)/reports
	python3 eco/b0_top_edits.py --netlist $(call eco_start,siskin_uoc)/6_final.v --reference $(ECO_TOP_REFERENCE) \
	  --liberty $(EQUIV_LIBERTY) --boxes $(ECO_BANK_VIEWS)/uoc_bank_slow.lib $(ECO_DELIVERY)/uoc_delivery_slow.lib \
	  --apply $< --netlist-out $@.new > $(ECO_TOP_DIR)/reports/netlist.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/reports/netlist.log; exit 1; }
	@grep -E '^b0_top_edits: (siskin_uoc|netlist)' $(ECO_TOP_DIR)/reports/netlist.log
	mv $@.new $@

# The check reads the B0 RTL, which a make of its own finds once it is there
.PHONY: eco-equiv-b0-siskin_uoc
eco-equiv-b0-siskin_uoc: $(ECO_TOP_DIR)/edited.v $(B0_STAMP)
	$(MAKE) --no-print-directory equiv-siskin_uoc REVISION=B0 EQUIV_NETLIST_siskin_uoc=$(CURDIR)/$< \
	  EQUIV_RUN_siskin_uoc=b0_siskin_uoc_list EQUIV_THREADS=$(ECO_TOP_THREADS)

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_DIR)/stamp/b0-layout
	rm -rf $(ECO_TOP_DIR)/orfs
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_DIR)/reports
	cp $(call eco_start,siskin_uoc)/clock_period.txt $(ECO_TOP_RESULTS)/
	$(eco_top_orfs) DONT_USE_CELLS='$(FLOW_DONT_USE)' ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  run RUN_SCRIPT=$(CURDIR)/eco/b0_layout.tcl RUN_LOG_NAME_STEM=b0_eco \
	  ECO_START_DEF=$(CURDIR)/$(call eco_start,siskin_uoc)/6_final.def ECO_EDITS=$(CURDIR)/$(ECO_TOP_DIR)/edits.tcl \
	  ECO_PIN_PITCH=$(ECO_PIN_PITCH) ECO_ANCHOR_FANOUT=$(ECO_ANCHOR_FANOUT) $(ECO_TOP_OPTIONS) > $(ECO_TOP_DIR)/reports/eco.log 2>&1 || true
	@grep -q '^\[INFO FLW-0971\]' $(ECO_TOP_DIR)/reports/eco.log \
	  || { grep -E '^\[ERROR|^Error' $(ECO_TOP_DIR)/reports/eco.log; exit 1; }
	@grep -E '^\[INFO FLW-09(63|64|67|68|69|70|72|73|77)' $(ECO_TOP_DIR)/reports/eco.log
	cp $(ECO_TOP_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)/6_final.sdc
	cp $(ECO_TOP_RESULTS)/b0_moved.txt $(ECO_TOP_DIR)/moved.txt
	$(eco_top_orfs) do-6_report > $(ECO_TOP_DIR)/reports/6_report.log 2>&1
	$(eco_top_orfs) do-gds > $(ECO_TOP_DIR)/reports/gds.log 2>&1
	$(eco_top_orfs) run RUN_SCRIPT=$(CURDIR)/$(ROUTE_REPORT) \
	  RUN_LOG_NAME_STEM=report_final REPORT_STAGE=final REPORT_ODB=6_final REPORT_SDC=6_final \
	  REPORT_DRC=b0_eco_drc.rpt REPORT_FILE=$(CURDIR)/$(ECO_TOP_DIR)/reports/final.rpt \
	  > $(ECO_TOP_DIR)/reports/final.log 2>&1
	@grep -E '^(slack|ports|limits|overflow|drc|antenna|unrouted|wire|area|fill)' $(ECO_TOP_DIR)/reports/final.rpt

.PHONY: eco-b0-siskin_uoc
eco-b0-siskin_uoc: $(ECO_TOP_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# A level's final layout timed as sign-off times it
# ------------------------------------------------------------------------------

# The delivery's final stage repairs setup on its own extraction of the
# routed layout (mk/route.mk, setup_eco). This times the final DEF the same
# way at both corners: OpenROAD's extraction with the platform's via
# resistances, then the constraints, one session for each corner.
TIMING_FINAL_CORNERS := SS FF
TIMING_FINAL_THREADS := 2

# $(1) level
define timing_final_rules

build/$(1)/timing/SS.rpt: build/$(1)/orfs/results/asap7/$(1)/base/6_final.gds scripts/extracted_timing.tcl $$(call sdc_of,$(1))
	@mkdir -p $$(@D)
	for corner in $$(TIMING_FINAL_CORNERS); do \
	  PLATFORM_DIR=$$(FLOW_HOME)/platforms/asap7 TIMING_CORNER=$$$$corner TIMING_OUT=$(CURDIR)/$$(@D)/$$$$corner \
	  TIMING_DEF=$(CURDIR)/build/$(1)/orfs/results/asap7/$(1)/base/6_final.def TIMING_ROOT=$(CURDIR) TIMING_SDC=$$(call sdc_of,$(1)) \
	  openroad -no_init -no_splash -threads $$(TIMING_FINAL_THREADS) -exit scripts/extracted_timing.tcl \
	    > $$(@D)/$$$$corner.log 2>&1 || { tail -n 5 $$(@D)/$$$$corner.log; exit 1; }; \
	done
	@for corner in $$(TIMING_FINAL_CORNERS); do head -n 1 $$(@D)/$$$$corner.rpt; done

.PHONY: timing-final-$(1)
timing-final-$(1): build/$(1)/timing/SS.rpt

endef

# mk/eco.mk is read before mk/flow.mk, so the levels are named here
$(foreach l,uoc_bank uoc_delivery siskin_uoc,$(eval $(call timing_final_rules,$(l))))
