# ==============================================================================
# flow.mk : synthesis to clock tree of every level, and CI
# ==============================================================================

include tools/flow.mk

PARTITIONS   := uoc_bank uoc_delivery
FLOW_LEVELS  := $(PARTITIONS) siskin_uoc
FLOW_THREADS ?= 3

# The partitions' views that the top's clock-tree stage reads (TREE_VIEWS)
# and those that every later stage of the top reads (ROUTED_VIEWS): both
# from the partitions' routed layouts, since a top balanced to their
# clock-tree views leaves their routed latency out. The tree views may have
# an edited clock pin (flow/abstract.tcl); the routed views state the
# layouts as built.
TREE_VIEWS   := tree
ROUTED_VIEWS := final

# Clock pin of a partition's tree view (flow/abstract.tcl), in ps.
# The tree view caps the slew at clk, so that the top drives every copy with
# the same edge. At a cap of 20 ps the top's leaf buffer at each bank pin
# gave 22 to 23 ps (top runs T22 to T24), over the view's own limit. The bank
# is timed with a BUFx4 at clk, about 50 ps at SS, so 25 ps is well inside
# what it was signed off with, and still makes the tree give each pin a
# buffer of its own. The view used to state its latest clock path 30 ps
# late, so that the top's L3 registers, which the top's tree builder leaves
# about its skew allowance ahead of that path, came onto macros clocked
# ahead of the bank's registers. The macros now hang on register leaves,
# and with that margin the top's registers stood 116 ps after the banks' in
# flat timing (top run T29). At 15 ps early the top's registers came 58 ps
# earlier than at +30 in a trial of the tree alone (the floorplan runs at
# 60%, section 3), and on top run T36 the earliest L3 registers stood 62.0
# ps ahead of the latest macro clock pin at SS and 60.7 ps at FF, over the
# 60 ps of the plan, so the view now states the path 12 ps early.
TREE_VIEW_uoc_bank     := VIEW_CLOCK_PATH_MARGIN=-12 VIEW_CLOCK_MAX_SLEW=25
TREE_VIEW_uoc_delivery :=
RTL_DIR      ?= rtl
ORFS_MAKE    := $(FLOW_HOME)/Makefile

# Constraints of a level; SDC_<level> on the command line replaces them
sdc_of = $(abspath $(or $(SDC_$(1)),constraints/$(1).sdc))

# DFFHQx4 and the negative-edge flops have no scan twin; the platform sets
# this list with '=', so it only holds from the command line. The scan flops
# are left free, so that repair can size those that the swap put in.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ*

# Cells that a level bars up to its repair after routing, which takes the
# list above alone: the bank's SLVT cells serve only that repair, on the
# paths that still miss there, and so do the delivery's and the top's
uoc_bank_DONT_USE     := *_ASAP7_75t_SL
uoc_delivery_DONT_USE := *_ASAP7_75t_SL
siskin_uoc_DONT_USE   := *_ASAP7_75t_SL

# Modules that keep their borders, so that the floorplan finds their cells
uoc_bank_UNITS     := uoc_tag_half uoc_bank_match
uoc_delivery_UNITS :=
siskin_uoc_UNITS   := uoc_sequencer uoc_hit_queue uoc_credit uoc_grant uoc_plru uoc_inval_ctrl uoc_reg_port uoc_regs

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the SHA-256 of a stage's inputs and is rewritten only when
# that sum changes, so a stage is redone on new content and never on a date.
# $(call write_stamp,STAMP,FILES,TEXT)
define write_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(sort $(2)); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Stage reports
# ------------------------------------------------------------------------------

# Slack at both corners, area and, after the tree, its latency and skew
# $(call stage_report,LEVEL,NAME,ODB,SDC)
define stage_report
	@mkdir -p build/$(1)/reports
	$($(1)_ORFS) PARTITION_VIEWS=$(if $(filter cts,$(2)),$(TREE_VIEWS),place) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl \
	  RUN_LOG_NAME_STEM=report_$(2) REPORT_ODB=$(3) REPORT_SDC=$(4) \
	  REPORT_FILE=$(CURDIR)/build/$(1)/reports/$(2).rpt > build/$(1)/reports/$(2).log 2>&1
	@grep -E '^(slack|area|latency|skew|macro|launch|block)' build/$(1)/reports/$(2).rpt
endef

# ------------------------------------------------------------------------------
# One level
# ------------------------------------------------------------------------------

# $(1) level
define level_rules

