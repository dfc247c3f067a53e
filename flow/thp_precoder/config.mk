# ============================================================================
# config.mk  Precoder partition flow settings
# ============================================================================

export DESIGN_NAME = thp_precoder
include $(dir $(DESIGN_CONFIG))../common.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_AREA  = 0 0 64.80 49.68
export CORE_AREA = 1.08 1.08 63.72 48.60

export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/$(RAM_NAME).lef
LEVEL_SLOW_LIBS         = $(LIB_DIR)/$(RAM_NAME).lib
LEVEL_FAST_LIBS         = $(LIB_DIR)/$(RAM_NAME).lib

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
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAIN_CLOCKS = dsp_clk dsp_clk dsp_clk
