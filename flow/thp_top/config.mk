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

# Two precoders of 74.52 um, the equalizer, two channels and the top's own
# strips, as the macro script places them.
export DIE_AREA  = 0 0 262.44 128.52
export CORE_AREA = 1.08 1.08 261.36 127.44

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/macros.tcl
export PARTITION_CHANNEL   = 10.8
export SOUTH_ROWS          = 5.4
export EAST_ROWS           = 8.64

export PDN_TCL    = $(FLOW_DIR)/pdn_top.tcl
export BUMP_ARRAY = $(FLOW_DIR)/$(DESIGN_NAME)/bumps.tcl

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
