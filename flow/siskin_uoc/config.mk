# ==============================================================================
# config.mk : layout settings of the top level
# ==============================================================================

LEVEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = siskin_uoc
export DESIGN_NICKNAME = siskin_uoc
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE        = $(PROJECT_DIR)/constraints/siskin_uoc.sdc

# The partitions come in as the abstracts of their own layouts. Floorplan
# and placement take the views of the repaired placements, the clock tree
# and every later stage those of the routed partitions (PARTITION_VIEWS =
# final), whose clock latency the tree balances against.
PARTITION_VIEWS       ?= place
ABSTRACTS             := $(foreach level,uoc_bank uoc_delivery,$(PROJECT_DIR)/build/$(level)/abstract/$(PARTITION_VIEWS))
export ADDITIONAL_LEFS = $(PROJECT_DIR)/build/uoc_bank/abstract/place/uoc_bank.lef \
                         $(PROJECT_DIR)/build/uoc_delivery/abstract/place/uoc_delivery.lef

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# RVT first, so that flops, clock buffers, taps and fill are RVT. The SLVT
# cells are barred up to the repair after routing (mk/flow.mk), which swaps
# them in on the hit paths from the banks that still miss there.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LIBS = $(foreach dir,$(ABSTRACTS),$(wildcard $(dir)/*_slow.lib))
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(foreach dir,$(ABSTRACTS),$(wildcard $(dir)/*_slow.lib))
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(foreach dir,$(ABSTRACTS),$(wildcard $(dir)/*_fast.lib))

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# A 2:1 outline round four bank strips of 49.14 um, the delivery strip of
# 33.48 um, the south margin of 4.32 um, the channels between the strips
# (32.94 um) and a north strip of 12.15 um. Each side column is 39.74 um wide.
export DIE_AREA        = 0 0 559.440 279.720
export CORE_AREA       = 0.432 0.270 559.008 279.450

export SLICES_TCL          = $(PROJECT_DIR)/flow/common/slices.tcl
export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/dont_use.tcl
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/parasitics.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl

# Rows reach to within one row of each partition, so that the channels
# keep their cells
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.27

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Flops become scan flops after the floorplan, so that placement and its
# repair time them, and are stitched by location after global placement.
# The scan port nets are held unbuffered until then. rst_n clears the top's
# registers at the third clk edge, behind the synchronizer's asynchronous
# clear and two stages of the reset tree, and reg_rst_n clears the register
# port's at the first reg_clk edge.
export POST_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/common/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_post.tcl
export SCAN_CHAINS           = 14:clk 15:reg_clk
export SCAN_RESETS           = clk:rst_n:0:3 reg_clk:reg_rst_n:0:1
export SCAN_DIR              = $(PROJECT_DIR)/build/siskin_uoc/scan

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/dont_use.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree is built from BUFx12 cells in RVT, estimated on M5. Timing is
# repaired in the hook, after the constraints are read again against the
# built tree, since the port budgets count from its mean arrival.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/common/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -buf_list {BUFx12f_ASAP7_75t_R BUFx12_ASAP7_75t_R} -sink_clustering_size 64 \
                                -max_skew 50 -max_slew 60
export LEVEL_SDC_FILE         = $(SDC_FILE)

# The partitions' fast views come from their own estimates, so repair keeps
# a few picoseconds of hold in hand at their pins.
export HOLD_SLACK_MARGIN      = 6

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER            = M2
export MAX_ROUTING_LAYER            = M7
export MIN_CLK_ROUTING_LAYER        = M4
export ROUTING_LAYER_ADJUSTMENT     = 0.25
export M7_LAYER_ADJUSTMENT          = 0.10

# Global route fails on overflow and leaves only 5_1_grt-failed.odb
export GENERATE_ARTIFACTS_ON_FAILURE = 0
export PRE_GLOBAL_ROUTE_TCL         = $(LEVEL_DIR)/grt_pre.tcl

# Timing is repaired in the hook, after the constraints are read again on
# the global routes
export SKIP_INCREMENTAL_REPAIR      = 1
export POST_GLOBAL_ROUTE_TCL        = $(PROJECT_DIR)/flow/common/grt_post.tcl

export PRE_DETAIL_ROUTE_TCL         = $(PROJECT_DIR)/flow/common/route_pre.tcl
export POST_DETAIL_ROUTE_TCL        = $(PROJECT_DIR)/flow/common/route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ------------------------------------------------------------------------------
# Final report and GDS
# ------------------------------------------------------------------------------

# The partitions' cells in the merged GDS are their own routed layouts
export ADDITIONAL_GDS = $(foreach level,uoc_bank uoc_delivery,$(PROJECT_DIR)/build/$(level)/orfs/results/asap7/$(level)/base/6_final.gds)
