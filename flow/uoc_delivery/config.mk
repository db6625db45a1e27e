# ==============================================================================
# config.mk : layout settings of the delivery partition
# ==============================================================================

LEVEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = uoc_delivery
export DESIGN_NICKNAME = uoc_delivery
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE        = $(PROJECT_DIR)/constraints/uoc_delivery.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# RVT first, so that flops, clock buffers, taps and fill are RVT
export ASAP7_USE_VT    = RVT LVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Strip of 480 um, as wide as the top's strips; height from 60% utilization
export DIE_AREA        = 0 0 480.000 17.280
export CORE_AREA       = 0.432 0.270 479.568 17.010

export FOOTPRINT_TCL   = $(LEVEL_DIR)/pins.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dont_use.tcl
export PDN_TCL         = $(LEVEL_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.65
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/dont_use.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
