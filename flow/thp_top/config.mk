# ============================================================================
# config.mk  Top level flow settings
# ============================================================================

export DESIGN_NAME = thp_top
include $(dir $(DESIGN_CONFIG))../common.mk

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions come in as blocks, with the LEF and timing views written
# from their routed layouts, and their GDS is merged into the top's.
PARTITION_VIEWS = $(PROJECT_DIR)/build/$(1)/abstract/$(1)
PARTITION_GDS   = $(PROJECT_DIR)/build/$(1)/results/6_final.gds

export ADDITIONAL_LEFS += $(call PARTITION_VIEWS,thp_precoder).lef \
                          $(call PARTITION_VIEWS,thp_equalizer).lef
export ADDITIONAL_GDS  += $(call PARTITION_GDS,thp_precoder) \
                          $(call PARTITION_GDS,thp_equalizer)
LEVEL_SLOW_LIBS    = $(call PARTITION_VIEWS,thp_precoder)_slow.lib \
                     $(call PARTITION_VIEWS,thp_equalizer)_slow.lib
LEVEL_FAST_LIBS    = $(call PARTITION_VIEWS,thp_precoder)_fast.lib \
                     $(call PARTITION_VIEWS,thp_equalizer)_fast.lib
LEVEL_TYPICAL_LIBS = $(call PARTITION_VIEWS,thp_precoder)_typical.lib \
                     $(call PARTITION_VIEWS,thp_equalizer)_typical.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Height: the south rows, two precoders with a channel between them, and the
# north rows. Width: the west strip, two precoders and two channels, the
# equalizer and the east rows. The south and north rows are 2.16 um, eight
# rows each, which keeps each partition more than 2 um from the core edge so
# that the pin rules leave the edge open, and leaves four rows beside each
# macro's halo for the repeaters of the clock, the scan wires and the write
# bus. The west strip holds the port registers, mappers and training
# generators, and at its north end the message handler, swap control,
# register file and ring node. It is as wide as in release 1.4, and the die
# grew by twice the precoder's growth (2 x 2.808 um) to 229.716 um, 1.97:1.
export DIE_AREA  = 0 0 229.716 116.64
export CORE_AREA = 1.08 1.08 228.636 115.56

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/macros.tcl
export PARTITION_CHANNEL   = 10.8
export SOUTH_ROWS          = 2.16
export NORTH_ROWS          = 2.16
export EAST_ROWS           = 8.64

export PDN_TCL    = $(FLOW_DIR)/pdn_top.tcl
export BUMP_ARRAY = $(FLOW_DIR)/$(DESIGN_NAME)/bumps.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# DAC lanes run north to south, in the order of the equalizer's outputs.
# The back channel, the ring and its clock enter on the north edge over the
# west strip, where the message handler and register file stand, and the
# clock, reset and scan ports on the south edge under it.
export PIN_EDGES = \
  left        {pcs_symbol[0:3] pcs_training[0]} \
  left        {pcs_symbol[4:7] pcs_training[1]} \
  left        {pcs_symbol[8:11] pcs_training[2]} \
  left        {pcs_symbol[12:15] pcs_training[3]} \
  right       {dac_sample[0:15]} \
  right       {dac_sample[16:31]} \
  right       {dac_sample[32:47]} \
  right       {dac_sample[48:63]} \
  top:west    {bc_* ring_* cfg_clk cfg_rst_n} \
  bottom:west {dsp_clk dsp_rst_n scan_*}

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.45
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The top's hooks before the tree and before global routing add its own
# settings to the shared ones: hold repaired once, after global routing, on
# estimates that foretell the final extraction, and only at ends under the
# margin of common.mk. Release 1.4's top took 125 buffers onto the DAC paths that
# the routed layout did not need (runs/release_1_7.rst, section 4).
export PRE_CTS_TCL          = $(FLOW_DIR)/$(DESIGN_NAME)/cts_prepare.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/repair_settings.tcl
export TOP_HOLD_REPAIR_TCL  = $(PROJECT_DIR)/tools/hold_repair_top.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

export SPARE_EXTRA          = {u_msg_handler.*} {*u_swap_control.*} {u_regfile.*} {u_ring_node.*} {u_dac_output.sample_q*}
export SPARE_LEGALIZE_FIRST = 1

# Setup repair after the tree still moves some registers of the channels by
# a few microns, so the grid keeps 4 um of the 20 um reach in hand here.
export SPARE_GRID_REACH = 16

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Only the top's own chains are stitched here. The others pass through the
# partitions and are wired in the RTL.
export SCAN_CHAIN_CLOCKS = dsp_clk dsp_clk cfg_clk
