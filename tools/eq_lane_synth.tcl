# ============================================================================
# eq_lane_synth.tcl  Gate netlist of the equalizer lane for its proof
# ============================================================================

lassign $argv out_dir threads lib_dir
set root [file normalize [file join [file dirname [info script]] ..]]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Slow-corner libraries
# ----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}

# ----------------------------------------------------------------------------
# Lane RTL of this revision, with its coefficient bank
# ----------------------------------------------------------------------------

read_rtl -top thp_eq_lane [list \
  $root/rtl/thp_clock_gate.sv \
  $root/rtl/thp_eq_bank.sv \
  $root/rtl/thp_eq_lane.sv]

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

synthesize -period 833 -stages $out_dir/st
write_verilog -noattr $out_dir/net.v
