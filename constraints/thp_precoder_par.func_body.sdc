# =============================================================================
# thp_precoder_par.func_body.sdc  Parity precoder, functional mode body
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# period is set by thp_precoder_par.func.sdc, which sources this one.

create_clock -name dsp_clk -period $period [get_ports dsp_clk]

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

# The SRAM has a typical view only, so its own delays take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# The budgets come from the top. A path between two partitions gives 35% of
# the period to the sender (clock to output and the port buffer), 30% to the
# top (wire, repeaters and the clock offset between the partitions) and 35%
# to the receiver (input buffer, logic and setup). Each port therefore sees
# 65% of the period outside the partition, 650 ps in this mode.
set outside [expr {0.65 * $period}]

set dsp_edge [at_mean_arrival dsp_clk]

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$dsp_edge -max $outside $inputs
set_input_delay  {*}$dsp_edge -min 0        $inputs
set_output_delay {*}$dsp_edge -max $outside [all_outputs]
set_output_delay {*}$dsp_edge -min 0        [all_outputs]
