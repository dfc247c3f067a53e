# =============================================================================
# check_vt_mix.tcl  SLVT share of the cells in a netlist
# =============================================================================

if {[llength $argv] != 2} {
    puts "usage: tclsh scripts/check_vt_mix.tcl NETLIST MAX_PERCENT"
    exit 2
}
lassign $argv netlist limit

# Taps, fill and decaps hold no logic and are left out of the count.
set physical {^(TAPCELL|FILLER|DECAP)}

set counts [dict create L 0 SL 0 R 0]
if {[catch {open $netlist} source]} {
    puts "FAIL  vt_mix  $source"
    exit 1
}
while {[gets $source line] >= 0} {
    if {![regexp {^\s*(\w+)_ASAP7_75t_(L|SL|R)\s+\S+\s*\(} $line -> cell flavour]} continue
    if {[regexp $physical $cell]} continue
    dict incr counts $flavour
}
close $source

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "FAIL  $netlist holds no standard cells"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set line [format "%d cells, %d LVT, %d SLVT, %d RVT, SLVT %.1f%% of %s%% allowed" \
    $total [dict get $counts L] [dict get $counts SL] [dict get $counts R] $share $limit]
if {$share > $limit} {
    puts "FAIL  vt_mix  $line"
    exit 1
}
puts "PASS  vt_mix  $line"
