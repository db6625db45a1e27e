# ==============================================================================
# revision.mk : revision B0 made from the frozen A0 RTL
# ==============================================================================

B0_DIR      := $(BUILD)/b0
B0_RTL_DIR  := $(B0_DIR)/rtl
B0_PATCH    := eco/b0.patch
B0_STAMP    := $(B0_RTL_DIR)/.patched
B0_CONFIG   := scripts/revision_config.py

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

# A copy of rtl/ with the patch applied; the A0 files are never touched
$(B0_STAMP): $(B0_PATCH) $(wildcard rtl/*.sv rtl/macro_models/*.sv)
	rm -rf $(B0_RTL_DIR)
	mkdir -p $(B0_RTL_DIR)
	cp rtl/*.sv $(B0_RTL_DIR)/
	cp -r rtl/macro_models $(B0_RTL_DIR)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(B0_DIR) -i $(CURDIR)/$(B0_PATCH)
	touch $@

$(B0_RTL_DIR)/%.sv: $(B0_STAMP)
	@test -f $@

.PHONY: b0-rtl
b0-rtl: $(B0_STAMP)

# ------------------------------------------------------------------------------
# Function checks of B0
# ------------------------------------------------------------------------------

# Each level's design file and sign-off configuration, with the B0 RTL and
# the bench's revision plusarg
$(B0_DIR)/signoff/%.toml: signoff/%.toml designs/%.json $(B0_CONFIG) $(B0_STAMP)
	python3 $(B0_CONFIG) --level $* --rtl $(B0_RTL_DIR) --plusarg +revision=B0 --out $(B0_DIR)

.PRECIOUS: $(B0_DIR)/signoff/%.toml

ifeq ($(REVISION),B0)
$(foreach l,$(LEVELS),build/b0/$(l)/stamp/synth): $(B0_STAMP)

# B0 is laid out by an ECO on A0's layout, so the layout targets stay A0's
B0_LAYOUT_GOALS := $(filter floorplan-% place-% cts-% grt-% route-% final-% abstract-% check-% scan-check-% flow-ci ci,$(MAKECMDGOALS))
ifneq ($(B0_LAYOUT_GOALS),)
$(error REVISION=B0 has no layout flow of its own: $(B0_LAYOUT_GOALS))
endif
endif

# ------------------------------------------------------------------------------
# B0 with the register bit held at 0
# ------------------------------------------------------------------------------

# A copy of the B0 RTL in which CTRL.FUSED_HITS_CRACKED is a constant 0, for
# the equivalence check of the top against A0. The bank keeps its pin, which
# the check ties to 0 instead.
B0_OFF_DIR   := $(B0_DIR)/rtl_off
B0_OFF_STAMP := $(B0_OFF_DIR)/.tied

$(B0_OFF_STAMP): $(B0_STAMP)
	rm -rf $(B0_OFF_DIR)
	mkdir -p $(B0_OFF_DIR)
	cp $(B0_RTL_DIR)/*.sv $(B0_OFF_DIR)/
	cp -r $(B0_RTL_DIR)/macro_models $(B0_OFF_DIR)/
	sed -i -e '/^      fused_hit_en <= /d' \
	       -e "s/^  assign flush_write = /  assign fused_hit_en = 1'b0;\n  assign flush_write = /" $(B0_OFF_DIR)/uoc_regs.sv
	test "$$(grep -c 'fused_hit_en <=' $(B0_OFF_DIR)/uoc_regs.sv)" = 0
	test "$$(grep -c "assign fused_hit_en = 1'b0;" $(B0_OFF_DIR)/uoc_regs.sv)" = 1
	touch $@

# RTL of the candidate of each level: the bank and the delivery as B0 has
# them, the top with the bit held at 0
revision_rtl_uoc_bank     := $(B0_RTL_DIR)
revision_rtl_uoc_delivery := $(B0_RTL_DIR)
revision_rtl_siskin_uoc   := $(B0_OFF_DIR)
revision_stamp_uoc_bank     := $(B0_STAMP)
revision_stamp_uoc_delivery := $(B0_STAMP)
revision_stamp_siskin_uoc   := $(B0_OFF_STAMP)

$(foreach l,$(LEVELS),$(eval equiv-revision-$(l): $(revision_stamp_$(l))))

# ------------------------------------------------------------------------------
# Sequential equivalence of B0 with the bit at 0
# ------------------------------------------------------------------------------

# With the bit at 0 the fused-first selects still see the variant bits of
# registers that the compare fills, so B0 equals A0 only in the states that a
# lookup can reach, where every match of a lookup has its variant. The proof
# is an induction over both revisions from a start with every register at 0.
# SEQ_TIE_VALUE=1 holds the bank's pin at 1 instead, which must fail.
SEQ_DIR       := $(B0_DIR)/seq
SEQ_FRAMES    ?= 4
SEQ_TIME_S    ?= 1800
SEQ_TIE_VALUE ?= 0

# Copies of the revisions in which each tag entry's clock gate is the
# enable that it stands for, since an AIGER file has one clock
seq_source_a0    := rtl
seq_source_b0    := $(B0_RTL_DIR)
seq_source_b0off := $(B0_OFF_DIR)

$(SEQ_DIR)/a0/.enabled: $(wildcard rtl/*.sv rtl/macro_models/*.sv)
$(SEQ_DIR)/b0/.enabled: $(B0_STAMP)
$(SEQ_DIR)/b0off/.enabled: $(B0_OFF_STAMP)

$(SEQ_DIR)/%/.enabled:
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(seq_source_$*)/*.sv $(seq_source_$*)/macro_models $(@D)/
	sed -i -e 's/^  always_ff @(posedge gated_clk) begin$$/  always_ff @(posedge clk) if (enable | scan_en) begin/' $(@D)/uoc_tag_entry.sv
	test "$$(grep -c 'always_ff @(posedge clk) if (enable | scan_en) begin' $(@D)/uoc_tag_entry.sv)" = 2
	test "$$(grep -c 'posedge gated_clk' $(@D)/uoc_tag_entry.sv)" = 0
	touch $@

# The file list is taken by the shell, since the copies are made in the same run
seq_files = $(1)/uoc_pkg.sv $$(ls $(1)/*.sv | grep -v /uoc_pkg.sv) $$(ls $(1)/macro_models/*.sv) sim/ICGx4_ASAP7_75t_R.sv

# The B0 side of each level: the bank with its pin held, the top with the
# register bit a constant. The top's register port runs on reg_clk, so its
# files model both clocks as inputs.
seq_gate_uoc_bank     := b0
seq_gate_siskin_uoc   := b0off
seq_ties_uoc_bank     := fused_hit_en
seq_ties_siskin_uoc   :=
seq_clocks_uoc_bank   := 1
seq_clocks_siskin_uoc := 2

# $(call seq_aiger,LEVEL,COPY,TIES)
seq_aiger = SEQ_TOP=$(1) SEQ_FILES="$(call seq_files,$(SEQ_DIR)/$(2))" SEQ_CUT='*/u_line_ram' \
            SEQ_TIE="$(3)" SEQ_TIE_VALUE=$(SEQ_TIE_VALUE) SEQ_CLOCKS=$(seq_clocks_$(1)) \
            SEQ_AIGER=$(SEQ_DIR)/$(1)/$(2).aig \
            yosys -q -l $(SEQ_DIR)/$(1)/$(2).log -c scripts/revision_aiger.tcl > /dev/null

# A level passes only on the induction's own word that the two are
# equivalent; a difference, an undecided induction or a time-out fails.
# $(1) level
define seq_rules

.PHONY: equiv-seq-revision-$(1)
equiv-seq-revision-$(1): $(SEQ_DIR)/a0/.enabled $(SEQ_DIR)/$(seq_gate_$(1))/.enabled
	rm -rf $(SEQ_DIR)/$(1)
	mkdir -p $(SEQ_DIR)/$(1)
	$$(call seq_aiger,$(1),a0,)
	$$(call seq_aiger,$(1),$(seq_gate_$(1)),$(seq_ties_$(1)))
	start=$$$$(date +%s); status=0; \
	timeout -k 30 $(SEQ_TIME_S) yosys-abc -c "dsec -F $(SEQ_FRAMES) -v $(SEQ_DIR)/$(1)/a0.aig $(SEQ_DIR)/$(1)/$(seq_gate_$(1)).aig" \
	  > $(SEQ_DIR)/$(1)/dsec.log 2>&1 || status=$$$$?; \
	verdict=$$$$(grep -m1 -o 'Networks are [A-Za-z ]*' $(SEQ_DIR)/$(1)/dsec.log || echo "no verdict (exit $$$$status)"); \
	echo "equiv-seq-revision-$(1): $$$$verdict after $$$$(( $$$$(date +%s) - start )) s" | tee $(SEQ_DIR)/$(1)/result.txt; \
	[ $$$$status -eq 0 ] && [ "$$$$verdict" = "Networks are equivalent" ]

endef

$(foreach l,uoc_bank siskin_uoc,$(eval $(call seq_rules,$(l))))
