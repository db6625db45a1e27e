# ==============================================================================
# signoff.mk : whole sign-off of every level of both revisions
# ==============================================================================

# Each level is built first and then judged whole, one run at a time, since
# a whole run of a level takes most of the machine's memory. The partitions
# go first, because the top's levels check reads their verdicts. B0 changes
# the bank and the top only, so its delivery is A0's and is judged once.
SIGNOFF_WHOLE_JOBS ?= 6
SIGNOFF_RELEASE    ?=
SIGNOFF_RECORD     ?=
SIGNOFF_LOG_DIR    := build/signoff-logs

signoff_flags = $(if $(SIGNOFF_RELEASE),--release) $(if $(SIGNOFF_RECORD),--record) -j $(SIGNOFF_WHOLE_JOBS)

# $(call signoff_whole,CONFIG,OUT,LOG)
define signoff_whole
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@start=$$(date +%s); status=0; \
	signoff run $(1) $(signoff_flags) --out $(2) > $(SIGNOFF_LOG_DIR)/$(3).log 2>&1 || status=$$?; \
	echo "$(3): $$(tail -n 1 $(SIGNOFF_LOG_DIR)/$(3).log) (exit $$status, $$(( $$(date +%s) - start )) s)" \
	  | tee -a $(SIGNOFF_LOG_DIR)/verdicts.txt; exit $$status
endef

# ------------------------------------------------------------------------------
# A0
# ------------------------------------------------------------------------------

.PHONY: signoff-a0-uoc_bank signoff-a0-uoc_delivery signoff-a0-siskin_uoc
signoff-a0-uoc_bank: final-uoc_bank
	$(call signoff_whole,signoff/uoc_bank.toml,build/signoff/uoc_bank,a0-uoc_bank)

signoff-a0-uoc_delivery: final-uoc_delivery
	$(call signoff_whole,signoff/uoc_delivery.toml,build/signoff/uoc_delivery,a0-uoc_delivery)

signoff-a0-siskin_uoc: final-siskin_uoc
	$(call signoff_whole,signoff/siskin_uoc.toml,build/signoff/siskin_uoc,a0-siskin_uoc)

# ------------------------------------------------------------------------------
# B0
# ------------------------------------------------------------------------------

# The bank's configuration is A0's with the B0 RTL, the B0 layout and what
# its ECO keeps; equivalence compares the layout with the B0 RTL's synthesis
build/b0/signoff/uoc_bank.layout.toml: signoff/uoc_bank.toml eco/uoc_bank.b0.toml eco/uoc_bank.b0.sdc $(B0_CONFIG) build/b0/uoc_bank/edits.tcl build/b0/uoc_bank/moved.txt $(B0_STAMP)
	python3 $(B0_CONFIG) --level uoc_bank --rtl $(B0_RTL_DIR) --plusarg +revision=B0 --out $(B0_DIR) \
	  --layout uoc_bank --frozen eco/uoc_bank.b0.toml --edits build/b0/uoc_bank/edits.tcl --sdc eco/uoc_bank.b0.sdc \
	  --moved build/b0/uoc_bank/moved.txt

build/b0/uoc_bank/moved.txt: build/b0/uoc_bank/orfs/results/asap7/uoc_bank/base/6_final.gds

.PHONY: signoff-b0-uoc_bank
signoff-b0-uoc_bank: eco-b0-uoc_bank build/b0/signoff/uoc_bank.layout.toml
	$(MAKE) --no-print-directory synth-uoc_bank REVISION=B0 FLOW_THREADS=$(FLOW_THREADS)
	$(call signoff_whole,build/b0/signoff/uoc_bank.layout.toml,build/signoff/uoc_bank-b0,b0-uoc_bank)

# The top's configuration is A0's with the B0 RTL, the B0 layouts of the
# top and the bank and what the top's ECO keeps; the delivery is A0's
build/b0/signoff/siskin_uoc.layout.toml: signoff/siskin_uoc.toml eco/siskin_uoc.b0.toml $(B0_CONFIG) $(ECO_TOP_DIR)/edits.tcl $(ECO_TOP_DIR)/moved.txt $(B0_STAMP)
	python3 $(B0_CONFIG) --level siskin_uoc --rtl $(B0_RTL_DIR) --plusarg +revision=B0 --out $(B0_DIR) \
	  --layout siskin_uoc uoc_bank --frozen eco/siskin_uoc.b0.toml --edits $(ECO_TOP_DIR)/edits.tcl \
	  --moved $(ECO_TOP_DIR)/moved.txt

$(ECO_TOP_DIR)/moved.txt: $(ECO_TOP_RESULTS)/6_final.gds

.PHONY: signoff-b0-siskin_uoc
signoff-b0-siskin_uoc: eco-b0-siskin_uoc build/b0/signoff/siskin_uoc.layout.toml
	$(call signoff_whole,build/b0/signoff/siskin_uoc.layout.toml,build/signoff/siskin_uoc-b0,b0-siskin_uoc)

# Cells added and moved over the whole design, each bank counted four times
ECO_MAX_ADDED := 150
ECO_MAX_MOVED := 400

.PHONY: eco-budget
eco-budget:
	python3 scripts/eco_budget.py --max-added $(ECO_MAX_ADDED) --max-moved $(ECO_MAX_MOVED) \
	  --level uoc_bank=build/signoff/uoc_bank-b0/report.json:4 \
	  --level siskin_uoc=build/signoff/siskin_uoc-b0/report.json:1

# ------------------------------------------------------------------------------
# Everything
# ------------------------------------------------------------------------------

# Every run is made, whatever the verdicts before it; the target fails if
# any run or check fails
.PHONY: signoff signoff-a0 signoff-b0
signoff-a0:
	@status=0; \
	for target in signoff-a0-uoc_bank signoff-a0-uoc_delivery signoff-a0-siskin_uoc; do \
	  $(MAKE) --no-print-directory $$target FLOW_THREADS=$(ROUTE_THREADS) || status=1; \
	done; exit $$status

signoff-b0:
	@status=0; \
	for target in signoff-b0-uoc_bank signoff-b0-siskin_uoc eco-budget checks-b0 scan-check-b0-siskin_uoc ir-flat-b0 shift-power-b0; do \
	  $(MAKE) --no-print-directory $$target FLOW_THREADS=$(ROUTE_THREADS) || status=1; \
	done; exit $$status

signoff:
	@rm -f $(SIGNOFF_LOG_DIR)/verdicts.txt
	@status=0; \
	$(MAKE) --no-print-directory signoff-a0 || status=1; \
	$(MAKE) --no-print-directory signoff-b0 || status=1; \
	$(MAKE) --no-print-directory checks ir-flat scan-check shift-power CHECKS_THREADS=4 FLOW_THREADS=$(ROUTE_THREADS) || status=1; \
	echo "signoff: verdicts"; cat $(SIGNOFF_LOG_DIR)/verdicts.txt; exit $$status
