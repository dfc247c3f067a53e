# =============================================================================
# clock_trees.tcl  Clock tree figures of the final layouts
# =============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

proc stop {text} {
    puts "FAIL  clock_trees  $text"
    exit 1
}

proc readable {path what} {
    if {![file isfile $path] || ![file readable $path]} { stop "no $what: $path" }
    return $path
}

proc ps {value} { format %.1f $value }

proc optional {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
    return $default
}

# =============================================================================
# Table of every run
# =============================================================================

# Run under tclsh with CLOCK_TABLE set, after the measuring runs. Each run
# leaves one record file, which holds Tcl lists.
if {[info exists ::env(CLOCK_TABLE)]} {
    set trees {}
    set pins {}
    set skipped {}
    foreach path [setting CLOCK_RECORDS] {
        set channel [open [readable $path "record"]]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        if {[llength $lines] == 0} { stop "$path is empty" }
        foreach line $lines {
            switch -- [lindex $line 0] {
                tree    { lappend trees [lrange $line 1 end] }
                pin     { lappend pins [lrange $line 1 end] }
                skipped { lappend skipped [lrange $line 1 end] }
                default { stop "$path: unread line '$line'" }
            }
        }
    }
    if {[llength $trees] == 0} { stop "the records hold no clock tree" }

    proc cell {figures key} {
        if {![dict exists $figures $key]} { stop "record lacks $key: $figures" }
        return [dict get $figures $key]
    }

    proc range {figures class} {
        set count [cell $figures ${class}_count]
        if {$count == 0} { return "none" }
        return "$count at [ps [cell $figures ${class}_late_min]] to [ps [cell $figures ${class}_late_max]]"
    }

    # rst simple tables, each column as wide as its widest entry
    proc table {header rows} {
        set widths {}
        foreach column $header { lappend widths [string length $column] }
        foreach row $rows {
            set index 0
            foreach entry $row {
                lset widths $index [expr {max([lindex $widths $index], [string length $entry])}]
                incr index
            }
        }
        set rule [join [lmap width $widths { string repeat = $width }] "  "]
        set lines [list $rule]
        foreach line [concat [list $header] [list {}] $rows [list {}]] {
            if {$line eq {}} {
                lappend lines $rule
                continue
            }
            set cells {}
            foreach entry $line width $widths { lappend cells [format "%-*s" $width $entry] }
            lappend lines [string trimright [join $cells "  "]]
        }
        return [join $lines \n]
    }

    # Sorted by each key in turn, a value's place in its list giving its rank
    proc order {list keys} {
        lsort -command [list apply {{keys a b} {
            foreach {index ranks} $keys {
                set difference [expr {[lsearch $ranks [lindex $a $index]] - [lsearch $ranks [lindex $b $index]]}]
                if {$difference != 0} { return $difference }
            }
            return [string compare $a $b]
        }} $keys] $list
    }
    set levels  [optional CLOCK_LEVELS {thp_precoder thp_equalizer thp_top}]
    set top     [optional CLOCK_TOP thp_top]
    set clocks  {dsp_clk cfg_clk}
    set modes   {func shift}
    set corners {SS TT FF}

    # Clock trees
    set rows {}
    set stray {}
    foreach tree [order $trees [list 0 $levels 1 $clocks 2 $modes 3 $corners]] {
        lassign $tree level clock mode corner figures
        lappend rows [list $level $clock $mode $corner \
            [cell $figures register_count] \
            [ps [cell $figures register_late_min]] [ps [cell $figures register_late_max]] \
            [ps [expr {[cell $figures register_late_max] - [cell $figures register_late_min]}]] \
            [ps [cell $figures setup_skew]] [ps [cell $figures hold_skew]] \
            [range $figures sram] [range $figures block] \
            [cell $figures buffers] [cell $figures gates] [cell $figures levels]]
        if {[cell $figures other] > 0} {
            lappend stray "* $level, $clock, $mode, $corner: [cell $figures other] pins"
        }
    }
    set tree_table [table {Level Clock Mode Corner Registers Earliest Latest Skew Setup Hold SRAMs Partitions Buffers Gates Levels} $rows]

    # Partitions at the top
    set own {}
    foreach tree $trees {
        lassign $tree level clock mode corner figures
        dict set own $level $clock $mode $corner $figures
    }
    set rows {}
    set pins [lmap pin $pins { linsert $pin end [cell [lindex $pin 3] cell] }]
    foreach pin [order $pins [list 1 $modes 2 $corners 4 $levels]] {
        lassign $pin instance mode corner figures
        set clock [cell $figures clock]
        if {![dict exists $own $top $clock $mode $corner]} { stop "no top tree for $instance, $mode, $corner" }
        set top_tree  [dict get $own $top $clock $mode $corner]
        set top_early [cell $top_tree register_early_min]
        set top_late  [cell $top_tree register_late_max]

        set earliest [expr {[cell $figures early] + [cell $figures model_min]}]
        set latest   [expr {[cell $figures late] + [cell $figures model_max]}]
        set level [cell $figures cell]
        if {[dict exists $own $level $clock $mode $corner]} {
            set inside [dict get $own $level $clock $mode $corner]
            set inside_early [expr {[cell $inside register_early_min] - [cell $inside first_early]}]
            set inside_late  [expr {[cell $inside register_late_max] - [cell $inside first_late]}]
            set measured "[ps $inside_early] / [ps $inside_late]"
            set flat "[ps [expr {[cell $figures early] + $inside_early - $top_early}]] /\
                      [ps [expr {[cell $figures late] + $inside_late - $top_late}]]"
        } else {
            set measured "not run"
            set flat "not run"
        }
        lappend rows [list $instance $mode $corner \
            "[ps [cell $figures early]] / [ps [cell $figures late]]" [ps [cell $figures slew]] \
            "[ps [cell $figures model_min]] / [ps [cell $figures model_max]]" $measured \
            "[ps $earliest] / [ps $latest]" "[ps $top_early] / [ps $top_late]" \
            "[ps [expr {$earliest - $top_early}]] / [ps [expr {$latest - $top_late}]]" $flat]
    }
    set pin_table [table {Instance Mode Corner "Pin arrival" "Pin slew" Model "Own tree" Sum "Top registers" Offset "Own offset"} $rows]

    set command [setting CLOCK_COMMAND]
    set title   [optional CLOCK_TITLE "Clock trees"]
    set rule    [string repeat = [string length $title]]
    set text [subst {.. Generated by `$command` (scripts/clock_trees.tcl). Do not edit.

$rule
$title
$rule

1. Trees
========

Each level is timed on its final netlist and extracted parasitics, one mode
and one corner to a session, with the mode's SDC and propagated clocks.
The following table gives the rising-edge arrival of each clock at its
sinks in picoseconds, in the late analysis (with the SDC's late derate).
Arrivals count from the clock's edge at the port, so they include the
driving cell that the SDC sets on the port. Earliest, latest and skew are
taken over the registers. SRAMs and partitions give the count and the
range of their clock pins' arrivals. Setup and hold are what
report_clock_skew prints with the partitions' internal latency included,
so they hold the clock uncertainty and the reconvergence credit. Buffers
counts the buffers and inverters of the tree, Gates the clock gates, and
Levels the cells passed on the way to the deepest sink.

$tree_table
}]

    if {[llength $stray] > 0} {
        append text "\nThe following trees also reach pins that are neither clock pins nor\ngates, such as data inputs.\n\n[join $stray \n]\n"
    }
    if {[llength $skipped] > 0} {
        append text "\nThe following runs were left out.\n\n"
        foreach entry $skipped {
            lassign $entry level mode corner reason
            append text "* $level, $mode, $corner: $reason\n"
        }
    }

    append text [subst {
2. Partitions at the top
========================

A partition's timing model gives the insertion delay behind its clock pin
as two arcs, min_clock_tree_path and max_clock_tree_path, each a table over
the slew at the pin. Its clock-to-output, setup and hold arcs count from
the clock pin as well, so they hold that insertion already. The tree arcs
hold the earliest and the latest register arrival without the partition's
derates, and the top applies none to them. A partition timed alone, with
its 5% derates, reaches further on both sides.

The following table sets the top's arrival at each partition's clock pin
beside the model's insertion, read at the pin's slew, and beside the
insertion measured in the partition's own run (Own tree, from the inputs
of its first clock cells). Sum is the pin's arrival plus the model's
insertion, which places the partition's registers on the top's time axis
as the top's timing sees them. Offset is Sum less the top's own registers,
and Own offset is the same with the measured insertion in place of the
model's, as flat timing would see it. A positive offset means that the
partition's registers are clocked later than the top's. Each pair gives
the earliest register in the early analysis and the latest one in the late
analysis, in picoseconds.

$pin_table
}]

    if {[lsearch -index 0 $skipped $top] >= 0} {
        append text "\nThe top's runs that were left out have no rows here.\n"
    }

    # Clock power from each level's sign-off report, both grades
    package require json
    set power_rows {}
    foreach {level grade path} [setting CLOCK_POWER_REPORTS] {
        readable $path "sign-off report"
        set channel [open $path]
        set report [::json::json2dict [read $channel]]
        close $channel
        foreach key {clock_power_mw power_mw} {
            if {![dict exists $report figures $key]} { stop "$path gives no $key" }
        }
        set clock [dict get $report figures clock_power_mw]
        set total [dict get $report figures power_mw]
        lappend power_rows [list $level $grade [format %.3f $clock] [format %.3f $total] \
            [format %.1f%% [expr {100.0 * $clock / $total}]]]
    }
    append text [subst {
3. Clock power
==============

The following table gives the power of each level's clock network, its
buffers, inverters and clock gates with the wires that they drive, as
sign-off reports it on the workload at the typical corner, beside the
level's whole power in milliwatts. The flops' own clock pins are not in
it. The top's whole power holds its partitions' figures and the SRAMs.

[table {Level Grade Clock Total Share} $power_rows]}]

    set channel [open [setting CLOCK_TABLE] w]
    puts -nonewline $channel $text
    close $channel
    puts "PASS  clock_trees  [llength $trees] trees, [llength $pins] partition pins, [llength $skipped] runs left out"
    exit 0
}

