# ==============================================================================
# checks.mk : the project's own checks beside sign-off
# ==============================================================================

include tools/checks.mk
include tools/equiv.mk

CHECKS_THREADS ?= 2
CHECKS_DIR     := build/checks
CHECKS_LEVELS  := uoc_bank uoc_delivery siskin_uoc
CHECKS_CORNERS := slow fast
CHECKS_MODES   := func shift
CHECKS_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

XCHECK_BENCH     := tests/xcheck/xcheck_tb.sv
XCHECK_RTL_DIR   ?= $(or $(RTL_DIR),rtl)
XCHECK_CELLS     := tests/xcheck/netlist_cells.py
xcheck_netlist    = $(or $(XCHECK_NETLIST_$(1)),build/$(1)/synth/$(1).v)
XCHECK_NETLISTS   = $(foreach l,uoc_bank uoc_delivery siskin_uoc,$(call xcheck_netlist,$(l)))

# Cell functions are the same at every corner, so the typical views serve
XCHECK_LIBERTY    = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                      $(firstword $(wildcard $(CHECKS_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))))

# The package comes first, since every unit imports it
xcheck_rtl_files  = $(XCHECK_RTL_DIR)/uoc_pkg.sv \
                    $(filter-out %/uoc_pkg.sv,$(sort $(wildcard $(XCHECK_RTL_DIR)/*.sv))) \
                    $(sort $(wildcard $(XCHECK_RTL_DIR)/macro_models/*.sv)) \
                    sim/ICGx4_ASAP7_75t_R.sv $(XCHECK_BENCH)

# $(call xcheck_run,FOLDER)
define xcheck_run
	$(call xcheck_sim,$(1)/files.f,$(CHECKS_THREADS)) > $(1)/sim.log 2>&1 \
	  || { grep -E '^(cycle|xcheck|FATAL|ERROR|error)|: error' $(1)/sim.log | head -40; exit 1; }
	grep -E '^xcheck' $(1)/sim.log
	grep -q '^xcheck: PASS' $(1)/sim.log
endef

.PHONY: xcheck-rtl
xcheck-rtl:
	@mkdir -p $(CHECKS_DIR)/xcheck/rtl
	realpath $(xcheck_rtl_files) > $(CHECKS_DIR)/xcheck/rtl/files.f
	$(call xcheck_run,$(CHECKS_DIR)/xcheck/rtl)

# The partitions' own netlists stand in their instances, and the macros
# keep their behavioural models
.PHONY: xcheck-netlist
xcheck-netlist: $(XCHECK_NETLISTS) $(XCHECK_CELLS)
	@mkdir -p $(CHECKS_DIR)/xcheck/netlist
	python3 $(XCHECK_CELLS) --netlist $(XCHECK_NETLISTS) --liberty $(XCHECK_LIBERTY) \
	  --model $(wildcard $(XCHECK_RTL_DIR)/macro_models/*.sv) --out $(CHECKS_DIR)/xcheck/netlist/cells.v
	realpath $(XCHECK_RTL_DIR)/uoc_pkg.sv $(CHECKS_DIR)/xcheck/netlist/cells.v \
	  $(wildcard $(XCHECK_RTL_DIR)/macro_models/*.sv) $(XCHECK_NETLISTS) $(XCHECK_BENCH) \
	  > $(CHECKS_DIR)/xcheck/netlist/files.f
	$(call xcheck_run,$(CHECKS_DIR)/xcheck/netlist)

.PHONY: xcheck
xcheck: xcheck-rtl xcheck-netlist

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

# A level's placed DEF by default; VT_STAGE=final reads the routed netlists,
# and VT_FILE_<level> names any netlist or DEF
VT_STAGE ?= placed
vt_file   = $(or $(VT_FILE_$(1)),$(if $(filter final,$(VT_STAGE)),build/$(1)/final/$(1).v,build/$(1)/$(VT_STAGE).def))

.PHONY: vt-share
vt-share:
	@mkdir -p $(CHECKS_DIR)/vt_share
	python3 scripts/vt_share.py $(foreach l,$(CHECKS_LEVELS),--level $(l)=$(call vt_file,$(l))) \
	  | tee $(CHECKS_DIR)/vt_share/$(VT_STAGE).rpt

# ------------------------------------------------------------------------------
# Utilization by region
# ------------------------------------------------------------------------------

# Channel widths are held by the floorplan check; this reports utilization
UTIL_STAGE  ?= placed
util_placed  = $(or $(UTIL_PLACED_$(1)),build/$(1)/$(UTIL_STAGE).def)
util_floorplan = $(or $(UTIL_FLOORPLAN_$(1)),build/$(1)/floorplan.def)
UTIL_LEFS    = $(foreach p,uoc_bank uoc_delivery,--lef $(or $(UTIL_LEF_$(p)),build/$(p)/abstract/$(p).lef))

define util_rules

.PHONY: util-check-$(1)
util-check-$(1):
	@mkdir -p $(CHECKS_DIR)/util
	python3 scripts/util_check.py --level $(1) --floorplan $$(call util_floorplan,$(1)) \
	  --placed $$(call util_placed,$(1)) $$(UTIL_LEFS) | tee $(CHECKS_DIR)/util/$(1)_$$(UTIL_STAGE).rpt

endef

$(foreach l,$(CHECKS_LEVELS),$(eval $(call util_rules,$(l))))

.PHONY: util-check
util-check: $(foreach l,$(CHECKS_LEVELS),util-check-$(l))

# ------------------------------------------------------------------------------
# Flat timing and clock tree
# ------------------------------------------------------------------------------

# Both read every level's netlist and each corner's SPEF; FLAT_NETLIST_FILE
# and FLAT_SPEF_FILE, with {level} and {corner} in them, point elsewhere.
# CHECKS_SPEF_NEEDED=0 lets a level without SPEF be timed on pin loads alone,
# and CHECKS_CLOCK_TREE=0 keeps the clocks ideal for a netlist without a tree.
FLAT_NETLIST_FILE  ?=
FLAT_SPEF_FILE     ?=
CHECKS_SPEF_NEEDED ?= 1
CHECKS_CLOCK_TREE  ?= 1

# The final views that the defaults name: each level's routed netlist, and
# the flow's extraction of its routed database for each corner (the kit has
# one set of RC rules, so both corners read the same extraction)
define final_view_rules

build/$(1)/final/$(1).v: build/$(1)/orfs/results/asap7/$(1)/base/6_final.gds
	mkdir -p $$(@D)
	cp build/$(1)/orfs/results/asap7/$(1)/base/6_final.v $$@
	for corner in $(CHECKS_CORNERS); do \
	  cp build/$(1)/orfs/results/asap7/$(1)/base/6_final.spef $$(@D)/$(1)_$$$$corner.spef; \
	done

endef

$(foreach l,$(CHECKS_LEVELS),$(eval $(call final_view_rules,$(l))))

.PHONY: final-views
final-views: $(foreach l,$(CHECKS_LEVELS),build/$(l)/final/$(l).v)

# Each corner and mode runs in a session of its own, and every one runs
# before the verdict.
# $(call timing_runs,SCRIPT,OUT_DIR)
define timing_runs
	@mkdir -p $(2)
	status=0; \
	for corner in $(CHECKS_CORNERS); do \
	  for mode in $(CHECKS_MODES); do \
	    CHECKS_CORNER=$$corner SIGNOFF_MODE=$$mode CHECKS_OUT=$(2) \
	    FLAT_NETLIST_FILE='$(FLAT_NETLIST_FILE)' FLAT_SPEF_FILE='$(FLAT_SPEF_FILE)' \
	    CHECKS_SPEF_NEEDED=$(CHECKS_SPEF_NEEDED) CHECKS_CLOCK_TREE=$(CHECKS_CLOCK_TREE) \
	    $(call checks_timer,$(1),$(CHECKS_THREADS)) > $(2)/$${corner}_$$mode.log 2>&1 || status=1; \
	    grep -E '^(flat timing|clock tree|shift power|  [a-zA-Z])' $(2)/$${corner}_$$mode.log || tail -5 $(2)/$${corner}_$$mode.log; \
	  done; \
	done; \
	exit $$status
endef

.PHONY: flat-timing
flat-timing:
	$(call timing_runs,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat_timing)

.PHONY: clock-tree
clock-tree:
	$(call timing_runs,scripts/clock_tree.tcl,$(CHECKS_DIR)/clock_tree)

# Power in scan shift at the typical corner, on the flow's extraction (the
# kit has one set of RC rules, so the slow corner's file serves)
.PHONY: shift-power
shift-power: $(if $(FLAT_SPEF_FILE),,final-views)
	$(MAKE) --no-print-directory timing_runs_shift_power CHECKS_CORNERS=typical CHECKS_MODES=shift \
	  FLAT_SPEF_FILE='$(or $(FLAT_SPEF_FILE),build/{level}/final/{level}_slow.spef)'

.PHONY: timing_runs_shift_power
timing_runs_shift_power:
	$(call timing_runs,scripts/shift_power.tcl,$(CHECKS_DIR)/shift_power)

# ------------------------------------------------------------------------------
# Static drop with the partitions' own grids
# ------------------------------------------------------------------------------

# Each cell's power comes from a vectorless timing session of its own level,
# scaled so that each level sums to its own sign-off power; the top counts
# its own cells only, without the partitions' power in its figure.
IR_DIR        := $(CHECKS_DIR)/ir_flat
IR_VOLTS      := 0.7
IR_TOP_LIMIT  := 1.0
IR_ALL_LIMIT  := 2.0
IR_MACRO_MW   := fakeram_256x64 2.0
IR_B0_LEVELS  ?=
ir_b0          = $(if $(filter $(1),$(IR_B0_LEVELS)),$(2))
ir_results     = build/$(call ir_b0,$(1),b0/)$(1)/orfs/results/asap7/$(1)/base
ir_views       = $(wildcard $(foreach p,$(PARTITIONS),build/$(call ir_b0,$(p),b0/)$(p)/abstract/final/$(p)_typical.lib))
ir_partition   = $(1) $(IR_DIR)/$(1).dump $(IR_DIR)/$(1).power $(call ir_figure,$(1),all)
IR_PARTITIONS  = $(call ir_partition,uoc_bank) $(call ir_partition,uoc_delivery)
ir_figure      = $(shell python3 -c 'import json,sys; f=json.load(open(sys.argv[1]))["figures"]; \
                   print(f["power_mw"] - (f.get("macro_power_mw", 0) if sys.argv[2] == "own" else 0))' \
                   build/signoff/$(1)$(call ir_b0,$(1),-b0)/report.json $(2))

# $(1) level
define ir_level_rules
$(IR_DIR)/$(1).power: $(call ir_results,$(1))/6_final.odb
	@mkdir -p $$(@D)
	IR_DB=$$< IR_SPEF=$(call ir_results,$(1))/6_final.spef IR_PERIOD_PS=833 \
	IR_EXTRA_LIBS='$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $$(ir_views)' \
	IR_POWER_FILE=$$@ $$(call checks_timer,scripts/ir_power.tcl,$$(CHECKS_THREADS)) > $(IR_DIR)/$(1)_power.log 2>&1

$(IR_DIR)/$(1).dump: $(call ir_results,$(1))/6_final.odb
	@mkdir -p $$(@D)
	IR_DB=$$< IR_DUMP_FILE=$$@ $$(call checks_timer,scripts/ir_dump.tcl,$$(CHECKS_THREADS)) > $(IR_DIR)/$(1)_dump.log 2>&1
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call ir_level_rules,$(level))))

.PHONY: ir-flat
ir-flat: $(addprefix $(IR_DIR)/,siskin_uoc.power uoc_bank.power uoc_bank.dump uoc_delivery.power uoc_delivery.dump)
	status=0; \
	for net in VDD VSS; do \
	  IR_TOP_DB=$(call ir_results,siskin_uoc)/6_final.odb IR_TOP_POWER=$(IR_DIR)/siskin_uoc.power \
	  IR_TOP_MW=$(call ir_figure,siskin_uoc,own) IR_MACRO_MW='$(IR_MACRO_MW)' \
	  IR_PARTITIONS='$(IR_PARTITIONS)' \
	  IR_NET=$$net IR_VOLTS=$(IR_VOLTS) \
	  IR_VOLTAGE_FILE=$(IR_DIR)/$$net.voltage.csv \
	  $(call checks_timer,scripts/ir_flat.tcl,$(CHECKS_THREADS)) > $(IR_DIR)/$$net.log 2>&1 || status=1; \
	  grep -E 'FLW-097|Total power|Worstcase IR drop|Percentage drop|ERROR' $(IR_DIR)/$$net.log; \
	done; \
	[ $$status -eq 0 ] && python3 scripts/ir_summary.py --volts $(IR_VOLTS) --top-limit $(IR_TOP_LIMIT) \
	  --total-limit $(IR_ALL_LIMIT) --partitions u_bank0,u_bank1,u_bank2,u_bank3,u_delivery \
	  VDD=$(IR_DIR)/VDD.voltage.csv VSS=$(IR_DIR)/VSS.voltage.csv

# B0 changes the bank and the top, whose layouts stand under build/b0 and
# whose sign-off reports carry the -b0 names; the delivery is A0's
.PHONY: ir-flat-b0
ir-flat-b0:
	$(MAKE) --no-print-directory ir-flat IR_B0_LEVELS='uoc_bank siskin_uoc' CHECKS_DIR=build/b0/checks

# ------------------------------------------------------------------------------
# All
# ------------------------------------------------------------------------------

.PHONY: checks
checks: xcheck vt-share util-check clock-tree flat-timing

# ------------------------------------------------------------------------------
# Revision B0
# ------------------------------------------------------------------------------

# B0's routed netlists and extractions: the banks' and the top's from their
# ECOs, the delivery's A0's
B0_FINAL := build/b0/final

.PHONY: b0-final-views
b0-final-views: build/uoc_delivery/final/uoc_delivery.v
	@mkdir -p $(B0_FINAL)
	for level in $(CHECKS_LEVELS); do \
	  case $$level in \
	    uoc_delivery) cp build/uoc_delivery/final/uoc_delivery.v build/uoc_delivery/final/uoc_delivery_*.spef $(B0_FINAL)/ ;; \
	    *) test -f build/b0/$$level/orfs/results/asap7/$$level/base/6_final.v || { echo "checks-b0: no B0 layout of $$level"; exit 1; }; \
	       cp build/b0/$$level/orfs/results/asap7/$$level/base/6_final.v $(B0_FINAL)/$$level.v; \
	       for corner in $(CHECKS_CORNERS); do \
	         cp build/b0/$$level/orfs/results/asap7/$$level/base/6_final.spef $(B0_FINAL)/$${level}_$$corner.spef; \
	       done ;; \
	  esac; \
	done

B0_CHECKS = CHECKS_DIR=build/b0/checks FLAT_NETLIST_FILE=$(B0_FINAL)/{level}.v FLAT_SPEF_FILE=$(B0_FINAL)/{level}_{corner}.spef \
            XCHECK_RTL_DIR=$(B0_RTL_DIR) $(foreach l,$(CHECKS_LEVELS),XCHECK_NETLIST_$(l)=$(B0_FINAL)/$(l).v VT_FILE_$(l)=$(B0_FINAL)/$(l).v) \
            VT_STAGE=final

# Power in scan shift of the B0 layouts
.PHONY: shift-power-b0
shift-power-b0: b0-final-views
	$(MAKE) --no-print-directory shift-power CHECKS_DIR=build/b0/checks \
	  FLAT_NETLIST_FILE='$(B0_FINAL)/{level}.v' FLAT_SPEF_FILE='$(B0_FINAL)/{level}_slow.spef'

# Each check runs, whatever the verdicts before it
.PHONY: checks-b0
checks-b0: b0-final-views $(B0_STAMP)
	@status=0; \
	for target in xcheck-netlist vt-share clock-tree flat-timing; do \
	  $(MAKE) --no-print-directory $$target $(B0_CHECKS) || status=1; \
	done; exit $$status
