# =============================================================================
# flat_timing.tcl  Setup and hold across the hierarchy, one mode and corner
# =============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL  flat_timing  $name is not set"
        exit 1
    }
    return $::env($name)
}

proc stop {text} {
    puts "FAIL  flat_timing  $text"
    exit 1
}

set top     [setting FLAT_TOP]
set mode    [setting FLAT_MODE]
set corner  [setting FLAT_CORNER]
set reports [setting FLAT_REPORTS]
file mkdir $reports

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach library [setting FLAT_LIBS] {
    if {[catch {read_liberty $library} message]} { stop "$library: $message" }
}
foreach netlist [setting FLAT_NETLISTS] {
    if {[catch {read_verilog $netlist} message]} { stop "$netlist: $message" }
}
if {[catch {link_design $top} message]} {
    stop "$top does not link: $message"
}

# The linker makes a black box of any module it cannot find, which would
# leave its paths out. Only physical cells may lack a timing view.
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} { continue }
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
        lappend black_boxes [get_full_name $cell]
    }
}
if {[llength $black_boxes] > 0} {
    stop "[llength $black_boxes] instances have no timing view, [lindex $black_boxes 0] among them"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Each entry is INSTANCE=SPEF, with the top's own file under its module name.
# A missing file leaves its nets without wires, and the run then fails after
# its figures are printed.
set parasitics {}
set missing {}
foreach entry [setting FLAT_PARASITICS] {
    lassign [split $entry =] instance path
    if {![file readable $path]} {
        lappend missing $instance
    } else {
        lappend parasitics $instance $path
    }
}

proc read_parasitics {top parasitics} {
    foreach {instance path} $parasitics {
        if {$instance eq $top} {
            set status [catch {read_spef $path} message]
        } else {
            set status [catch {read_spef -path $instance $path} message]
        }
        if {$status} { stop "$path: $message" }
    }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers of a built
# tree. A load set by the SDC is only timed right once the parasitics are
# read again after it.
read_parasitics $top $parasitics
set ::clock_tree_built 1
foreach sdc [setting FLAT_SDC] {
    if {[catch {source $sdc} message]} { stop "$sdc: $message" }
}
set_propagated_clock [all_clocks]

# The top's SDC sees the partitions as blocks. The SRAMs inside them have a
# typical view only, so they take the wider derate of the precoder's SDC.
# The parity derivative names its own macro in FLAT_SRAM.
set sram_master fakeram7_256x32
if {[info exists ::env(FLAT_SRAM)]} { set sram_master $::env(FLAT_SRAM) }
set srams [get_cells -hierarchical -quiet -filter "ref_name == $sram_master"]
if {[llength $srams] > 0} {
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late  1.10 -cell_delay $srams
}
read_parasitics $top $parasitics

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set setup [worst_slack -max]
set hold  [worst_slack -min]
set unit  [sta::unit_scale_abbreviation time][sta::unit_suffix time]

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/setup_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/hold_${mode}_${corner}.rpt

# Pins named by the caller, such as those that an ECO rewired, get their
# own slack lines and paths.
if {[info exists ::env(FLAT_PINS)] && $::env(FLAT_PINS) ne ""} {
    foreach name $::env(FLAT_PINS) {
        set pin [get_pins -quiet [list $name]]
        if {[llength $pin] != 1} { stop "FLAT_PINS names $name, which is not one pin" }
        set pin_setup [get_property $pin slack_max]
        set pin_hold  [get_property $pin slack_min]
        foreach value [list $pin_setup $pin_hold] {
            if {![string is double -strict $value] || $value > 1e20} { stop "no timed path ends at $name" }
        }
        puts [format "INFO  pin  %s %s: %s setup %.1f, hold %.1f %s" $mode $corner $name $pin_setup $pin_hold $unit]
        report_checks -path_delay min -through $pin -format full_clock_expanded -digits 1 \
            >> $reports/pins_${mode}_${corner}.rpt
    }
}

set figures [format "setup %s, hold %s %s, %d cells, %d SRAMs derated" \
    [expr {[string is double -strict $setup] ? [format %.1f $setup] : $setup}] \
    [expr {[string is double -strict $hold] ? [format %.1f $hold] : $hold}] \
    $unit [llength [get_cells -hierarchical *]] [llength $srams]]

set problems {}

# Ports named by the caller, such as scan_en in shift, get the worst setup
# and hold path that starts at each. A port that starts no timed path, as a
# port held by case analysis, fails the run.
if {[info exists ::env(FLAT_FROM)] && $::env(FLAT_FROM) ne ""} {
    foreach name $::env(FLAT_FROM) {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} { stop "FLAT_FROM names $name, which is not one port" }
        set line [format "INFO  from  %s %s: %s" $mode $corner $name]
        foreach {kind delay} {setup max hold min} {
            set path [lindex [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
            if {$path eq ""} {
                lappend problems "no timed $kind path starts at $name"
                append line " $kind none,"
                continue
            }
            set slack [get_property $path slack]
            set end   [get_full_name [get_property $path endpoint]]
            set ends [dict create]
            foreach each [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
                dict set ends [get_full_name [get_property $each endpoint]] 1
            }
            set ends [dict size $ends]
            if {![string is double -strict $slack]} {
                lappend problems "unread $kind slack from $name"
            } elseif {$slack < 0} {
                lappend problems "negative $kind slack from $name"
            }
            append line [format " %s %.1f %s at %s (%d endpoints)," $kind $slack $unit $end $ends]
            report_checks -from $port -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
                >> $reports/from_${name}_${mode}_${corner}.rpt
        }
        puts [string trimright $line ,]
    }
}
foreach {name value} [list setup $setup hold $hold] {
    if {![string is double -strict $value] || $value > 1e20} {
        lappend problems "no $name path was timed"
    } elseif {$value < 0} {
        lappend problems "negative $name slack"
    }
}
if {[llength $missing] > 0} {
    lappend problems "no parasitics for [join $missing {, }]"
}

# A driver with no parasitics at all points to a file that was not read or
# does not belong to its netlist. A driver whose net has no load needs none:
# synthesis leaves the unused complement outputs of adder cells so. Partly
# annotated nets are the ones that cross a partition edge.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    stop "unread parasitics report: $annotation"
}
set bare 0
set unloaded 0
set section [lindex [regexp -inline {Found \d+ unannotated drivers.(.*?)Found \d+ partially} $annotation] 1]
foreach name [split [string trim $section] \n] {
    set name [string trim $name]
    if {$name eq ""} { continue }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} { set pin [get_ports -quiet $name] }
    if {[llength $pin] == 0} { stop "unannotated driver $name is not in the netlist" }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {[llength $net] > 0} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $loads] == 0} {
        incr unloaded
    } else {
        incr bare
    }
}
if {$bare + $unloaded != $listed} {
    stop "unannotated drivers: $listed reported, [expr {$bare + $unloaded}] read"
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partly
puts "INFO  parasitics  $mode $corner: $bare loaded drivers without parasitics,\
      $unloaded without loads, [expr {[info exists partly] ? $partly : 0}] partly annotated"
if {[llength $missing] == 0 && $bare > 0} {
    lappend problems "$bare drivers without parasitics"
}

# -----------------------------------------------------------------------------
# Clock-pin slew
# -----------------------------------------------------------------------------

# The limit is taken from set_max_transition -clock_path in any level's SDC
# of this mode, the smallest where several set one.
set clock_limit ""
foreach sdc [setting FLAT_LEVEL_SDC] {
    set channel [open $sdc]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*set_max_transition\s} $line] || ![regexp -- {-clock_path} $line]} { continue }
        if {![regexp {^\s*set_max_transition\s+([0-9.]+)\s} $line -> value]} {
            stop "$sdc: unread clock-path slew limit '$line'"
        }
        if {$clock_limit eq "" || $value < $clock_limit} { set clock_limit $value }
    }
    close $channel
}

if {$clock_limit eq ""} {
    puts "INFO  clock_slew  $mode: no SDC limits the slew on clock paths"
} else {
    set clock_pins 0
    set over {}
    set worst 0.0
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} { continue }
        incr clock_pins
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $clock_limit} { lappend over [get_full_name $pin] }
    }
    set detail [format "%d clock pins, worst %.1f %s, limit %s" $clock_pins $worst $unit $clock_limit]
    if {$clock_pins == 0} {
        lappend problems "no clock pin found for the slew limit"
    } elseif {[llength $over] > 0} {
        puts "FAIL  clock_slew  $mode $corner: $detail, [llength $over] over, [lindex $over 0] among them"
        lappend problems "clock-pin slew over the limit"
    } else {
        puts "PASS  clock_slew  $mode $corner: $detail"
    }
}

if {[llength $problems] > 0} {
    puts "FAIL  flat_timing  $mode $corner: $figures: [join $problems {, }]"
    exit 1
}
puts "PASS  flat_timing  $mode $corner: $figures"
exit 0
