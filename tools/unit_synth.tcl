# =============================================================================
# unit_synth.tcl  gatesyn netlist of one module for its proof
# =============================================================================

foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "unit_synth.tcl: expected key=value, got '$word'"
    }
    dict set option $key $value
}
foreach key {top out threads libs files} {
    if {![dict exists $option $key]} { error "unit_synth.tcl: $key= is missing" }
}
set top [dict get $option top]
set out [dict get $option out]

set_thread_count [dict get $option threads]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The SEQ libraries hold the clock gate that the wrapper places, so no ICG
# cell is barred. The SRAM's Liberty stays out: the proof's own macro model
# takes its name.
foreach lib [dict get $option libs] { read_liberty $lib }
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set rtl_options [list -top $top]
if {[dict exists $option blackboxes]} {
    foreach module [dict get $option blackboxes] { lappend rtl_options -blackbox $module }
}
read_rtl {*}$rtl_options {*}[dict get $option files]

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "unit_synth.tcl: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Built against a clock: the loop's area build took minutes to prove
file delete -force $out/stages
synthesize -period 1000 -stages $out/stages
write_verilog -noattr $out/net.v
