# =============================================================================
# thp_precoder.shift.sdc  Precoder partition, scan shift mode
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

set period 5000

create_clock -name dsp_clk -period $period [get_ports dsp_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# scan_en is left free. This mode times it as an input with the port budget
# below: its paths to every scan flop's scan enable and every clock gate's
# test enable, for setup and hold. With it free, the flops' data inputs are
# timed at this period as well, as in a capture cycle at the shift clock.

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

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
# 65% of the period outside the partition, 3250 ps in this mode.
set outside [expr {0.65 * $period}]

set dsp_edge [at_mean_arrival dsp_clk]

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$dsp_edge -max $outside $inputs
set_input_delay  {*}$dsp_edge -min 0        $inputs
set_output_delay {*}$dsp_edge -max $outside [all_outputs]
set_output_delay {*}$dsp_edge -min 0        [all_outputs]
