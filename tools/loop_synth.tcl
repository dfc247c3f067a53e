# ============================================================================
# loop_synth.tcl  Gate netlist of the loop for its equivalence proof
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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# ----------------------------------------------------------------------------
# Loop RTL with its multiples
# ----------------------------------------------------------------------------

read_rtl -top thp_loop_candidate [list \
  $root/rtl/thp_loop.sv \
  $root/rtl/thp_pre_multiples.sv \
  $root/proofs/thp_loop_candidate.sv]

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A timed build proves in seconds, where one built for area took minutes
synthesize -period 1000 -stages $out_dir/st
write_verilog -noattr $out_dir/net.v
