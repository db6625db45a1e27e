# ==============================================================================
# handoff.mk : routed views of every level for chip integration
# ==============================================================================

REVISION        ?= A0
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

# Each revision has a build area of its own, with the layout of build/
HANDOFF_SOURCE_A0 := build
HANDOFF_SOURCE_B0 := build/b0
HANDOFF_SOURCE    := $(or $(HANDOFF_SOURCE_$(REVISION)),$(error no build area for revision $(REVISION)))
HANDOFF_DIR       := build/handoff/$(shell echo $(REVISION) | tr A-Z a-z)

handoff_final = $(HANDOFF_SOURCE)/$(1)/orfs/results/asap7/$(1)/base/6_final
handoff_view  = $(HANDOFF_SOURCE)/$(1)/abstract/final/$(1)
handoff_work  = $(HANDOFF_DIR)/$(1)/work/results/asap7/$(1)/base

# A level that B0 changed by ECO has constraints of its own, which read A0's
handoff_sdc   = $(if $(and $(filter B0,$(REVISION)),$(wildcard eco/$(1).b0.sdc)),$(abspath eco/$(1).b0.sdc),$(call sdc_of,$(1)))

# ------------------------------------------------------------------------------
# Sessions in the hand-off area
# ------------------------------------------------------------------------------

# The level's own settings, with the hand-off area as the flow's work area.
# The top is given the partitions' routed views of the same revision at
# every corner, because its settings name the A0 build area and have no
# typical corner.
upper = $(shell echo $(1) | tr a-z A-Z)

handoff_kit_slow    := WC
handoff_kit_typical := TC
handoff_kit_fast    := BC

handoff_libs_uoc_bank     = TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)'
handoff_libs_uoc_delivery = $(handoff_libs_uoc_bank)
handoff_libs_siskin_uoc   = $(foreach corner,$(HANDOFF_CORNERS), \
                              $(call upper,$(corner))_LIB_FILES='$$$$($(handoff_kit_$(corner))_NLDM_LIB_FILES) \
                              $(foreach p,$(PARTITIONS),$(abspath $(call handoff_view,$(p)))_$(corner).lib)')

# $(call handoff_orfs,LEVEL)
handoff_orfs = $(MAKE) --no-print-directory -f $(ORFS_MAKE) \
               DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
               WORK_HOME=$(CURDIR)/$(HANDOFF_DIR)/$(1)/work \
               NUM_CORES=$(HANDOFF_THREADS) PARTITION_VIEWS=final \
               DONT_USE_CELLS='$(FLOW_DONT_USE) $($(1)_DONT_USE)' \
               $(call pnr_vars,$(HANDOFF_SOURCE)/$(1)/synth/$(1).v,$(1)) \
               $(handoff_libs_$(1))

# ------------------------------------------------------------------------------
# One level
# ------------------------------------------------------------------------------

# $(1) level
define handoff_rules

$(call handoff_work,$(1))/6_final.odb: $(call handoff_final,$(1)).gds
	@mkdir -p $$(@D)
	ln -sfn $$(abspath $(call handoff_final,$(1)).odb) $$@

# Liberty, LEF and extraction of each corner from constraints without the
# port drivers. The partitions leave them out under WRITE_TIMING_VIEW; the
# top's constraints set them regardless, so every line naming them is
# dropped from the copy that the views are written from. A driver command
# continued over several lines, or a driver given as an input transition,
# would survive that, and stops the copy. A file that finds others from its
# own place is given that place.
$(HANDOFF_DIR)/$(1)/work/view.sdc: $(call handoff_sdc,$(1))
	@mkdir -p $$(@D)
	! grep -n -B1 set_driving_cell $$< | grep '\\$$$$'
	grep -v set_driving_cell $$< | sed 's|\[info script\]|$$(abspath $$<)|g' > $$@.new
	! grep -n set_input_transition $$@.new
	mv $$@.new $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_work,$(1))/$(1)_$(corner).lib: $(call handoff_work,$(1))/6_final.odb $(HANDOFF_DIR)/$(1)/work/view.sdc flow/abstract.tcl
	rm -f $$@ $(call handoff_work,$(1))/$(1)_abstract_$(corner).spef
	WRITE_TIMING_VIEW=1 $(call handoff_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl \
	  RUN_LOG_NAME_STEM=view_$(corner) ABSTRACT_SOURCE=6_final CORNERS=$(corner) \
	  SDC_FILE=$(CURDIR)/$(HANDOFF_DIR)/$(1)/work/view.sdc > $(HANDOFF_DIR)/$(1)/work/view_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/work/view_$(corner).log; exit 1; }
	test -s $$@ && test -s $(call handoff_work,$(1))/$(1)_abstract_$(corner).spef

$(call handoff_work,$(1))/$(1)_abstract_$(corner).spef: $(call handoff_work,$(1))/$(1)_$(corner).lib
)