$(1)_DIR     := build/$(REVISION_DIR)$(1)
$(1)_NET     := build/$(REVISION_DIR)$(1)/synth/$(1).v
$(1)_RESULTS := build/$(1)/orfs/results/asap7/$(1)/base
$(1)_ORFS     = $$(MAKE) --no-print-directory -f $(ORFS_MAKE) \
                DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
                WORK_HOME=$(CURDIR)/build/$(1)/orfs \
                NUM_CORES=$$(FLOW_THREADS) \
                SDC_FILE=$$(call sdc_of,$(1)) \
                DONT_USE_CELLS='$(FLOW_DONT_USE) $($(1)_DONT_USE)' \
                $$(call pnr_vars,$$($(1)_NET),$(1))

# Synthesis, redone when the level's own sources change
$(1)_SOURCES := $$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

$$($(1)_DIR)/stamp/synth: FORCE
	$$(call write_stamp,$$@,$$(patsubst rtl/%,$$(RTL_DIR)/%,$$($(1)_SOURCES)) $$(call sdc_of,$(1)) $$(SYNTH_INPUTS),$(1) $$($(1)_UNITS))

$$($(1)_NET): $$($(1)_DIR)/stamp/synth
	@mkdir -p $$(@D)
	$$(call synth_cmd,$(1),$$(RTL_DIR),$$(@D),$$(call sdc_of,$(1)),$$(FLOW_THREADS),$$($(1)_UNITS)) > $$(@D)/synth.log 2>&1
	@grep -E '^(cells|registers|area) ' $$(@D)/results.txt

.PHONY: synth-$(1)
synth-$(1): $$($(1)_NET)

