# ============================================================================
# common.mk  Flow settings common to every level
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
LEVEL_BUILD := $(PROJECT_DIR)/build/$(DESIGN_NAME)

export PLATFORM         = asap7
export DESIGN_NICKNAME  = $(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/$(DESIGN_NAME).v
export SDC_FILE            = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).flow.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT is the main library and the first named, so flops, ties and clock
# buffers come from it. The RVT views are read only for the clock gate cell
# that the RTL instantiates, and the don't-use list keeps out the rest.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export RAM_NAME = fakeram7_256x32
RVT_LEF         = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
RVT_SLOW        = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
RVT_FAST        = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib

export ADDITIONAL_LEFS += $(RVT_LEF)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(RVT_SLOW) $(LEVEL_SLOW_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(RVT_FAST) $(LEVEL_FAST_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export PLACE_PINS_ARGS      = -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_MAX_LENGTH = 400
export SCAN_NO_END     = *sync_meta_q*
