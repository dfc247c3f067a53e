# =============================================================================
# equivalence.tcl  eqcheck of a netlist against its RTL
# =============================================================================

foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "equivalence.tcl: expected key=value, got '$word'"
    }
    dict set option $key $value
}
foreach key {top netlist stages out threads libs files clocks budget} {
    if {![dict exists $option $key]} { error "equivalence.tcl: $key= is missing" }
}
set top     [dict get $option top]
set removed {}
set held    {}
if {[dict exists $option removed]} { set removed [dict get $option removed] }
if {[dict exists $option held]}    { set held    [dict get $option held] }

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so the job runs in the real folder with its inputs one below.
set out [file normalize [dict get $option out]]
file mkdir $out
set out [exec realpath $out]
file delete -force $out/in $out/job.yaml $out/report.json $out/eqcheck.log
file mkdir $out/in

set libs [lmap lib [dict get $option libs] { file normalize $lib }]

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------

set reference [list gatesyn ref --top $top -o $out/in/ref.v --findings $out/in/ref.findings]
foreach lib $libs     { lappend reference --lib $lib }
foreach port $removed { lappend reference --remove-port $port }
exec {*}$reference {*}[dict get $option files] >@stdout 2>@stderr

# An x, an undriven net or a case without a full set of items in the RTL is
# free in the reference, and any value of the netlist may then pass for it.
set golden_x free
set findings [open $out/in/ref.findings]
while {[gets $findings line] >= 0} {
    set kind [lindex $line 0]
    if {$kind eq "stop"} { error "equivalence.tcl: no reference was written: $line" }
    if {$kind in {x undriven full_case parallel_case z}} {
        puts "equivalence.tcl: the RTL has '$line', so the reference's x is a don't-care"
        set golden_x dont_care
    }
}
close $findings

# -----------------------------------------------------------------------------
# Candidate
# -----------------------------------------------------------------------------

# The removed outputs stay in the copy as plain wires, so the cells that
# drive them keep a load.
set source [open [dict get $option netlist]]
set netlist [read $source]
close $source
set header_end [string first ");" $netlist]
if {$header_end < 0} { error "equivalence.tcl: no module header in [dict get $option netlist]" }
set header [string range $netlist 0 $header_end]
set body   [string range $netlist [expr {$header_end + 1}] end]
foreach port $removed {
    set in_list   [string map [list PORT $port] {,\s*PORT\s*(?=[,)])}]
    set first     [string map [list PORT $port] {\(\s*PORT\s*,\s*}]
    set declared  [string map [list PORT $port] {\n(\s*)output(\s+\[[^\]]*\])?\s+PORT\s*;}]
    if {![regsub $in_list $header {} header] && ![regsub $first $header "(" header]} {
        error "equivalence.tcl: the netlist's header has no port $port"
    }
    if {![regsub $declared $body "\n\\1wire\\2 $port;" body]} {
        error "equivalence.tcl: the netlist declares no output $port"
    }
}
set copy [open $out/in/net.v w]
puts -nonewline $copy "$header$body"
close $copy

file copy [dict get $option stages] $out/in/stages

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

proc yaml_list {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

set clocks [dict get $option clocks]
set job [open $out/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [yaml_list $libs]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list $clocks]"
if {[llength $clocks] > 1} {
    # Glitches and crossings are then left unchecked, as the tool asks for
    # several clocks.
    puts $job "control_rule: off"
}
if {[llength $held]} {
    puts $job "constants: {[join [lmap {port value} $held { string cat "$port: $value" }] {, }]}"
}
puts $job {hints: ['in/stages']}
puts $job "threads: [dict get $option threads]"
puts $job "budget_wall_s: [dict get $option budget]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

# Only exit 0 is a proof. 1 is a difference and 2 no answer, which a real
# fault can also end in.
cd $out
set status 0
if {[catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} result options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} { error "equivalence.tcl: eqcheck did not run: $result" }
    set status [lindex $code 2]
}
puts "equivalence.tcl: eqcheck exit $status"
exit $status