# =============================================================================
# One level, mode and corner
# =============================================================================

set level  [setting CLOCK_LEVEL]
set mode   [setting CLOCK_MODE]
set corner [setting CLOCK_CORNER]
set record [setting CLOCK_RECORD]
set run    "$level $mode $corner"

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set block_libraries {}
if {[info exists ::env(CLOCK_BLOCK_LIBS)]} { set block_libraries [string trim $::env(CLOCK_BLOCK_LIBS)] }
foreach library [concat [setting CLOCK_LIBS] $block_libraries] {
    if {[catch {read_liberty [readable $library "library for $corner"]} message]} { stop "$library: $message" }
}
set netlist [readable [setting CLOCK_NETLIST] "netlist"]
if {[catch {read_verilog $netlist} message]} { stop "$netlist: $message" }
if {[catch {link_design $level} message]} { stop "$level does not link: $message" }

# A cell without a timing view would cut the tree, so only physical cells
# may lack one.
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell liberty_cell] ne "NULL"} { continue }
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
        stop "$run: [get_full_name $cell] ([get_property $cell ref_name]) has no timing view"
    }
}

set spef [readable [setting CLOCK_SPEF] "parasitics"]
if {[catch {read_spef $spef} message]} { stop "$spef: $message" }

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
foreach sdc [setting CLOCK_SDC] {
    if {[catch {source [readable $sdc "constraints"]} message]} { stop "$sdc: $message" }
}
if {[llength [all_clocks]] == 0} { stop "$run: the SDC defines no clock" }
set_propagated_clock [all_clocks]

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers.(.*?)Found \d+ partially} $annotation -> section]} {
    stop "$run: unread parasitics report: $annotation"
}
set unannotated [lmap name [split [string trim $section] \n] { string trim $name }]

