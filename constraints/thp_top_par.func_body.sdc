# =============================================================================
# thp_top_par.func_body.sdc  Parity top level, functional mode body
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# dsp_period is set by thp_top_par.func.sdc, which sources this one.
set cfg_period 10000

create_clock -name dsp_clk -period $dsp_period [get_ports dsp_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional capture holds every scan flop on its data input.
set_case_analysis 0 [get_ports scan_en]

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
# dsp_clk: PCS symbols, west edge
# -----------------------------------------------------------------------------

set pcs_inputs [get_ports {pcs_symbol[*] pcs_training[*]}]
set_input_delay {*}$dsp_edge -max 400 $pcs_inputs
set_input_delay {*}$dsp_edge -min 0   $pcs_inputs

# -----------------------------------------------------------------------------
# dsp_clk: DAC samples, east edge
# -----------------------------------------------------------------------------

set dac_outputs [get_ports {dac_sample[*]}]
set_output_delay {*}$dsp_edge -max 550 $dac_outputs
set_output_delay {*}$dsp_edge -min 0   $dac_outputs

# -----------------------------------------------------------------------------
# dsp_clk: back channel, north edge
# -----------------------------------------------------------------------------

set bc_inputs  [get_ports {bc_valid bc_data[*]}]
set bc_outputs [get_ports bc_ready]
set_input_delay  {*}$dsp_edge -max 500 $bc_inputs
set_input_delay  {*}$dsp_edge -min 0   $bc_inputs
set_output_delay {*}$dsp_edge -max 500 $bc_outputs
set_output_delay {*}$dsp_edge -min 0   $bc_outputs

# -----------------------------------------------------------------------------
# cfg_clk: register ring, north edge
# -----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$cfg_edge -max 4000 $ring_inputs
set_input_delay  {*}$cfg_edge -min 0    $ring_inputs
set_output_delay {*}$cfg_edge -max 4000 $ring_outputs
set_output_delay {*}$cfg_edge -min 0    $ring_outputs

# -----------------------------------------------------------------------------
# Scan ports, south edge
# -----------------------------------------------------------------------------

# Chain 2 is on cfg_clk and every other chain on dsp_clk. Each scan port
# takes 20% of its clock's period outside the block.
set cfg_chain 2
set dsp_scan  [expr {0.2 * $dsp_period}]
set cfg_scan  [expr {0.2 * $cfg_period}]

set cfg_scan_in  [get_ports "scan_in\[$cfg_chain\]"]
set cfg_scan_out [get_ports "scan_out\[$cfg_chain\]"]
set dsp_scan_in  [delete_from_list [get_ports {scan_in[*]}]  $cfg_scan_in]
set dsp_scan_out [delete_from_list [get_ports {scan_out[*]}] $cfg_scan_out]

set_input_delay  {*}$dsp_edge -max $dsp_scan $dsp_scan_in
set_input_delay  {*}$dsp_edge -min 0         $dsp_scan_in
set_output_delay {*}$dsp_edge -max $dsp_scan $dsp_scan_out
set_output_delay {*}$dsp_edge -min 0         $dsp_scan_out
set_input_delay  {*}$cfg_edge -max $cfg_scan $cfg_scan_in
set_input_delay  {*}$cfg_edge -min 0         $cfg_scan_in
set_output_delay {*}$cfg_edge -max $cfg_scan $cfg_scan_out
set_output_delay {*}$cfg_edge -min 0         $cfg_scan_out

# scan_en is driven with the dsp_clk chains. The case analysis above holds it
# at 0 in this mode, so this budget times nothing here. The layout flow frees
# it with no delay outside the block, and the shift mode times it against
# both clocks.
set scan_enable [get_ports scan_en]
set_input_delay {*}$dsp_edge -max $dsp_scan $scan_enable
set_input_delay {*}$dsp_edge -min 0         $scan_enable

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
