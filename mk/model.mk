# ==============================================================================
# model.mk : protocol models checked with rumur
# ==============================================================================

MODEL_DIR     := $(BUILD)/model
MODELS        := uoc_messages uoc_pipeline
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

# Deadlock detection is rumur's default (stuttering) and is named so that a
# change of default cannot switch it off.
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuttering --pack-state off
MODEL_CFLAGS      := -std=c11 -O2 -mcx16

# A run passes when the verifier exits cleanly within the timeout and reports
# no error. $(call model_verdict,LOG,STATUS)
model_verdict = [ $(2) -eq 0 ] && grep -q 'No error found' $(1) && ! grep -qiE 'error\(s\) found|deadlock' $(1)

# ------------------------------------------------------------------------------
# Verifiers
# ------------------------------------------------------------------------------

$(MODEL_DIR)/%.c: murphi/%.m
	@mkdir -p $(@D)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

.SECONDARY: $(addprefix $(MODEL_DIR)/,$(MODELS) $(addsuffix .c,$(MODELS)))

.PHONY: model
model: $(addprefix model-run-,$(MODELS))

model-run-%: $(MODEL_DIR)/%
	@start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) nice $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 && status=0 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/$*: /' || true; \
	  if $(call model_verdict,$(MODEL_DIR)/$*.log,$$status); then \
	    echo "$*: MODEL PASS in $$seconds s"; \
	  else \
	    grep -E 'failed|deadlock|Assertion' $(MODEL_DIR)/$*.log | head -n 3 | sed 's/^[[:space:]]*/$*: /' || true; \
	    echo "$*: FAILED (exit $$status after $$seconds s), see $(MODEL_DIR)/$*.log"; exit 1; \
	  fi

# ------------------------------------------------------------------------------
# Self-test with one seeded protocol bug per model
# ------------------------------------------------------------------------------

# Each seed is applied to a copy and must change it. The messages model lets
# the top grant a write while the drop of an invalidation is still on its way
# to the builder. The pipeline model blocks writes at edges c+2 and c+3 after
# an invalidation at c, and not at c+4.
SEED_uoc_messages := s/wr_req \& !drop \& !wr_grant \& bank_count < BANK_DEPTH/wr_req \& !wr_grant \& bank_count < BANK_DEPTH/
SEED_uoc_pipeline := s/write_block := old.inval_top | old.inval_bank | old.inval_fill;/write_block := old.inval_top | old.inval_bank;/

.PHONY: model-selftest
model-selftest: $(addprefix model-seed-,$(MODELS))

model-seed-%: murphi/%.m
	@mkdir -p $(MODEL_DIR)/seed
	sed '$(SEED_$*)' $< > $(MODEL_DIR)/seed/$*.m
	@! cmp -s $< $(MODEL_DIR)/seed/$*.m || { echo "$*: seed did not apply"; exit 1; }
	rumur $(MODEL_RUMUR_FLAGS) --output $(MODEL_DIR)/seed/$*.c $(MODEL_DIR)/seed/$*.m
	gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/seed/$* $(MODEL_DIR)/seed/$*.c -lpthread
	@timeout $(MODEL_TIMEOUT) nice $(MODEL_DIR)/seed/$* > $(MODEL_DIR)/seed/$*.log 2>&1 && status=0 || status=$$?; \
	  if [ $$status -ne 124 ] && grep -q 'error(s) found' $(MODEL_DIR)/seed/$*.log; then \
	    grep -E 'failed|deadlock|Assertion' $(MODEL_DIR)/seed/$*.log | head -n 1 | sed 's/^[[:space:]]*/$*: seeded bug found: /'; \
	  else \
	    echo "$*: seeded bug NOT found (exit $$status), see $(MODEL_DIR)/seed/$*.log"; exit 1; \
	  fi