# -----------------------------------------------------------------------------
# Skew as the timer reports it
# -----------------------------------------------------------------------------

# with_output_to_variable runs its body in a scope of its own, so the body
# is substituted before the call.
set skew {}
foreach check {setup hold} {
    with_output_to_variable text "report_clock_skew -$check -include_internal_latency -digits 3"
    set clock ""
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} { continue }
        if {[regexp "^\\s*(-?\[0-9.\]+) $check skew\$" $line -> value]} {
            if {$clock eq ""} { stop "$run: unread skew report: $text" }
            dict set skew $clock $check $value
        }
    }
}

# -----------------------------------------------------------------------------
# Partition timing models
# -----------------------------------------------------------------------------

# Index of the brace that closes the block opened at or after start
proc block_end {text start} {
    set depth 0
    set index $start
    while {1} {
        set open  [string first "\{" $text $index]
        set close [string first "\}" $text $index]
        if {$close < 0} { return -1 }
        if {$open >= 0 && $open < $close} {
            incr depth
            set index [expr {$open + 1}]
        } else {
            incr depth -1
            set index [expr {$close + 1}]
            if {$depth == 0} { return $close }
        }
    }
}

proc group {text pattern what} {
    if {![regexp -indices -- $pattern $text found]} { stop "$what not found" }
    set end [block_end $text [lindex $found 1]]
    if {$end < 0} { stop "$what is not closed" }
    return [string range $text [lindex $found 1] $end]
}

