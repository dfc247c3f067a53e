# =============================================================================
# thp_top_par.shift.sdc  Parity top level, scan shift mode
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set dsp_period 5000
set cfg_period 5000

create_clock -name dsp_clk -period $dsp_period [get_ports dsp_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# scan_en is left free. This mode times it as an input with the port budgets
# below, against each clock: its paths to every scan flop's scan enable and
# every clock gate's test enable, for setup and hold, in the partitions too.
# With it free, the flops' data inputs are timed at these periods as well, as
# in a capture cycle at the shift clocks.

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set dsp_edge [at_mean_arrival dsp_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# In shift every port takes 20% of its clock's period outside the block. The
# ring and scan chain 2 are on cfg_clk, every other port on dsp_clk.
set dsp_outside [expr {0.2 * $dsp_period}]
set cfg_outside [expr {0.2 * $cfg_period}]
set cfg_chain   2

set cfg_inputs  [get_ports [list ring_in_valid {ring_in_data[*]} "scan_in\[$cfg_chain\]"]]
set cfg_outputs [get_ports [list ring_out_valid {ring_out_data[*]} "scan_out\[$cfg_chain\]"]]
set dsp_inputs  [delete_from_list [all_inputs -no_clocks] [concat $cfg_inputs [get_ports {dsp_rst_n cfg_rst_n}]]]
set dsp_outputs [delete_from_list [all_outputs] $cfg_outputs]

set_input_delay  {*}$dsp_edge -max $dsp_outside $dsp_inputs
set_input_delay  {*}$dsp_edge -min 0            $dsp_inputs
set_output_delay {*}$dsp_edge -max $dsp_outside $dsp_outputs
set_output_delay {*}$dsp_edge -min 0            $dsp_outputs
set_input_delay  {*}$cfg_edge -max $cfg_outside $cfg_inputs
set_input_delay  {*}$cfg_edge -min 0            $cfg_inputs
set_output_delay {*}$cfg_edge -max $cfg_outside $cfg_outputs
set_output_delay {*}$cfg_edge -min 0            $cfg_outputs

# scan_en is driven with the dsp_clk chains above and reaches the cfg_clk
# flops as well. Each flop's scan enable is timed for setup and hold against
# the budget of its own clock; the other clock's budget reaches it only under
# the crossing bound below.
set scan_enable [get_ports scan_en]
set_input_delay  {*}$cfg_edge -max $cfg_outside -add_delay $scan_enable
set_input_delay  {*}$cfg_edge -min 0            -add_delay $scan_enable

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Each reset pin feeds only the two-flop synchronizer of its own domain, which
# samples it at any time. A bound of one dsp_clk period keeps the release
# close to its synchronizer, and no hold check applies to such an input.
set reset_inputs [get_ports {dsp_rst_n cfg_rst_n}]
set_max_delay $dsp_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# -----------------------------------------------------------------------------
# Crossings between dsp_clk and cfg_clk
# -----------------------------------------------------------------------------

# The ring node and the register file meet only through the request and
# acknowledge handshake. Each control bit passes a two-flop synchronizer and
# the held words are sampled only once it has settled, so a crossing needs a
# bound on its skew of one dsp_clk period and no hold check.
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks dsp_clk]

# The acknowledge, the read data and the synchronized dsp reset state cross
# back to the ring node under the same handshake, with the same bound.
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks cfg_clk]
