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
# of older netlists, and the don't-use list keeps out the rest. The typical
# corner is read only for the timing views of a partition.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export RAM_NAME = fakeram7_256x32
RVT_LEF         = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
RVT_GDS         = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
RVT_SLOW        = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
RVT_FAST        = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
RVT_TYPICAL     = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

export ADDITIONAL_LEFS   += $(RVT_LEF)
export ADDITIONAL_GDS    += $(RVT_GDS)
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(RVT_SLOW) $(LEVEL_SLOW_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(RVT_FAST) $(LEVEL_FAST_LIBS)
export TYPICAL_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(RVT_TYPICAL) $(LEVEL_TYPICAL_LIBS)

# Every stage estimates clock wires on M5, where the tree is routed.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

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

export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/repair_settings.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)/repair_settings.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4

# Repairs swap no cell to another Vt. Hold is repaired to 10 ps, since hold
# inside a block read 4 to 6 ps worse in flat timing than alone.
export SKIP_VT_SWAP       = 1
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters stand on a grid that brings every register within 18 um of a
# cluster's centre, which leaves 2 um of the 20 um reach for the spread of
# a cluster's cells and their legalization. Each level adds clusters beside
# the registers named in SPARE_EXTRA, one for each group.
export SPARE_GRID_REACH = 18

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_MAX_LENGTH = 400
export SCAN_NO_END     = *sync_meta_q*

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers only, with the slew at the register pins kept to 70 ps at the
# slow corner so that it stays under 60 ps at the typical one. The skew
# bound takes in the gated branches, which the tree builder balances against
# the rest. The tree is built with the SRAM clock pins set aside, and the
# hook after it joins them to the register tree, reads the constraints again
# for the port budgets and repairs setup and hold at both corners.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -root_buf BUFx12f_ASAP7_75t_L -no_inverters -max_slew 70 -max_skew 20

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/repair_settings.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/route_slack.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 40

# ----------------------------------------------------------------------------
# Fill and GDS
# ----------------------------------------------------------------------------

# Rows are filled with LVT fill and decap cells alone.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
