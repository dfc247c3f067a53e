# ============================================================================
# config.mk  Equalizer partition flow settings
# ============================================================================

export DESIGN_NAME = thp_equalizer
include $(dir $(DESIGN_CONFIG))../common.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_AREA  = 0 0 22.14 110.16
export CORE_AREA = 1.08 1.08 21.06 109.08

export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Lanes 0 to 3 run north to south on both side edges.
export PIN_EDGES = \
  left   {in_sample[0:7] in_swap[0]} \
  left   {in_sample[8:15] in_swap[1]} \
  left   {in_sample[16:23] in_swap[2]} \
  left   {in_sample[24:31] in_swap[3]} \
  right  {out_sample[0:15]} \
  right  {out_sample[16:31]} \
  right  {out_sample[32:47]} \
  right  {out_sample[48:63]} \
  top    {wr_*} \
  bottom {dsp_clk dsp_rst_n scan_*}

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.66
export MAX_ROUTING_LAYER = M5

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

export SPARE_EXTRA = {u_lane0.scaled_sum_q* u_lane0.out_sample_q*} {u_lane1.scaled_sum_q* u_lane1.out_sample_q*} \
                     {u_lane2.scaled_sum_q* u_lane2.out_sample_q*} {u_lane3.scaled_sum_q* u_lane3.out_sample_q*}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAIN_CLOCKS = dsp_clk dsp_clk dsp_clk dsp_clk

# ----------------------------------------------------------------------------
# Clock tree and power
# ----------------------------------------------------------------------------

# A BUFx4 at the root of each tree, and of each gated branch, in place of
# the BUFx12f of the other levels: its 64 gated branches then take no large
# buffer each.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -root_buf BUFx4_ASAP7_75t_L -no_inverters -max_slew 70 -max_skew 20

# Once setup and hold are repaired behind the tree, cells are downsized for
# power wherever the slow corner keeps this setup slack, in ps.
export POWER_SETUP_MARGIN = 5