# The insertion that a partition's Liberty gives its clock pin, as one
# table (slews and delays) for each of min_clock_tree_path and
# max_clock_tree_path.
proc clock_tree_model {path cell pin edge} {
    if {![dict exists $::liberty_text $path]} {
        set channel [open [readable $path "partition model"]]
        dict set ::liberty_text $path [read $channel]
        close $channel
    }
    set text [dict get $::liberty_text $path]
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} { stop "$path: time unit is not 1ps" }
    set body [group $text "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)\\s*\\\{" "$path: cell $cell"]
    set body [group $body "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)\\s*\\\{" "$path: pin $cell/$pin"]

    set model {}
    set index 0
    while {[regexp -indices -start $index {timing\s*\(\s*\)\s*\{} $body found]} {
        set end [block_end $body [lindex $found 1]]
        set timing [string range $body [lindex $found 1] $end]
        set index [expr {$end + 1}]
        if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $timing -> side]} { continue }
        if {![regexp "cell_$edge\\s*\\(\\s*(\\w+)\\s*\\)\\s*\\\{(\[^\}\]*)\\\}" $timing -> template table]} {
            stop "$path: $cell/$pin ${side}_clock_tree_path has no cell_$edge table"
        }
        if {![regexp {values\s*\(\s*"([^"]*)"\s*\)} $table -> values]} {
            stop "$path: $cell/$pin ${side}_clock_tree_path: unread values"
        }
        set slews {0}
        if {$template ne "scalar"} {
            if {![regexp {index_1\s*\(\s*"([^"]*)"\s*\)} $table -> slews]} {
                set layout [group $text "lu_table_template\\s*\\(\\s*$template\\s*\\)\\s*\\\{" "$path: template $template"]
                if {![regexp {variable_1\s*:\s*input_net_transition\s*;} $layout]
                    || ![regexp {index_1\s*\(\s*"([^"]*)"\s*\)} $layout -> slews]} {
                    stop "$path: template $template is not indexed by input slew"
                }
            }
        }
        set slews  [split [string map {" " ""} $slews] ,]
        set values [split [string map {" " ""} $values] ,]
        if {[llength $slews] != [llength $values]} { stop "$path: $cell/$pin ${side}_clock_tree_path: table size" }
        dict set model $side [list $slews $values]
    }
    foreach side {min max} {
        if {![dict exists $model $side]} { stop "$path: $cell/$pin has no ${side}_clock_tree_path" }
    }
    return $model
}

# Linear between the table's points and beyond its ends, as the timer reads it
proc lookup {table slew} {
    lassign $table slews values
    if {[llength $slews] == 1} { return [lindex $values 0] }
    set last [expr {[llength $slews] - 2}]
    for {set index 0} {$index < $last} {incr index} {
        if {$slew <= [lindex $slews [expr {$index + 1}]]} { break }
    }
    lassign [lrange $slews $index $index+1] x0 x1
    lassign [lrange $values $index $index+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / double($x1 - $x0)}]
}