# Floorplan: die, macros, pins, taps and grid
$$($(1)_DIR)/stamp/floorplan: $$($(1)_NET) FORCE
	$$(call write_stamp,$$@,$$($(1)_NET) $$(call sdc_of,$(1)) $$(wildcard flow/$(1)/*) flow/dont_use.tcl flow/common/scan_swap.tcl flow/common/slices.tcl $$($(1)_FLOORPLAN_INPUTS) tools/flow.mk $$(wildcard tools/pnr_$(1).tcl),$$(FLOW_DONT_USE) $$($(1)_DONT_USE))

$$($(1)_DIR)/floorplan.def: $$($(1)_DIR)/stamp/floorplan
	rm -rf $$($(1)_DIR)/orfs
	$$($(1)_ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	ODB_FILE=$(CURDIR)/$$($(1)_RESULTS)/2_floorplan.odb DEF_FILE=$(CURDIR)/$$@ \
	  $$(call pnr_batch,$(FLOW_HOME)/scripts/write_def.tcl,1) > $$($(1)_DIR)/write_floorplan_def.log

.PHONY: floorplan-$(1)
floorplan-$(1): $$($(1)_DIR)/floorplan.def

# Placement
$$($(1)_DIR)/stamp/place: $$($(1)_DIR)/floorplan.def FORCE
	$$(call write_stamp,$$@,$$($(1)_DIR)/stamp/floorplan flow/$(1)/config.mk flow/common/scan_stitch.tcl flow/common/place_pre.tcl flow/common/place_post.tcl,place)

# Global placement also stitches the scan chains and writes their netlist
$$($(1)_DIR)/placed.def: $$($(1)_DIR)/stamp/place
	rm -rf $$($(1)_DIR)/scan
	$$($(1)_ORFS) do-place
	ODB_FILE=$(CURDIR)/$$($(1)_RESULTS)/3_place.odb DEF_FILE=$(CURDIR)/$$@ \
	  $$(call pnr_batch,$(FLOW_HOME)/scripts/write_def.tcl,1) > $$($(1)_DIR)/write_placed_def.log

$$($(1)_DIR)/scan/$(1)_scan.v $$($(1)_DIR)/scan/scan_chains.rpt: $$($(1)_DIR)/placed.def
	test -f $$@

.PHONY: place-$(1)
place-$(1): $$($(1)_DIR)/placed.def

# Timing repair on the placed design, ahead of the clock tree. The stock
# flow repairs only after the tree, so this is a look ahead at its slack.
$$($(1)_DIR)/stamp/place-repair: $$($(1)_DIR)/placed.def FORCE
	$$(call write_stamp,$$@,$$($(1)_DIR)/stamp/place flow/dont_use.tcl,place-repair)

$$($(1)_DIR)/repaired.def: $$($(1)_DIR)/stamp/place-repair
	$$($(1)_ORFS) do-3_6_place_repair_timing
	ODB_FILE=$(CURDIR)/$$($(1)_RESULTS)/3_6_place_repair_timing.odb DEF_FILE=$(CURDIR)/$$@ \
	  $$(call pnr_batch,$(FLOW_HOME)/scripts/write_def.tcl,1) > $$($(1)_DIR)/write_repaired_def.log
	$$(call stage_report,$(1),place,3_6_place_repair_timing,3_place)

.PHONY: place-repair-$(1)
place-repair-$(1): $$($(1)_DIR)/repaired.def

# Clock tree, with timing repaired against it in the hook
$$($(1)_DIR)/stamp/cts: $$($(1)_DIR)/placed.def FORCE
	$$(call write_stamp,$$@,$$($(1)_DIR)/stamp/place $$(wildcard flow/common/cts_*.tcl) $$($(1)_CTS_INPUTS),cts)

$$($(1)_DIR)/cts.def: $$($(1)_DIR)/stamp/cts
	$$($(1)_ORFS) PARTITION_VIEWS=$(TREE_VIEWS) do-cts
	ODB_FILE=$(CURDIR)/$$($(1)_RESULTS)/4_cts.odb DEF_FILE=$(CURDIR)/$$@ \
	  $$(call pnr_batch,$(FLOW_HOME)/scripts/write_def.tcl,1) > $$($(1)_DIR)/write_cts_def.log
	$$(call stage_report,$(1),cts,4_cts,4_cts)

.PHONY: cts-$(1)
cts-$(1): $$($(1)_DIR)/cts.def

# Legal cells and macros, whole supplies and no unconstrained endpoint
.PHONY: check-layout-$(1)
check-layout-$(1): $$($(1)_DIR)/cts.def
	$$($(1)_ORFS) PARTITION_VIEWS=$(TREE_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/check_layout.tcl \
	  RUN_LOG_NAME_STEM=check_layout CHECK_SOURCE=4_cts > $$($(1)_DIR)/check_layout.log 2>&1 \
	  || { grep -E '^(FAIL|Warning|\[ERROR)' $$($(1)_DIR)/check_layout.log | head -40; exit 1; }
	grep -E '^(FAIL|layout checks)' $$($(1)_DIR)/check_layout.log

# Placement against the floorplan targets
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $$($(1)_DIR)/placed.def
	python3 scripts/check_floorplan.py --level $(1) --config flow/$(1)/config.mk \
	  --floorplan $$($(1)_DIR)/floorplan.def --placed $$($(1)_DIR)/placed.def \
	  --failed $$($(1)_DIR)/check-floorplan-$(1).failed

endef

# ------------------------------------------------------------------------------
# Abstracts of a partition for the top
# ------------------------------------------------------------------------------

# The top's floorplan and placement read views of the partitions' repaired
# placements (build/<level>/abstract/place). Its clock-tree stage reads the
# tree views of their routed layouts (abstract/tree, TREE_VIEWS), whose
# clock pin may be edited for the tree builder (flow/abstract.tcl), and
# every later stage, sign-off and the hand-off the views of the routed
# layouts as built (abstract/final, ROUTED_VIEWS). The views of their trees
# (abstract/cts) stay for looking ahead. All are written
# after the chains are stitched, each corner's Liberty in a session of its
# own, since a session with several corners gives the fast view the slow
# clock-to-output. The typical view is for sign-off's typical corner.
ABSTRACT_CORNERS      := slow fast typical
ABSTRACT_SOURCE_place := 3_6_place_repair_timing
ABSTRACT_SOURCE_cts   := 4_cts
ABSTRACT_SOURCE_final := 6_final
ABSTRACT_INPUT_place  := repaired.def
ABSTRACT_INPUT_cts    := cts.def
ABSTRACT_INPUT_final   = orfs/results/asap7/$(1)/base/6_final.gds
ABSTRACT_STAMP_place  := place-repair
ABSTRACT_STAMP_cts    := cts
ABSTRACT_STAMP_final  := final

# $(1) partition, $(2) place or cts
define abstract_rules

$$($(1)_DIR)/stamp/abstract-$(2): build/$(1)/$(ABSTRACT_INPUT_$(2)) FORCE
	$$(call write_stamp,$$@,$$($(1)_DIR)/stamp/$(ABSTRACT_STAMP_$(2)) flow/abstract.tcl,abstract $(2) $(ABSTRACT_CORNERS) $(TREE_VIEW_$(1)))

build/$(1)/abstract/$(2)/$(1).lef: $$($(1)_DIR)/stamp/abstract-$(2)
	for corner in $(ABSTRACT_CORNERS); do \
	  WRITE_TIMING_VIEW=1 $$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl $(TREE_VIEW_$(1)) \
	    RUN_LOG_NAME_STEM=abstract_$(2)_$$$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE_$(2)) \
	    CORNERS=$$$$corner 'TYPICAL_LIB_FILES=$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' || exit 1; \
	done
	@mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/$(1).lef $(foreach c,$(ABSTRACT_CORNERS),$$($(1)_RESULTS)/$(1)_$(c).lib) $$(@D)/
	$(if $(filter final,$(2)),@mkdir -p build/$(1)/abstract/tree; \
	  cp $$($(1)_RESULTS)/$(1).lef build/$(1)/abstract/tree/; \
	  $(foreach c,$(ABSTRACT_CORNERS),cp $$($(1)_RESULTS)/$(1)_$(c)_tree.lib build/$(1)/abstract/tree/$(1)_$(c).lib;))

$(foreach c,$(ABSTRACT_CORNERS),build/$(1)/abstract/$(2)/$(1)_$(c).lib): build/$(1)/abstract/$(2)/$(1).lef
$(if $(filter final,$(2)),$(foreach c,$(ABSTRACT_CORNERS),build/$(1)/abstract/tree/$(1)_$(c).lib) build/$(1)/abstract/tree/$(1).lef: build/$(1)/abstract/$(2)/$(1).lef)

.PHONY: abstract-$(2)-$(1)
abstract-$(2)-$(1): build/$(1)/abstract/$(2)/$(1).lef

endef

siskin_uoc_FLOORPLAN_INPUTS := $(foreach p,$(PARTITIONS),$(addprefix build/$(p)/abstract/place/$(p),.lef _slow.lib _fast.lib))
siskin_uoc_CTS_INPUTS       := $(foreach p,$(PARTITIONS),$(addprefix build/$(p)/abstract/$(TREE_VIEWS)/$(p),.lef $(foreach c,$(ABSTRACT_CORNERS),_$(c).lib)) \
                                 $(addprefix build/$(p)/abstract/$(ROUTED_VIEWS)/$(p),.lef $(foreach c,$(ABSTRACT_CORNERS),_$(c).lib)))

$(foreach l,$(FLOW_LEVELS),$(eval $(call level_rules,$(l))))
$(foreach p,$(PARTITIONS),$(foreach s,place cts final,$(eval $(call abstract_rules,$(p),$(s)))))

.PHONY: $(foreach p,$(PARTITIONS),abstract-$(p))
$(foreach p,$(PARTITIONS),abstract-$(p)): abstract-%: abstract-place-% abstract-$(ROUTED_VIEWS)-%

build/siskin_uoc/stamp/floorplan: $(foreach p,$(PARTITIONS),build/$(p)/abstract/place/$(p).lef)
build/siskin_uoc/stamp/cts: $(foreach p,$(PARTITIONS),build/$(p)/abstract/$(TREE_VIEWS)/$(p).lef)

# ------------------------------------------------------------------------------
# Bank sizing
# ------------------------------------------------------------------------------

# The bank is synthesized from a copy of the RTL at each way setting
build/sizing/stamp/ways%: FORCE
	$(call write_stamp,$@,$(wildcard $(RTL_DIR)/*.sv) $(call sdc_of,uoc_bank) $(SYNTH_INPUTS),$* $(uoc_bank_UNITS))

build/sizing/ways%/uoc_bank.v: build/sizing/stamp/ways%
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp $(RTL_DIR)/*.sv $(@D)/rtl/
	sed -i 's/\(WAYS_PER_BANK *= *\)[0-9]/\1$*/' $(@D)/rtl/uoc_pkg.sv
	grep -q 'WAYS_PER_BANK = $*;' $(@D)/rtl/uoc_pkg.sv
	$(call synth_cmd,uoc_bank,$(@D)/rtl,$(@D),$(call sdc_of,uoc_bank),$(FLOW_THREADS),$(uoc_bank_UNITS)) > $(@D)/synth.log 2>&1

.PRECIOUS: build/sizing/stamp/ways% build/sizing/ways%/uoc_bank.v

.PHONY: sizing
sizing: $(foreach w,1 2 3,build/sizing/ways$(w)/uoc_bank.v)
	@for w in 1 2 3; do echo "ways $$w: $$(grep -E '^(cells|registers|area) ' build/sizing/ways$$w/results.txt | tr '\n' ' ')"; done

.PHONY: synth-all place-all cts-all
synth-all: $(foreach l,$(FLOW_LEVELS),synth-$(l))
place-all: $(foreach l,$(FLOW_LEVELS),place-$(l))
cts-all: $(foreach l,$(FLOW_LEVELS),cts-$(l))

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Every level at full size from synthesis through the clock tree, with its
# placed DEF, then the floorplan targets, the scan chains and the layout
# checks. The partitions come first, since the top reads their views. Make
# keeps going past a failed check, so that one run shows every failure.
FLOW_CI_CHECKS := $(foreach l,$(FLOW_LEVELS),cts-$(l) check-floorplan-$(l) check-layout-$(l) scan-check-$(l))

.PHONY: flow-ci
flow-ci:
ifneq ($(origin FLOW_THREADS),command line)
	$(error flow-ci takes FLOW_THREADS from the make command line)
endif
	$(MAKE) --no-print-directory --keep-going $(FLOW_CI_CHECKS) FLOW_THREADS=$(FLOW_THREADS)
