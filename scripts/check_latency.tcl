# =============================================================================
# check_latency.tcl  West-to-east latency from the testbench's figures
# =============================================================================

if {[llength $argv] != 3} {
    puts "usage: tclsh scripts/check_latency.tcl BENCH_LOG_DIR CYCLES MAX_CYCLES"
    exit 2
}
lassign $argv folder cycles limit

proc stop {text} {
    puts "FAIL  latency  $text"
    exit 1
}

# One log for each run of the testbench, as sign-off leaves them, where the
# simulator's own summary may follow the bench's verdict. Each run that
# measures the latency prints it for every port and then as one figure.
set logs [lsort [glob -nocomplain -directory $folder run.*.log]]
if {[llength $logs] == 0} { stop "no testbench run logs in $folder" }

set figures {}
set problems {}
foreach log $logs {
    set run [string range [file rootname [file tail $log]] 4 end]
    set channel [open $log]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    if {"BENCH PASS" ni $lines || [lsearch -glob $lines "BENCH FAIL*"] >= 0} {
        lappend problems "$run did not pass"
        continue
    }
    set found [lsearch -all -inline -regexp $lines {^FIGURE latency_cycles }]
    foreach line $found {
        if {![regexp {^FIGURE latency_cycles (\d+)$} $line -> value]} {
            lappend problems "$run: unread line '$line'"
            continue
        }
        lappend figures $run $value
        if {$value != $cycles || $value > $limit} {
            lappend problems "$run: $value cycles"
        }
    }
    set ports [lsearch -all -inline -regexp $lines {^latency port }]
    if {[llength $found] > 0 && [llength $ports] != 4} {
        lappend problems "$run: [llength $ports] port latencies for 4 ports"
    }
    foreach line $ports {
        if {![regexp {^latency port ([0-3]) (\d+) cycles$} $line -> port value]} {
            lappend problems "$run: unread line '$line'"
            continue
        }
        dict lappend per_port $port $value
        if {$value != $cycles || $value > $limit} {
            lappend problems "$run: port $port $value cycles"
        }
    }
}

set port_text {}
foreach port {0 1 2 3} {
    if {![info exists per_port] || ![dict exists $per_port $port]} {
        lappend problems "no run measured port $port"
        continue
    }
    lappend port_text "port $port [lsort -unique [dict get $per_port $port]]"
}

if {[dict size $figures] == 0} { lappend problems "no run printed its latency" }
set summary "[dict size $figures] runs measured [lsort -unique [dict values $figures]] cycles\
    ([join $port_text {, }]), specified $cycles, at most $limit"
if {[llength $problems] > 0} {
    stop "$summary: [join $problems {; }]"
}
puts "PASS  latency  $summary"
