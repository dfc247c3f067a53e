# =============================================================================
# hold_buffers.tcl  Hold buffers of a routed level by endpoint class
# =============================================================================

proc stop {text} {
    puts stderr "hold_buffers: $text"
    exit 1
}

foreach name {LEVEL STAGE_ODB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set level $::env(LEVEL)
if {![file readable $::env(STAGE_ODB)]} { stop "$level: no database $::env(STAGE_ODB)" }

# With the fast corner's libraries, the parasitics and the constraints, a
# buffer is classed by the worst hold path through it: its endpoint, and a
# port at either end. The netlist's own loads decide otherwise.
set timed [expr {[info exists ::env(HOLD_SDC)] && $::env(HOLD_SDC) ne ""}]
if {$timed} {
    foreach name {HOLD_LIBS HOLD_SPEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { stop "HOLD_SDC is set and $name is not" }
    }
    foreach liberty $::env(HOLD_LIBS) { read_liberty $liberty }
}
read_db $::env(STAGE_ODB)
if {$timed} {
    read_spef $::env(HOLD_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(HOLD_SDC)
    set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { stop "$level: $::env(STAGE_ODB) holds no cells" }

# Master sizes are in database units, so the DEF units are used only where
# they are the same.
set dbu [$block getDefUnits]
if {$dbu != [$block getDbUnitsPerMicron]} {
    stop "$level: $dbu DEF units against [$block getDbUnitsPerMicron] database units per um"
}

# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}

# Buffers and inverters with a single input carry a path on to its load.
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {![regexp {^(BUF|HB|INV|CKBUF|CKINV)} [$master getName]]} { return 0 }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc has_port {net directions} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in $directions} { return 1 }
    }
    return 0
}

proc load_class {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[string match fakeram7_256x3? [$master getName]]} { return sram }
    if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} { return scan }
    return functional
}

# Classes of the final loads of a net. Each net is followed once, since one
# reset or enable tree is reached from many hold buffers.
set net_classes [dict create]

proc net_classes {net} {
    global net_classes
    if {$net eq "NULL"} { return {} }
    set id [$net getId]
    if {[dict exists $net_classes $id]} { return [dict get $net_classes $id] }
    dict set net_classes $id {}

    set found {}
    if {[has_port $net {OUTPUT INOUT}]} { lappend found port }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_hold $inst] || [is_repeater $inst]} {
            set output [output_iterm $inst]
            if {$output ne ""} { lappend found {*}[net_classes [$output getNet]] }
        } else {
            lappend found [load_class $iterm]
        }
    }
    set found [lsort -unique $found]
    dict set net_classes $id $found
    return $found
}

# Whether a net is driven from an input port through buffers alone
proc from_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 256} {incr depth} {
        if {[has_port $net {INPUT INOUT}]} { return 1 }
        set output [driver $net]
        if {$output eq ""} { return 0 }
        set inst [$output getInst]
        if {![is_hold $inst] && ![is_repeater $inst]} { return 0 }
        set net [[input_iterm $inst] getNet]
    }
    return 0
}

# Classes of the worst hold path through a buffer
proc path_classes {name} {
    set paths [find_timing_paths -path_delay min -through [get_pins $name/A] -group_path_count 1]
    if {[llength $paths] == 0} { stop "no hold path runs through $name" }
    set path  [lindex $paths 0]
    set found {}
    foreach end {startpoint endpoint} {
        if {[get_property [get_property $path $end] is_port]} { lappend found port }
    }
    set endpoint [get_property [get_property $path endpoint] full_name]
    set divider  [string last / $endpoint]
    if {$divider > 0} {
        set inst [[ord::get_db_block] findInst [string range $endpoint 0 [expr {$divider - 1}]]]
        set pin  [string range $endpoint [expr {$divider + 1}] end]
        if {$inst eq "NULL"} { stop "hold endpoint $endpoint is no cell's pin" }
        set cell [[$inst getMaster] getName]
        if {[string match fakeram7_256x3? $cell]} {
            lappend found sram
        } elseif {[string match SDFH* $cell] && $pin eq "SI"} {
            lappend found scan
        }
    }
    return $found
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

set classes {port sram scan functional}
foreach class $classes {
    dict set count $class 0
    dict set area  $class 0.0
}

# Optional list of every buffer with the ends of its worst hold path and
# whether the endpoint's register is clocked through a clock gate
proc gated_register {endpoint} {
    set divider [string last / $endpoint]
    if {$divider <= 0} { return - }
    set inst [[ord::get_db_block] findInst [string range $endpoint 0 [expr {$divider - 1}]]]
    if {$inst eq "NULL"} { return - }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} { return - }
    set net [$clock getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set output [driver $net]
        if {$output eq ""} { return ungated }
        set cell [[[$output getInst] getMaster] getName]
        if {[string match ICG* $cell]} { return gated }
        if {![is_repeater [$output getInst]]} { return ungated }
        set net [[input_iterm [$output getInst]] getNet]
    }
    return ungated
}

