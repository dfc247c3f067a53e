# ============================================================================
# config.mk  Parity precoder flow settings
# ============================================================================

export DESIGN_NAME = thp_precoder_par
include $(dir $(DESIGN_CONFIG))../common.mk

export RAM_NAME = fakeram7_256x34

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The base's floorplan at the base's height, wider by what the parity check
# and the 0.57 um wider SRAMs take. The core is 1,430 sites by 176 rows
# (77.22 x 47.52 um). Routed with 26 taps, scan, spares and repairs, the
# cells and taps take 1,140.7 um2 and the two SRAMs 750.1 um2, which is
# 51.5% of it. A core ten sites narrower would be at 51.9%, leaving no room
# under the 52% target for a later repair.
export DIE_AREA  = 0 0 79.38 49.68
export CORE_AREA = 1.08 1.08 78.30 48.60

export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/$(RAM_NAME).lef
LEVEL_SLOW_LIBS         = $(LIB_DIR)/$(RAM_NAME).lib
LEVEL_FAST_LIBS         = $(LIB_DIR)/$(RAM_NAME).lib
LEVEL_TYPICAL_LIBS      = $(LIB_DIR)/$(RAM_NAME).lib

export PDN_TCL             = $(FLOW_DIR)/pdn_partition.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/thp_precoder/macros.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export PIN_EDGES = \
  left   {in_level* in_training in_swap} \
  right  {out_sample* out_swap} \
  top    {wr_* par_*} \
  bottom {dsp_clk dsp_rst_n scan_*}

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.62
export MAX_ROUTING_LAYER = M5

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

export SPARE_EXTRA = {u_loop.y_loop_q*} {u_taps.round_bias_q*}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAIN_CLOCKS = dsp_clk dsp_clk dsp_clk

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Once setup and hold are repaired behind the tree, cells are downsized for
# power wherever the slow corner keeps this setup slack, in ps.
export POWER_SETUP_MARGIN = 5
