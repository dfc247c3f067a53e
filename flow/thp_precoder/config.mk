# ============================================================================
# config.mk  Precoder partition flow settings
# ============================================================================

export DESIGN_NAME = thp_precoder
include $(dir $(DESIGN_CONFIG))../common.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The height is set by the SRAMs, so the core grows in width alone. The
# core is 1,392 sites by 176 rows (75.168 x 47.52 um). Release 1.4's layout
# took 1,839.0 um2 for cells, taps and the two SRAMs after routing, 53.48% of
# the 1,340-site core of the outline fixed at RTL freeze; on this core that
# is 51.48%, which leaves about 18 um2 under 52% for a later repair.
export DIE_AREA  = 0 0 77.328 49.68
export CORE_AREA = 1.08 1.08 76.248 48.60

export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/$(RAM_NAME).lef
LEVEL_SLOW_LIBS         = $(LIB_DIR)/$(RAM_NAME).lib
LEVEL_FAST_LIBS         = $(LIB_DIR)/$(RAM_NAME).lib
LEVEL_TYPICAL_LIBS      = $(LIB_DIR)/$(RAM_NAME).lib

export PDN_TCL             = $(FLOW_DIR)/pdn_partition.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/macros.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export PIN_EDGES = \
  left   {in_level* in_training in_swap} \
  right  {out_sample* out_swap} \
  top    {wr_*} \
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