# A buffer is needed where its path's hold slack is under its own delay
# plus this margin, the flow's hold margin, in ps: without it the path would
# miss the margin.
set needed_margin 10.0
if {[info exists ::env(HOLD_NEEDED_MARGIN)] && $::env(HOLD_NEEDED_MARGIN) ne ""} {
    set needed_margin $::env(HOLD_NEEDED_MARGIN)
}

set path_list ""
if {$timed && [info exists ::env(HOLD_PATHS)] && $::env(HOLD_PATHS) ne ""} {
    set path_list [open $::env(HOLD_PATHS) w]
    puts $path_list "buffer\tclass\tstartpoint\tendpoint\tcapture\thold_slack\tbuffer_delay\tneeded"
}

foreach inst [$block getInsts] {
    if {![is_hold $inst]} { continue }
    set input  [input_iterm $inst]
    set output [output_iterm $inst]
    if {$input eq "" || $output eq ""} {
        stop "$level: [$inst getName] ([[$inst getMaster] getName]) is no buffer"
    }

    if {$timed} {
        set found [path_classes [$inst getName]]
    } else {
        set found [net_classes [$output getNet]]
    }
    if {[from_port [$input getNet]] || "port" in $found} {
        set class port
    } elseif {"sram" in $found} {
        set class sram
    } elseif {"scan" in $found} {
        set class scan
    } else {
        set class functional
    }

    if {$path_list ne ""} {
        set path [lindex [find_timing_paths -path_delay min -through [get_pins [$inst getName]/A] \
                              -group_path_count 1] 0]
        set startpoint [get_full_name [get_property $path startpoint]]
        set endpoint   [get_full_name [get_property $path endpoint]]
        set slack      [get_property $path slack]
        # The buffer's own delay on that path, from its input to its output
        set delay ""
        set input_arrival ""
        foreach point [get_property $path points] {
            set pin [get_full_name [get_property $point pin]]
            if {$pin eq "[$inst getName]/A"} { set input_arrival [get_property $point arrival] }
            if {$pin eq "[$inst getName]/Y" && $input_arrival ne ""} {
                set delay [expr {[get_property $point arrival] - $input_arrival}]
            }
        }
        if {$delay eq ""} { stop "$level: the worst hold path through [$inst getName] does not pass its A and Y pins" }
        # Needed: without the buffer the path would be under the margin
        set needed [expr {$slack < $delay + $needed_margin ? "yes" : "no"}]
        puts $path_list [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%s" [$inst getName] $class $startpoint $endpoint \
                             [gated_register $endpoint] $slack $delay $needed]
    }

    set master [$inst getMaster]
    set size   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + $size}]
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set total_count 0
set total_area  0.0
foreach class $classes {
    puts [format "HOLD  %-14s %-10s %5d %9.4f" $level $class [dict get $count $class] [dict get $area $class]]
    incr total_count [dict get $count $class]
    set total_area [expr {$total_area + [dict get $area $class]}]
}
puts [format "HOLD  %-14s %-10s %5d %9.4f" $level total $total_count $total_area]
if {$path_list ne ""} { close $path_list }
