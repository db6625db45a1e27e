# ==============================================================================
# config.mk : layout settings of the bank partition
# ==============================================================================

LEVEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = uoc_bank
export DESIGN_NICKNAME = uoc_bank
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE       ?= $(PROJECT_DIR)/constraints/uoc_bank.sdc

# The line macro follows the way setting of the package
WAYS_PER_BANK := $(shell sed -n 's/^ *localparam int WAYS_PER_BANK *= *\([0-9]\);.*/\1/p' $(PROJECT_DIR)/rtl/uoc_pkg.sv)
ifneq ($(WAYS_PER_BANK),3)
  $(error the bank floorplan is sized for three ways, the package sets $(WAYS_PER_BANK))
endif
LINE_MACRO            := fakeram_256x64

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(LINE_MACRO).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(LINE_MACRO).lib

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# RVT first, so that flops, clock buffers, taps and fill are RVT. The SLVT
# cells are barred up to the repair after routing (mk/flow.mk), which swaps
# them in on the input paths that miss at sign-off by the derate on the
# reference register's clock (runs/route_bank.rst, section 13).
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Strip of 480 um, as wide as the top's strips, with a core of 172 rows,
# which starts at 60% with the scan flops. The margin round the core holds
# the supply ring.
export DIE_AREA        = 0 0 480.000 49.140
export CORE_AREA       = 1.296 1.350 478.704 47.790

export SLICES_TCL          = $(PROJECT_DIR)/flow/common/slices.tcl
export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/dont_use.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl

# Rows stop 1 um from each macro
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Flops become scan flops after the floorplan, so that placement and its
# repair time them, and are stitched by location after global placement.
# The scan port nets are held unbuffered until then.
export POST_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/common/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/place_post.tcl
export SCAN_CHAINS           = 0:clk 1:clk 2:clk
export SCAN_RESETS           = clk:rst_n:0:1
export SCAN_DIR              = $(PROJECT_DIR)/build/uoc_bank/scan

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The logic is held between the macro groups (floorplan.tcl) at about 75%
export PLACE_DENSITY       = 0.82
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1

export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/dont_use.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree is built from BUFx12 cells in RVT, estimated on M5. Timing is
# repaired in the hook, after the constraints are read again against the
# built tree, since the port budgets count from its mean arrival.
#
# The leaves aim at 50 ps, 10 ps under the sign-off limit on clock pins at
# the typical corner. Aimed at 60 ps, four pins of the routed bank reached
# 60.5 ps there.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/common/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -buf_list {BUFx12f_ASAP7_75t_R BUFx12_ASAP7_75t_R} -sink_clustering_size 64 \
                                -max_skew 50 -max_slew 50
export LEVEL_SDC_FILE         = $(SDC_FILE)

# The line macros leave the tree builder's macro tree and are hung on the
# register tree beside them afterwards, each behind a buffer of its own from
# the last level of the tree, which clocks them alike and between the mem_
# inputs and the rd_data outputs (flow/common/cts_post.tcl).
export CTS_LEAF_MACROS        = fakeram*
export CTS_MACRO_CLOCK_STAGES = 1

# Flat timing reads hold inside a partition a few picoseconds worse than the
# partition alone, so repair keeps that much in hand.
export HOLD_SLACK_MARGIN      = 6

# The clock pin of the bank's tree view, which only the top's clock-tree
# stage reads, is set with the top's tree (mk/flow.mk, TREE_VIEW_uoc_bank).

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER            = M2
export MAX_ROUTING_LAYER            = M5
export MIN_CLK_ROUTING_LAYER        = M4
export ROUTING_LAYER_ADJUSTMENT     = 0.25

# Global route fails on overflow and leaves only 5_1_grt-failed.odb
export GENERATE_ARTIFACTS_ON_FAILURE = 0
export PRE_GLOBAL_ROUTE_TCL         = $(PROJECT_DIR)/flow/common/grt_pre.tcl

# Timing is repaired in the hook, after the constraints are read again on
# the global routes
export SKIP_INCREMENTAL_REPAIR      = 1
export POST_GLOBAL_ROUTE_TCL        = $(PROJECT_DIR)/flow/common/grt_post.tcl

export PRE_DETAIL_ROUTE_TCL         = $(PROJECT_DIR)/flow/common/route_pre.tcl
export POST_DETAIL_ROUTE_TCL        = $(PROJECT_DIR)/flow/common/route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
