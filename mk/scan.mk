# ==============================================================================
# scan.mk : scan shift check of every level
# ==============================================================================

include tools/scan.mk

SCAN_THREADS ?= 3
SCAN_BENCH   := tests/scan/scan_shift_tb.sv
SCAN_SCRIPT  := scripts/scan_shift.py

# Cell functions come from the typical Liberty of every flavour, macros included
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                  $(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))) \
                $(wildcard $(SCAN_LIB_DIR)/fakeram*.lib)

# Folder of a level's stitched netlist and chain report; SCAN_DIR_<level>
# and SCAN_NETLIST_<level> on the command line point elsewhere
scan_dir     = $(or $(SCAN_DIR_$(1)),build/$(1)/scan)
scan_netlist = $(or $(SCAN_NETLIST_$(1)),$(call scan_dir,$(1))/$(1)_scan.v)
scan_report  = $(call scan_dir,$(1))/scan_chains.rpt

# The top's chains 0 to 13 run through the partitions' own netlists
siskin_uoc_SCAN_BLOCKS = $(foreach p,uoc_bank uoc_delivery,--block $(p)=$(call scan_netlist,$(p)):$(call scan_report,$(p)))
siskin_uoc_SCAN_INPUTS = $(foreach p,uoc_bank uoc_delivery,$(call scan_netlist,$(p)) $(call scan_report,$(p)))

# ------------------------------------------------------------------------------
# One level
# ------------------------------------------------------------------------------

# $(1) level
define scan_rules

.PHONY: scan-check-$(1)
scan-check-$(1): $$(call scan_netlist,$(1)) $$(call scan_report,$(1)) $$($(1)_SCAN_INPUTS) $(SCAN_BENCH) $(SCAN_SCRIPT)
	python3 $(SCAN_SCRIPT) --level $(1) \
	  --netlist $$(call scan_netlist,$(1)) --report $$(call scan_report,$(1)) $$($(1)_SCAN_BLOCKS) \
	  --liberty $$(SCAN_LIBERTY) --bench $(SCAN_BENCH) --out $$(call scan_dir,$(1))/check
	$$(call scan_sim,$$(call scan_dir,$(1))/check/files.f,$$(SCAN_THREADS)) \
	  > $$(call scan_dir,$(1))/check/shift.log 2>&1 \
	  || { grep -E '^(chain |scan shift|FATAL|ERROR|error)' $$(call scan_dir,$(1))/check/shift.log; exit 1; }
	grep -E '^(chain |scan shift)' $$(call scan_dir,$(1))/check/shift.log
	grep -q '^scan shift: PASS' $$(call scan_dir,$(1))/check/shift.log

endef

$(foreach l,uoc_bank uoc_delivery siskin_uoc,$(eval $(call scan_rules,$(l))))

.PHONY: scan-check
scan-check: scan-check-uoc_bank scan-check-uoc_delivery scan-check-siskin_uoc

# ------------------------------------------------------------------------------
# Revision B0
# ------------------------------------------------------------------------------

# The B0 top keeps A0's chains, and the ECO's new registers join its chain
# of clk, so that chain is longer by their count. The banks' B0 netlists
# keep their A0 chains.
B0_SCAN_DIR := build/b0/siskin_uoc/scan

$(B0_SCAN_DIR)/scan_chains.rpt: build/siskin_uoc/scan/scan_chains.rpt $(ECO_TOP_DIR)/edits.tcl
	@mkdir -p $(@D)
	added=$$(grep -cE '^eco_cell .* SDF' $(ECO_TOP_DIR)/edits.tcl); \
	awk -v added=$$added '$$4 == "clk" && $$1 ~ /^[0-9]+$$/ { $$5 += added; count++ } { print } \
	  END { if (count != 1) exit 1 }' $< > $@.new
	mv $@.new $@

.PHONY: scan-check-b0-siskin_uoc
scan-check-b0-siskin_uoc: $(B0_SCAN_DIR)/scan_chains.rpt $(ECO_TOP_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory scan-check-siskin_uoc SCAN_DIR_siskin_uoc=$(B0_SCAN_DIR) \
	  SCAN_NETLIST_siskin_uoc=$(ECO_TOP_RESULTS)/6_final.v \
	  SCAN_NETLIST_uoc_bank=build/b0/uoc_bank/orfs/results/asap7/uoc_bank/base/6_final.v

