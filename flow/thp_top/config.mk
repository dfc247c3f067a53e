# ============================================================================
# config.mk  Top level flow settings
# ============================================================================

export DESIGN_NAME = thp_top
include $(dir $(DESIGN_CONFIG))../common.mk

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions come in as blocks from their placed layouts.
PARTITION_VIEWS = $(PROJECT_DIR)/build/$(1)/abstract/$(1)

export ADDITIONAL_LEFS += $(call PARTITION_VIEWS,thp_precoder).lef \
                          $(call PARTITION_VIEWS,thp_equalizer).lef
LEVEL_SLOW_LIBS = $(call PARTITION_VIEWS,thp_precoder)_slow.lib \
                  $(call PARTITION_VIEWS,thp_equalizer)_slow.lib
LEVEL_FAST_LIBS = $(call PARTITION_VIEWS,thp_precoder)_fast.lib \
                  $(call PARTITION_VIEWS,thp_equalizer)_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_AREA  = 0 0 243.00 128.52
export CORE_AREA = 1.08 1.08 241.92 127.44

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/macros.tcl
export PARTITION_CHANNEL   = 10.8
export SOUTH_ROWS          = 5.4
export EAST_ROWS           = 8.64

export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# DAC lanes run north to south, in the order of the equalizer's outputs.
export PIN_EDGES = \
  left   {pcs_symbol[0:3] pcs_training[0]} \
  left   {pcs_symbol[4:7] pcs_training[1]} \
  left   {pcs_symbol[8:11] pcs_training[2]} \
  left   {pcs_symbol[12:15] pcs_training[3]} \
  right  {dac_sample[0:15]} \
  right  {dac_sample[16:31]} \
  right  {dac_sample[32:47]} \
  right  {dac_sample[48:63]} \
  top    {bc_* ring_* cfg_clk cfg_rst_n} \
  bottom {dsp_clk dsp_rst_n scan_*}

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.45
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Only the top's own chains are stitched here. The others pass through the
# partitions and are wired in the RTL.
export SCAN_CHAIN_CLOCKS = dsp_clk dsp_clk cfg_clk
