# ==============================================================================
# ci.mk : checks run on every landing
# ==============================================================================

SIGNOFF_CI_CHECKS ?= lock,design,bench

# ------------------------------------------------------------------------------
# Function checks of every level
# ------------------------------------------------------------------------------

.PHONY: signoff-function
signoff-function: $(foreach l,$(LEVELS),signoff-function-$(l))

signoff-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff-ci/$*

# ------------------------------------------------------------------------------
# Early sign-off of each placed level
# ------------------------------------------------------------------------------

.PHONY: signoff-early
signoff-early: $(foreach l,$(LEVELS),signoff-early-$(l))

signoff-early-%: build/%/placed.def
	signoff run signoff/$*.toml --early build/$*/placed.def --out build/signoff-ci/$*.early

# ------------------------------------------------------------------------------
# Everything, keeping going past a failure so that one run shows them all
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	@status=0; \
	$(MAKE) --no-print-directory --keep-going signoff-function || status=1; \
	$(MAKE) --no-print-directory --keep-going flow-ci FLOW_THREADS=$(THREADS) || status=1; \
	$(MAKE) --no-print-directory --keep-going signoff-early || status=1; \
	exit $$status