# Every abstract session writes the same LEF, and the last one stands
$(call handoff_work,$(1))/$(1).lef: $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_work,$(1))/$(1)_$(corner).lib)
	test -s $$@ && touch $$@

# Constraints of each mode, with the port drivers, written once the
# extraction is read
$(foreach mode,$(HANDOFF_MODES),
$(call handoff_work,$(1))/$(1)_$(mode).sdc: $(call handoff_work,$(1))/6_final.odb $(call handoff_sdc,$(1)) flow/handoff_sdc.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_work,$(1))/$(1)_abstract_$(corner).spef)
	rm -f $$@
	SIGNOFF_MODE=$(mode) $(call handoff_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl \
	  RUN_LOG_NAME_STEM=sdc_$(mode) SDC_FILE=$(call handoff_sdc,$(1)) HANDOFF_SDC=$(CURDIR)/$$@ \
	  > $(HANDOFF_DIR)/$(1)/work/sdc_$(mode).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/work/sdc_$(mode).log; exit 1; }
	test -s $$@
)

# The delivered set: the final stage's database, DEF, GDS and netlist, the
# views that the top was built against for a partition and the hand-off
# session's own for the top, and the hand-off extraction and constraints
$(1)_HANDOFF_FILES := $(1).odb $(1).def $(1).gds $(1).v $(1).lef \
                      $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

$(foreach kind,odb def gds v,
$(HANDOFF_DIR)/$(1)/$(1).$(kind): $(call handoff_final,$(1)).gds
	@mkdir -p $$(@D)
	cp $(call handoff_final,$(1)).$(kind) $$@
)

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef: $(call handoff_work,$(1))/$(1)_abstract_$(corner).spef
	@mkdir -p $$(@D)
	cp $$< $$@
)

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc: $(call handoff_work,$(1))/$(1)_$(mode).sdc
	@mkdir -p $$(@D)
	cp $$< $$@
)

$(HANDOFF_DIR)/$(1)/manifest.txt: $$(addprefix $(HANDOFF_DIR)/$(1)/,$$($(1)_HANDOFF_FILES)) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py write --root $$(@D) --out $$@ \
	  --title "$(1) views of revision $(REVISION)" --generator "make handoff-$(1)" \
	  --source $(HANDOFF_SOURCE) $$($(1)_HANDOFF_FILES)

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.txt

endef

$(foreach l,$(LEVELS),$(eval $(call handoff_rules,$(l))))

# B0 leaves the delivery as A0 made it, so B0's build area links A0's
ifeq ($(REVISION),B0)
build/b0/uoc_delivery:
	@mkdir -p $(@D)
	ln -sfn $(abspath build/uoc_delivery) $@

$(call handoff_final,uoc_delivery).gds $(call handoff_view,uoc_delivery).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,uoc_delivery)_$(corner).lib): | build/b0/uoc_delivery
endif

# ------------------------------------------------------------------------------
# Views of each level
# ------------------------------------------------------------------------------

# A partition hands off the views of its routed layout that the top was
# timed and signed off against
$(foreach p,$(PARTITIONS), \
  $(eval $(HANDOFF_DIR)/$(p)/$(p).lef: $(call handoff_view,$(p)).lef ; mkdir -p $$(@D) && cp $$< $$@) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(HANDOFF_DIR)/$(p)/$(p)_$(corner).lib: $(call handoff_view,$(p))_$(corner).lib ; mkdir -p $$(@D) && cp $$< $$@)))

$(HANDOFF_DIR)/siskin_uoc/siskin_uoc.lef: $(call handoff_work,siskin_uoc)/siskin_uoc.lef
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(HANDOFF_DIR)/siskin_uoc/siskin_uoc_$(corner).lib: $(call handoff_work,siskin_uoc)/siskin_uoc_$(corner).lib ; mkdir -p $$(@D) && cp $$< $$@))

# The top's sessions read the partitions' views
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_work,siskin_uoc)/siskin_uoc_$(corner).lib): \
  $(foreach p,$(PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(p))_$(corner).lib))

# ------------------------------------------------------------------------------
# Every level
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/manifest.txt: $(foreach l,$(LEVELS),$(HANDOFF_DIR)/$(l)/manifest.txt) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py write --root $(@D) --out $@ \
	  --title "level manifests of revision $(REVISION)" --generator "make handoff" \
	  --source $(HANDOFF_SOURCE) $(foreach l,$(LEVELS),$(l)/manifest.txt)

# The routed stages refuse any thread count but theirs, so a hand-off that
# may rebuild them runs with FLOW_THREADS=8
.PHONY: handoff handoff-check
handoff: $(HANDOFF_DIR)/manifest.txt

handoff-check:
	python3 scripts/handoff_manifest.py check $(HANDOFF_DIR)/manifest.txt
	for level in $(LEVELS); do python3 scripts/handoff_manifest.py check $(HANDOFF_DIR)/$$level/manifest.txt; done
