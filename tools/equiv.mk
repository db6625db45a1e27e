# ==============================================================================
# equiv.mk : eqcheck of each level's last netlist against its RTL
# ==============================================================================

EQUIV_EXE      ?= eqcheck
EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 1200
EQUIV_JOB      := tools/equiv_job.yaml
EQUIV_PORTS    := tools/equiv_ports.py

# Results of the flow's stages, of which the newest is the last netlist
EQUIV_STAGES   := 6_final.v 5_4_eco.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb

# Outputs that the scan stitch adds, left out of both designs
EQUIV_REMOVED_PORTS := scan_out

# The partitions inside the top are compared at their pins
siskin_uoc_EQUIV_BOXES := uoc_bank uoc_delivery

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

EQUIV_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY  = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                   $(firstword $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))) \
                 $(addprefix $(EQUIV_LIB_DIR)/,fakeram7_64x256.lib fakeram7_128x64.lib fakeram_256x64.lib)

# The package first, then the RTL as synthesis reads it
EQUIV_RTL_DIR  = $(or $(RTL_DIR),rtl)
EQUIV_RTL      = $(EQUIV_RTL_DIR)/uoc_pkg.sv $(filter-out %/uoc_pkg.sv,$(sort $(wildcard $(EQUIV_RTL_DIR)/*.sv)))

EQUIV_LIBERTY_LIST = $(subst ' ','$(equiv_comma) ',$(strip $(foreach lib,$(EQUIV_LIBERTY),'$(lib)')))

# Clock ports from the level's design file
equiv_clocks   = $(shell python3 -c 'import json,sys; print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$(1).json)

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder with its inputs in in/
equiv_dir      = $(shell realpath -m build/equiv/$(or $(EQUIV_RUN_$(1)),$(1)))
equiv_results  = build/$(1)/orfs/results/asap7/$(1)/base

# EQUIV_NETLIST_<level> names any netlist of the level instead
equiv_source   = $(or $(EQUIV_NETLIST_$(1)),$(firstword $(shell ls -t $(addprefix $(call equiv_results,$(1))/,$(EQUIV_STAGES)) 2>/dev/null)))

# ------------------------------------------------------------------------------
# One level
# ------------------------------------------------------------------------------

# $(1) level
define equiv_rules

.PHONY: equiv-$(1)
equiv-$(1):
	rm -rf $$(call equiv_dir,$(1))
	mkdir -p $$(call equiv_dir,$(1))/in/synth

# Reference from the RTL
	$$(SYNTH_EXE) ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBERTY)) $$(addprefix --blackbox ,$$($(1)_EQUIV_BOXES)) \
	  $$(addprefix --remove-port ,$$(EQUIV_REMOVED_PORTS)) --ignore-assertions \
	  --findings $$(call equiv_dir,$(1))/in/findings.txt -o $$(call equiv_dir,$(1))/in/ref.v $$(EQUIV_RTL) \
	  > $$(call equiv_dir,$(1))/ref.log 2>&1 || { tail -20 $$(call equiv_dir,$(1))/ref.log; exit 1; }
	grep -vE '^(wire|memory|module|file|box) ' $$(call equiv_dir,$(1))/in/findings.txt || true

# Inner stages of a synthesis of the same RTL, constraints and script
	SYNTH_STAGES_DIR=$$(call equiv_dir,$(1))/in/synth/stages \
	  $$(call synth_cmd,$(1),$$(EQUIV_RTL_DIR),$$(call equiv_dir,$(1))/in/synth,$$(call sdc_of,$(1)),$$(EQUIV_THREADS),$$($(1)_UNITS)) \
	  > $$(call equiv_dir,$(1))/synth.log 2>&1 || { tail -20 $$(call equiv_dir,$(1))/synth.log; exit 1; }
	if cmp -s $$(call equiv_dir,$(1))/in/synth/$(1).v build/$(1)/synth/$(1).v; then \
	  echo "equiv-$(1): synthesis repeats the flow's netlist"; \
	else \
	  echo "equiv-$(1): synthesis differs from build/$(1)/synth/$(1).v, so the RTL, constraints or script changed after the flow's synthesis"; \
	fi

# Last netlist of the flow, without the scan outputs
	source=$$(call equiv_source,$(1)); \
	test -n "$$$$source" || { echo "equiv-$(1): no netlist in $$(call equiv_results,$(1))"; exit 1; }; \
	sha256sum $$$$source > $$(call equiv_dir,$(1))/source.txt; \
	case $$$$source in \
	  *.odb) ODB_FILE=$$$$source VERILOG_FILE=$$(call equiv_dir,$(1))/written.v \
	           $$(call pnr_batch,$(FLOW_HOME)/scripts/write_verilog.tcl,1) > $$(call equiv_dir,$(1))/write.log 2>&1 ;; \
	  *)     cp $$$$source $$(call equiv_dir,$(1))/written.v ;; \
	esac; \
	echo "equiv-$(1): netlist $$$$source"
	python3 $(EQUIV_PORTS) --top $(1) $$(addprefix --remove ,$$(EQUIV_REMOVED_PORTS)) \
	  $$(call equiv_dir,$(1))/written.v $$(call equiv_dir,$(1))/in/net.v

# Job, with control_rule off where several clocks meet
	sed -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBERTY@|$$(EQUIV_LIBERTY_LIST)|" \
	    -e "s|@CLOCKS@|$$(call equiv_clocks,$(1))|" \
	    -e "s|@CONTROL_RULE@|$$(if $$(findstring $$(equiv_comma),$$(call equiv_clocks,$(1))),off,on)|" \
	    -e "s|@BUDGET@|$$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$$(EQUIV_THREADS)|" \
	    $(EQUIV_JOB) > $$(call equiv_dir,$(1))/job.yaml

# Check, which passes on exit 0 alone
	cd $$(call equiv_dir,$(1)); start=$$$$(date +%s); status=0; \
	timeout -k 30 $$$$(( $$(EQUIV_BUDGET_S) + 300 )) $$(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1 || status=$$$$?; \
	{ echo "equiv-$(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	  grep -h -m1 -o 'Verdict: .*' eqcheck.out || tail -3 eqcheck.out; } | tee result.txt; \
	exit $$$$status

endef

equiv_comma := ,

$(foreach l,$(LEVELS),$(eval $(call equiv_rules,$(l))))

.PHONY: equiv
equiv: $(foreach l,$(LEVELS),equiv-$(l))

# ------------------------------------------------------------------------------
# Revision B0 with CTRL.FUSED_HITS_CRACKED at 0 against A0
# ------------------------------------------------------------------------------

# The golden is A0's RTL and the candidate a synthesis of the B0 RTL that
# mk/revision.mk names for the level. The bank's fused_hit_en is tied to 0 in
# a copy of its netlist. At the top the register bit is already a constant,
# and the banks' fused_hit_en pins, which its net drives, are taken off the
# boxes, so that both designs have A0's boxes. Both designs run from the
# level's resets held for EQUIV_REVISION_RESET_CYCLES ticks of clk.

# Resets of the level's design file, each at its active level
equiv_resets   = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(", ".join("%s: %d" % (r["port"], r["active"] == "high") for r in [d["reset"]] + d.get("more_resets", [])))' designs/$(1).json)
EQUIV_REVISION_JOB          := tools/equiv_revision_job.yaml
EQUIV_REVISION_RESET_CYCLES ?= 16
EQUIV_REVISION_TIES_uoc_bank      := --tie fused_hit_en
EQUIV_REVISION_TIES_uoc_delivery  :=
EQUIV_REVISION_TIES_siskin_uoc    := --drop-pin uoc_bank.fused_hit_en

# $(1) level
define equiv_revision_rules

.PHONY: equiv-revision-$(1)
equiv-revision-$(1):
	rm -rf $$(call equiv_dir,revision_$(1))
	mkdir -p $$(call equiv_dir,revision_$(1))/in/synth
	$$(SYNTH_EXE) ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBERTY)) $$(addprefix --blackbox ,$$($(1)_EQUIV_BOXES)) \
	  $$(addprefix --remove-port ,$$(EQUIV_REMOVED_PORTS)) --ignore-assertions \
	  --findings $$(call equiv_dir,revision_$(1))/in/findings.txt -o $$(call equiv_dir,revision_$(1))/in/ref.v \
	  rtl/uoc_pkg.sv $$(filter-out rtl/uoc_pkg.sv,$$(sort $$(wildcard rtl/*.sv))) \
	  > $$(call equiv_dir,revision_$(1))/ref.log 2>&1 || { tail -20 $$(call equiv_dir,revision_$(1))/ref.log; exit 1; }
	SYNTH_STAGES_DIR=$$(call equiv_dir,revision_$(1))/in/synth/stages \
	  $$(call synth_cmd,$(1),$$(revision_rtl_$(1)),$$(call equiv_dir,revision_$(1))/in/synth,$$(call sdc_of,$(1)),$$(EQUIV_THREADS),$$($(1)_UNITS)) \
	  > $$(call equiv_dir,revision_$(1))/synth.log 2>&1 || { tail -20 $$(call equiv_dir,revision_$(1))/synth.log; exit 1; }
	grep -E '^(cells|registers) ' $$(call equiv_dir,revision_$(1))/in/synth/results.txt
	python3 $(EQUIV_PORTS) --top $(1) $$(addprefix --remove ,$$(EQUIV_REMOVED_PORTS)) $$(EQUIV_REVISION_TIES_$(1)) \
	  $$(call equiv_dir,revision_$(1))/in/synth/$(1).v $$(call equiv_dir,revision_$(1))/in/net.v
	sed -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBERTY@|$$(EQUIV_LIBERTY_LIST)|" \
	    -e "s|@CLOCKS@|$$(call equiv_clocks,$(1))|" \
	    -e "s|@CONTROL_RULE@|$$(if $$(findstring $$(equiv_comma),$$(call equiv_clocks,$(1))),off,on)|" \
	    -e "s|@RESETS@|$$(call equiv_resets,$(1))|" -e "s|@RESET_CYCLES@|$$(EQUIV_REVISION_RESET_CYCLES)|" \
	    -e "s|@BUDGET@|$$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$$(EQUIV_THREADS)|" \
	    $(EQUIV_REVISION_JOB) > $$(call equiv_dir,revision_$(1))/job.yaml
	cd $$(call equiv_dir,revision_$(1)); start=$$$$(date +%s); status=0; \
	timeout -k 30 $$$$(( $$(EQUIV_BUDGET_S) + 300 )) $$(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1 || status=$$$$?; \
	{ echo "equiv-revision-$(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	  grep -h -m1 -o 'Verdict: .*' eqcheck.out || tail -3 eqcheck.out; } | tee result.txt; \
	exit $$$$status

endef

$(foreach l,$(LEVELS),$(eval $(call equiv_revision_rules,$(l))))

.PHONY: equiv-revision
equiv-revision: $(foreach l,$(LEVELS),equiv-revision-$(l))
