# ============================================================================
# config.mk  Parity top level flow settings
# ============================================================================

export DESIGN_NAME = thp_top_par
include $(dir $(DESIGN_CONFIG))../common.mk

export RAM_NAME = fakeram7_256x34

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The parity precoder is built here, and the equalizer is the base's, taken
# with its routed layout and views as they are.
PARTITION_VIEWS = $(PROJECT_DIR)/build/$(1)/abstract/$(1)
PARTITION_GDS   = $(PROJECT_DIR)/build/$(1)/results/6_final.gds

export PARTITION_MASTERS = thp_precoder_par thp_equalizer

export ADDITIONAL_LEFS += $(call PARTITION_VIEWS,thp_precoder_par).lef \
                          $(call PARTITION_VIEWS,thp_equalizer).lef
export ADDITIONAL_GDS  += $(call PARTITION_GDS,thp_precoder_par) \
                          $(call PARTITION_GDS,thp_equalizer)
LEVEL_SLOW_LIBS    = $(call PARTITION_VIEWS,thp_precoder_par)_slow.lib \
                     $(call PARTITION_VIEWS,thp_equalizer)_slow.lib
LEVEL_FAST_LIBS    = $(call PARTITION_VIEWS,thp_precoder_par)_fast.lib \
                     $(call PARTITION_VIEWS,thp_equalizer)_fast.lib
LEVEL_TYPICAL_LIBS = $(call PARTITION_VIEWS,thp_precoder_par)_typical.lib \
                     $(call PARTITION_VIEWS,thp_equalizer)_typical.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The base's floorplan, wider by the growth of two precoders side by side.
# Each parity precoder is 79.38 um wide against 74.52 um, so the die grows
# from 224.1 to 233.82 um. The height stays 116.64 um (south rows 2.16, two
# precoders of 49.68 and a 10.8 um channel, north rows 2.16, and the 1.08 um
# inset on both sides), and the west strip stays 20.52 um. That gives
# 27,273 um2 at 2.00:1.
export DIE_AREA  = 0 0 233.82 116.64
export CORE_AREA = 1.08 1.08 232.74 115.56

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/thp_top/macros.tcl
export PARTITION_CHANNEL   = 10.8
export SOUTH_ROWS          = 2.16
export NORTH_ROWS          = 2.16
export EAST_ROWS           = 8.64

export PDN_TCL    = $(FLOW_DIR)/pdn_top.tcl
export BUMP_ARRAY = $(FLOW_DIR)/$(DESIGN_NAME)/bumps.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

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
# Spare cells
# ----------------------------------------------------------------------------

export SPARE_EXTRA          = {u_msg_handler.*} {*u_swap_control.*} {u_regfile.*} {u_ring_node.*} {u_dac_output.sample_q*}
export SPARE_LEGALIZE_FIRST = 1
export SPARE_GRID_REACH     = 16

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top's own chains are 0 to 3. The register file's parity bits overflow
# two dsp_clk chains, so a third one follows the cfg_clk chain.
export SCAN_CHAIN_CLOCKS = dsp_clk dsp_clk cfg_clk dsp_clk