set liberty_text {}

# -----------------------------------------------------------------------------
# Tree walk
# -----------------------------------------------------------------------------

# The active edge of a sink is the first edge of its setup or clock-to-output
# arcs. A sink reached from the port's falling edge is not covered.
proc active_edge {pin} {
    set port [$pin liberty_port]
    set cell [get_property [$pin instance] liberty_cell]
    foreach set [$cell timing_arc_sets] {
        if {[$set from] eq "NULL" || [[$set from] name] ne [$port name]} { continue }
        if {[$set role] ni {setup {Reg Clk to Q} {Latch En to Q}}} { continue }
        return [[lindex [$set timing_arcs] 0] from_edge_name]
    }
    return ""
}

# A gate passes the clock inverted when its arcs from that input are all
# of opposite sense.
proc inverting {pin output} {
    set cell [get_property [$pin instance] liberty_cell]
    set from [[$pin liberty_port] name]
    set to [[$output liberty_port] name]
    set senses {}
    foreach set [$cell timing_arc_sets] {
        if {[$set from] eq "NULL" || [[$set from] name] ne $from || [[$set to] name] ne $to} { continue }
        foreach arc [$set timing_arcs] {
            lappend senses [expr {[$arc from_edge_name] eq [$arc to_edge_name]}]
        }
    }
    if {[llength $senses] == 0} { stop "no arc from [get_full_name $pin] to [get_full_name $output]" }
    return [expr {1 ni $senses}]
}

