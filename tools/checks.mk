# ==============================================================================
# checks.mk : simulator and timer commands of the project's own checks
# ==============================================================================

CHECKS_SIM_EXE   ?= poppy
CHECKS_TIMER_EXE ?= $(shell command -v laypnr)

# Four states, with every register and memory unknown at the start
# $(call xcheck_sim,FILE_LIST,THREADS)
xcheck_sim = $(CHECKS_SIM_EXE) sim -f $(1) --top xcheck_tb --seed 1 --timescale 1ns/1ps \
             --threads $(2) --build-threads $(2)

# A timing script in the router's timer, which also reads a flat netlist
# $(call checks_timer,SCRIPT,THREADS)
checks_timer = $(CHECKS_TIMER_EXE) -no_init -no_splash -threads $(2) -exit $(1)
