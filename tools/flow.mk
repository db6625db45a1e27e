# ==============================================================================
# flow.mk : synthesis and layout tools and their command lines
# ==============================================================================

SYNTH_EXE    ?= gatesyn
PNR_EXE      ?= $(shell command -v laypnr)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(call synth_cmd,TOP,RTL_DIR,OUT_DIR,SDC,THREADS,UNIT_MODULES)
synth_cmd = NUM_CORES=$(5) $(SYNTH_EXE) tools/synth.tcl $(1) $(abspath $(2)) $(abspath $(3)) $(abspath $(4)) '$(strip $(6))'

SYNTH_INPUTS := tools/synth.tcl tools/flow.mk

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# The stock flow runs every stage in the router and takes the netlist as given.
# A level with settings of the router's own gets them from a script that the
# floorplan stage sources; they are kept in the database from then on.
# $(call pnr_vars,NETLIST,LEVEL)
pnr_vars = OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(abspath $(1)) \
           $(if $(wildcard tools/pnr_$(2).tcl),PNR_LEVEL_TCL=$(abspath tools/pnr_$(2).tcl))

# A script in the router alone, without its start-up file
# $(call pnr_batch,SCRIPT,THREADS)
pnr_batch = $(PNR_EXE) -no_init -no_splash -threads $(2) -exit $(1)

# ------------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------------

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) --version
	@poppy --version
	@eqcheck --version
