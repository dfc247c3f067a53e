# =============================================================================
# synth.tcl  gatesyn synthesis of one level
# =============================================================================

foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    dict set option $key $value
}
foreach key {top sdc out threads files} {
    if {![dict exists $option $key]} { error "synth.tcl: $key= is missing" }
}
set top       [dict get $option top]
set out       [dict get $option out]
set blackboxes {}
if {[dict exists $option blackboxes]} { set blackboxes [dict get $option blackboxes] }
set rams fakeram7_256x32
if {[dict exists $option rams]} { set rams [dict get $option rams] }

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Slow corner, LVT as the main library and SLVT for the late paths. The SRAM
# comes last because the first file sets the time unit (ps).
foreach vt {LVT SLVT} {
    read_liberty \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The clock gate wrapper places the RVT gate, so the RVT flops and gates are
# read too, and barred below from any other use.
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach ram $rams { read_liberty $lib_dir/$ram.lib }

read_lef \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    {*}[lmap ram $rams { string cat $platform/lef/$ram.lef }]
flow_source $platform/setRC.tcl

# -----------------------------------------------------------------------------
# Cell choice
# -----------------------------------------------------------------------------

# Scan flops come in at layout, so every flop here needs a scan twin:
# DFFHQx4, DFFLQx4 and the asynchronous DFFASRHQN have none. The fractional
# drive cells stay out as in the platform, to ease routing.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF*
    *x1p*_ASAP7* *xp*_ASAP7*
    *_ASAP7_75t_R
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# The loop's duplicated y[n-1] registers and the kept ECO operand bit are
# equal or constant from reset, and would otherwise be merged or removed.
# Sign-off pairs registers by name and polarity with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count [dict get $option threads]

if {[dict exists $option resets]} { set_reset_inputs [dict get $option resets] }

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach module $blackboxes { lappend rtl_options -blackbox $module }
read_rtl {*}$rtl_options {*}[dict get $option files]

read_sdc -read_dir /opt/signoff [dict get $option sdc]

# An always-enabled gate would be dissolved into a plain clock net.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "synth.tcl: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

file delete -force $out/stages
# High effort builds at medium effort too and keeps the better netlist. At
# the 1.2 GHz grade's period it gave the equalizer 19 um2 less cell area than
# medium effort at the same estimated slack.
synthesize -effort high -stages $out/stages

report_results          > $out/results.txt
report_estimate         > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
write_netlist $out/$top.v

# -----------------------------------------------------------------------------
# Cell counts
# -----------------------------------------------------------------------------

# Counted from the flat cell usage, macros and tie cells included. Flops are
# the edge-triggered cells, and SLVT cells end in _SL.
set total 0
set flops 0
set slvt  0
set usage [open $out/cell_usage.txt]
while {[gets $usage line] >= 0} {
    if {![regexp {^\s*([0-9]+)\s+[0-9.]+\s+(\S+_\S+)\s*$} $line -> count cell]} continue
    incr total $count
    if {[regexp {^(DFF|SDF)} $cell]} { incr flops $count }
    if {[regexp {_SL$} $cell]}       { incr slvt $count }
}
close $usage
if {$total == 0} { error "synth.tcl: no cells counted in $out/cell_usage.txt" }

set counts [open $out/cell_counts.txt w]
puts $counts [format "%-12s %s"     level      $top]
puts $counts [format "%-12s %d"     cells      $total]
puts $counts [format "%-12s %d"     flops      $flops]
puts $counts [format "%-12s %d"     slvt_cells $slvt]
puts $counts [format "%-12s %.1f%%" slvt_share [expr {100.0 * $slvt / $total}]]
close $counts
