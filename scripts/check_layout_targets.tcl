# =============================================================================
# check_layout_targets.tcl  Utilization and channels of a final layout
# =============================================================================

proc stop {text} {
    puts "FAIL  layout_targets  $text"
    exit 1
}

foreach name {LEVEL LAYOUT_DEF LAYOUT_SETTINGS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set level $::env(LEVEL)
foreach name {LAYOUT_DEF LAYOUT_SETTINGS} {
    if {![file readable $::env($name)]} { stop "$level: no file $::env($name)" }
}

# The layout is read from its DEF with the LEFs that the flow used, so that
# sign-off's copy and the flow's own read alike.
proc setting {name} {
    set channel [open $::env(LAYOUT_SETTINGS)]
    set text [read $channel]
    close $channel
    if {![regexp -line "^$name: *(.*?) *$" $text -> value]} {
        stop "$::env(LAYOUT_SETTINGS) holds no $name"
    }
    return $value
}

foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
    if {[catch {read_lef $lef} message]} { stop "$lef: $message" }
}
if {[catch {read_def $::env(LAYOUT_DEF)} message]} { stop "$::env(LAYOUT_DEF): $message" }

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set failed 0
set judged 0

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc result {ok name detail} {
    incr ::judged
    if {$ok} {
        puts "PASS  $name  $detail"
    } else {
        incr ::failed
        puts "FAIL  $name  $detail"
    }
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Standard cells, taps and macros over the core, with fill and decaps left
# out, as sign-off counts it.
if {[info exists ::env(UTILIZATION)] && $::env(UTILIZATION) ne ""} {
    lassign $::env(UTILIZATION) aim margin
    set area 0.0
    set counted 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        incr counted
    }
    if {$counted == 0} { stop "$level: the layout holds no cells" }
    set percent [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    result [expr {abs($percent - $aim) <= $margin}] utilization/$level \
        [format "%.1f%% of a %.2f x %.2f um core, target %s%% within %s points" \
            $percent [microns [$core dx]] [microns [$core dy]] $aim $margin]
}

# -----------------------------------------------------------------------------
# Outline and own cells of a level with partitions
# -----------------------------------------------------------------------------

# The die's width over its height, long axis west to east, within a window
if {[info exists ::env(ASPECT)] && $::env(ASPECT) ne ""} {
    lassign $::env(ASPECT) low high
    set die [$block getDieArea]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    result [expr {$aspect >= $low && $aspect <= $high}] aspect/$level \
        [format "%.3f:1 for a %.2f x %.2f um die, window %s to %s" \
            $aspect [microns [$die dx]] [microns [$die dy]] $low $high]
}

# The level's own standard cells and taps over the core left free by its
# partitions, for the record only
set own_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set own_area [expr {$own_area + $area}]
    }
}
if {$macro_area > 0} {
    set free [expr {[$core dx] * double([$core dy]) - $macro_area}]
    puts [format "INFO  own_cells/%s  %.1f um2 of cells and taps over %.1f um2 of core outside the macros, %.1f%%" \
        $level [expr {$own_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [expr {100.0 * $own_area / $free}]]
}

# -----------------------------------------------------------------------------
# Channels between partitions
# -----------------------------------------------------------------------------

# A channel is the gap between two partitions that face each other with no
# third one between them, measured across the facing edges.
proc facing {first second axis} {
    set low  [expr {$axis eq "x" ? "yMin" : "xMin"}]
    set high [expr {$axis eq "x" ? "yMax" : "xMax"}]
    expr {[$first $low] < [$second $high] && [$second $low] < [$first $high]}
}

proc gap {first second axis} {
    if {$axis eq "x"} {
        return [expr {max([$second xMin] - [$first xMax], [$first xMin] - [$second xMax])}]
    }
    return [expr {max([$second yMin] - [$first yMax], [$first yMin] - [$second yMax])}]
}

if {[info exists ::env(CHANNEL_LIMIT)] && $::env(CHANNEL_LIMIT) ne ""} {
    set limit $::env(CHANNEL_LIMIT)
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getName] }
    }
    set partitions [lsort $partitions]
    if {[llength $partitions] < 2} { stop "$level: [llength $partitions] partitions placed, no channel to measure" }

    set channels 0
    foreach first $partitions {
        set first_box [[$block findInst $first] getBBox]
        foreach second $partitions {
            if {[string compare $first $second] >= 0} { continue }
            set second_box [[$block findInst $second] getBBox]
            foreach axis {x y} {
                if {![facing $first_box $second_box $axis]} { continue }
                set width [gap $first_box $second_box $axis]
                set between 0
                foreach third $partitions {
                    if {$third eq $first || $third eq $second} { continue }
                    set third_box [[$block findInst $third] getBBox]
                    if {[facing $first_box $third_box $axis] && [facing $second_box $third_box $axis] \
                        && [gap $first_box $third_box $axis] < $width && [gap $second_box $third_box $axis] < $width} {
                        set between 1
                    }
                }
                if {$between} { continue }
                incr channels
                result [expr {$width >= 0 && [microns $width] <= $limit}] channel/$first/$second \
                    [format "%.2f um across %s, at most %s um" [microns $width] $axis $limit]
            }
        }
    }
    if {$channels == 0} { stop "$level: no two partitions face each other" }
}

if {$judged == 0} { stop "$level: none of UTILIZATION, ASPECT and CHANNEL_LIMIT is set" }
exit [expr {$failed > 0}]