set block_files [lmap library $block_libraries { file normalize $library }]
set trees {}
set walked {}
set lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] == 0} { stop "$run: $name has no source pin" }

    set queue {}
    foreach source $sources {
        if {[$source is_top_level_port]} {
            set net [get_nets -quiet [get_full_name $source]]
        } else {
            set net [get_nets -quiet -of_objects $source]
        }
        if {[llength $net] == 0} { stop "$run: $name source [get_full_name $source] drives no net" }
        lappend queue [list $net 0 0]
    }

    set roots $queue
    set seen {}
    set buffers 0
    set gates 0
    set levels 0
    set sinks {register {} sram {} block {}}
    set other 0
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net depth inverted
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} { continue }
        dict set seen $net_name 1

        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 0} { set driver [get_ports -quiet -of_objects $net -filter "direction == input"] }
        foreach pin $driver {
            if {[get_full_name $pin] in $::unannotated} { stop "$run: clock net $net_name has no parasitics" }
        }

        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set instance [$pin instance]
            set cell [get_property $instance liberty_cell]
            if {[get_property $pin is_register_clock]} {
                set edge [active_edge $pin]
                if {$edge eq ""} { stop "$run: no clocked arc at [get_full_name $pin]" }
                if {($edge eq "fall") != $inverted} {
                    stop "$run: [get_full_name $pin] takes the falling edge of $name"
                }
                if {[get_property $cell is_memory]} {
                    set class sram
                } elseif {[file normalize [get_property $cell filename]] in $block_files} {
                    set class block
                } else {
                    set class register
                }
                dict lappend sinks $class [list $pin $edge]
                set levels [expr {max($levels, $depth)}]
                continue
            }
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                incr buffers
                set flip [get_property $cell is_inverter]
                foreach next [get_pins -of_objects $instance -filter "direction == output"] {
                    set next_net [get_nets -quiet -of_objects $next]
                    if {[llength $next_net] > 0} { lappend queue [list $next_net [expr {$depth + 1}] [expr {$inverted ^ $flip}]] }
                }
                continue
            }
            set passed 0
            foreach next [get_pins -of_objects $instance -filter "direction == output"] {
                if {![sta::is_clock $next]} { continue }
                set next_net [get_nets -quiet -of_objects $next]
                if {[llength $next_net] == 0} { continue }
                set passed 1
                lappend queue [list $next_net [expr {$depth + 1}] [expr {$inverted ^ [inverting $pin $next]}]]
            }
            if {$passed} { incr gates } else { incr other }
        }
    }

    set figures [dict create buffers $buffers gates $gates levels $levels other $other]
    foreach class {register sram block} {
        set late {}
        set early {}
        foreach sink [dict get $sinks $class] {
            lassign $sink pin edge
            set late_value  [get_property $pin arrival_max_$edge]
            set early_value [get_property $pin arrival_min_$edge]
            foreach value [list $late_value $early_value] {
                if {![string is double -strict $value] || abs($value) > 1e6} {
                    stop "$run: no arrival of $name at [get_full_name $pin]"
                }
            }
            lappend late $late_value
            lappend early $early_value
            dict set walked [get_full_name $pin] 1
        }
        dict set figures ${class}_count [llength $late]
        if {[llength $late] > 0} {
            dict set figures ${class}_late_min  [tcl::mathfunc::min {*}$late]
            dict set figures ${class}_late_max  [tcl::mathfunc::max {*}$late]
            dict set figures ${class}_early_min [tcl::mathfunc::min {*}$early]
            dict set figures ${class}_early_max [tcl::mathfunc::max {*}$early]
        }
    }
    if {[dict get $figures register_count] + [dict get $figures sram_count] + [dict get $figures block_count] == 0} {
        stop "$run: $name reaches no sink"
    }
    if {[dict get $figures register_count] == 0} { stop "$run: $name reaches no register" }
    foreach check {setup hold} {
        if {![dict exists $skew $name $check]} { stop "$run: report_clock_skew gives no $check skew for $name" }
        dict set figures ${check}_skew [dict get $skew $name $check]
    }

    # The port's own arrival leaves out the SDC's driving cell, so the tree is
    # also timed from the inputs of its first cells.
    set first_late {}
    set first_early {}
    foreach entry $roots {
        foreach pin [get_pins -quiet -of_objects [lindex $entry 0] -filter "direction == input"] {
            lappend first_late  [get_property $pin arrival_max_rise]
            lappend first_early [get_property $pin arrival_min_rise]
        }
    }
    dict set figures first_late  [tcl::mathfunc::max {*}$first_late]
    dict set figures first_early [tcl::mathfunc::min {*}$first_early]

    # Partition clock pins, with the model's insertion at the pin's slew
    foreach sink [dict get $sinks block] {
        lassign $sink pin edge
        set cell [get_property [$pin instance] liberty_cell]
        set model [clock_tree_model [get_property $cell filename] [get_name $cell] [[$pin liberty_port] name] $edge]
        set pin_figures [dict create clock $name cell [get_name $cell] \
            early [get_property $pin arrival_min_$edge] late [get_property $pin arrival_max_$edge] \
            slew [get_property $pin slew_max_$edge] \
            model_min [lookup [dict get $model min] [get_property $pin slew_min_$edge]] \
            model_max [lookup [dict get $model max] [get_property $pin slew_max_$edge]]]
        lappend lines [list pin [get_full_name [$pin instance]] $mode $corner $pin_figures]
    }

    lappend lines [list tree $level $name $mode $corner $figures]
    lappend trees [format "%s %d registers %.1f to %.1f, %d buffers, %d gates, %d levels" \
        $name [dict get $figures register_count] [dict get $figures register_late_min] \
        [dict get $figures register_late_max] $buffers $gates $levels]
}

# -----------------------------------------------------------------------------
# Sinks missed by the walk
# -----------------------------------------------------------------------------

# Every clock pin of a register or macro that the timer sees a clock at must
# have been reached from a clock port.
set missed {}
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_register_clock] || ![sta::is_clock $pin]} { continue }
    if {![dict exists $walked [get_full_name $pin]]} { lappend missed [get_full_name $pin] }
}
if {[llength $missed] > 0} {
    stop "$run: [llength $missed] clocked sinks lie off the walked trees, [lindex $missed 0] among them"
}

set channel [open $record w]
puts $channel [join $lines \n]
close $channel
puts "PASS  clock_trees  $run: [join $trees {; }]"
exit 0
