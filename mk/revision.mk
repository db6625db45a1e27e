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
