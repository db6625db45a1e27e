# ==============================================================================
# bench.mk : top-level testbench runs
# ==============================================================================

BENCH_DIR        := $(BUILD)/$(REVISION_DIR)bench
BENCH_TOP        := siskin_uoc_tb
BENCH_PERIOD_NS  := 0.833
BENCH_JOBS       ?= 4
BENCH_BUILD_JOBS ?= 2

# The same runs as the sign-off configuration of the top, with the same
# plusargs: the top's regs run also takes every counter through its carry.
BENCH_RUNS := workload crossing fills races frames credits reset_core reset_reg reset_both regs random sweep
BENCH_RUN_ARGS_regs := +counters

# The package comes first, since every unit imports it
BENCH_RTL_DIR   = $(or $(RTL_DIR),rtl)
BENCH_RTL       = $(patsubst rtl/%,$(BENCH_RTL_DIR)/%,rtl/uoc_pkg.sv \
                  $(filter-out rtl/uoc_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                  $(sort $(wildcard rtl/macro_models/*.sv))) \
                  sim/ICGx4_ASAP7_75t_R.sv

# The model and the bench take their revision from a plusarg
BENCH_REVISION_ARGS = $(if $(filter B0,$(REVISION)),+revision=B0)
BENCH_FILES = $(BENCH_RTL) model/uoc_model.sv tb/uoc_bench_pkg.sv tb/siskin_uoc_tb.sv

# A run passes when it exits cleanly, prints no BENCH FAIL and its last line
# of its own is BENCH PASS. Lines starting with '- ' are the simulator's.
# $(call bench_verdict,LOG)
bench_verdict = ! grep -q 'BENCH FAIL' $(1) && [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ]

include tools/sim.mk

# ------------------------------------------------------------------------------
# Two-state runs
# ------------------------------------------------------------------------------

BENCH_EXE := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

$(BENCH_EXE): $(BENCH_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(@D) -j $(BENCH_BUILD_JOBS) $(BENCH_FILES) \
	  > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

.PHONY: test bench-runs
test: $(BENCH_EXE)
	@rm -f $(BENCH_DIR)/verilator/*.log
	$(MAKE) --no-print-directory -k -j $(BENCH_JOBS) bench-runs

bench-runs: $(addprefix bench-run-,$(BENCH_RUNS))

bench-run-%: $(BENCH_EXE)
	@$(BENCH_EXE) +test=$* $(BENCH_RUN_ARGS_$*) $(BENCH_REVISION_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/verilator/$*.log 2>&1 && status=0 || status=$$?; \
	  grep -E '^(FIGURE|MEASURE|note|summary)' $(BENCH_DIR)/verilator/$*.log | sed 's/^/$*: /' || true; \
	  if [ $$status -eq 0 ] && $(call bench_verdict,$(BENCH_DIR)/verilator/$*.log); then \
	    echo "$*: BENCH PASS"; \
	  else \
	    grep -A 12 'BENCH FAIL' $(BENCH_DIR)/verilator/$*.log | head -n 20 | sed 's/^/$*: /' || true; \
	    echo "$*: FAILED, see $(BENCH_DIR)/verilator/$*.log"; exit 1; \
	  fi

# ------------------------------------------------------------------------------
# Placement study of the dual-thread hit workload
# ------------------------------------------------------------------------------

# The workload run with both codes' first sets and thread 1's lead drawn from
# each seed (specification, section 3.4). It judges nothing against the
# figure of 10; it fails only if a run fails or prints no placement or figure.
PLACEMENT_RUNS    ?= 200
PLACEMENT_WINDOWS ?= 4 16

.PHONY: workload-placements
workload-placements: $(BENCH_EXE)
	python3 scripts/workload_placements.py --bench $(BENCH_EXE) --windows $(PLACEMENT_WINDOWS) \
	  --runs $(PLACEMENT_RUNS) --jobs $(BENCH_JOBS) --csv $(BENCH_DIR)/workload_placements.csv \
	  -- $(BENCH_REVISION_ARGS) +period_ns=$(BENCH_PERIOD_NS)
