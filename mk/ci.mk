# ==============================================================================
# ci.mk : checks run on every landing
# ==============================================================================

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

# Flow and layout targets of every level, in order; the partitions come first
# because the top reads their views. final-LEVEL routes the level to its GDS
# through global route, detailed route and the ECO stage.
CI_FLOW_TARGETS := $(foreach l,$(LEVELS),cts-$(l) check-floorplan-$(l) check-layout-$(l) scan-check-$(l) signoff-early-$(l) final-$(l) check-final-$(l) equiv-$(l))

# ------------------------------------------------------------------------------
# Function checks of every level
# ------------------------------------------------------------------------------

.PHONY: signoff-function
signoff-function: $(foreach l,$(LEVELS),signoff-function-$(l))

# REVISION=B0 judges the B0 RTL with the configuration that mk/revision.mk
# derives from A0's
signoff_config = $(if $(REVISION_DIR),$(BUILD)/b0/signoff/$(1).toml,signoff/$(1).toml)
SIGNOFF_JOBS  ?=

signoff-function-%: $(call signoff_config,%)
	signoff run $(call signoff_config,$*) --only $(SIGNOFF_CI_CHECKS) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --out build/signoff-ci/$(REVISION_DIR)$*

# ------------------------------------------------------------------------------
# Early sign-off of each placed level
# ------------------------------------------------------------------------------

signoff-early-%: build/%/placed.def
	signoff run signoff/$*.toml --early build/$*/placed.def --out build/signoff-ci/$*.early

# ------------------------------------------------------------------------------
# Everything
# ------------------------------------------------------------------------------

# The function checks must pass. A flow or layout target that fails is
# tolerated only while signoff/pending lists it by name with its reason, or,
# for a target that lists its failed items (check-floorplan-LEVEL writes
# build/LEVEL/check-floorplan-LEVEL.failed), while pending lists each failed
# item as TARGET:ITEM (scripts/ci_open.py).
.PHONY: ci
ci: ci-open-check
	@status=0; \
	$(MAKE) --no-print-directory --keep-going signoff-function || status=1; \
	for target in $(CI_FLOW_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target FLOW_THREADS=$(THREADS); then \
	    echo "ci: $$target passed"; \
	  elif python3 scripts/ci_open.py --pending signoff/pending --target $$target \
	         --failed build/$${target#check-floorplan-}/$$target.failed; then \
	    echo "ci: $$target failed and is listed as open in signoff/pending"; \
	  else \
	    echo "ci: $$target failed and is not listed"; status=1; \
	  fi; \
	done; \
	exit $$status

# The excuse is seen to refuse a failed item that pending does not list, a
# target with no list, and an empty list, and to take a listed item
CI_OPEN_CASES := tests/cases/ci_open
.PHONY: ci-open-check
ci-open-check:
	python3 scripts/ci_open.py --pending $(CI_OPEN_CASES)/pending --target check-floorplan-uoc_delivery \
	  --failed $(CI_OPEN_CASES)/utilization.failed
	! python3 scripts/ci_open.py --pending $(CI_OPEN_CASES)/pending --target check-floorplan-uoc_delivery \
	  --failed $(CI_OPEN_CASES)/pin_sides.failed
	! python3 scripts/ci_open.py --pending $(CI_OPEN_CASES)/pending --target check-floorplan-uoc_delivery \
	  --failed $(CI_OPEN_CASES)/empty.failed
	! python3 scripts/ci_open.py --pending $(CI_OPEN_CASES)/pending --target check-floorplan-uoc_delivery \
	  --failed $(CI_OPEN_CASES)/missing.failed
	@echo "ci-open-check: PASS"
