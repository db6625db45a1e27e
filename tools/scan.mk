# ==============================================================================
# scan.mk : simulator command of the scan shift check
# ==============================================================================

SCAN_SIM_EXE ?= poppy

# Four states, so that an open scan input reaches scan_out as X
# $(call scan_sim,FILE_LIST,THREADS)
scan_sim = $(SCAN_SIM_EXE) sim -f $(1) --top scan_shift_tb --seed 1 --threads $(2) --build-threads $(2)
