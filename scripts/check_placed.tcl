# =============================================================================
# check_placed.tcl  Constraints, macros and supplies of a placed stage
# =============================================================================

set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "FAIL  $text"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set settings [open $::env(SETTINGS)]
while {[gets $settings line] >= 0} {
    if {[regexp {^([A-Z_]+): ?(.*)$} $line -> name value]} { dict set flow $name $value }
}
close $settings
if {![dict exists $flow SLOW_LIB_FILES]} { error "check_placed.tcl: no SLOW_LIB_FILES in $::env(SETTINGS)" }

foreach lib [dict get $flow SLOW_LIB_FILES] { read_liberty $lib }
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Every query of the constraints is watched while they are read, so that a
# name that matches nothing is counted even where the command goes on.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ""
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::sta::QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
read_sdc $::env(STAGE_SDC)
foreach query $unmatched { fail "constraint matches nothing: $query" }

set report $::env(REPORT_DIR)/unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report
set lines [open $report]
set text [read $lines]
close $lines
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $text -> count] && $count > 0} {
    fail "$count unconstrained endpoints, listed in $report"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
        fail "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name has the orientation [$inst getOrient]"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        } elseif {[$net getName] ni $supplies} {
            lappend supplies [$net getName]
        }
    }
}
if {![llength $supplies]} { fail "no supply net reaches any cell" }

# Cells after global placement stand off the rows, so only the grid itself
# is held to be in one piece here.
foreach net $supplies {
    if {[catch {check_power_grid -net $net -floorplanning} result]} {
        fail "supply net $net is not one connected grid: $result"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

puts "check_placed: [llength $macros] macros, supplies [join $supplies {, }]"
if {$failures} {
    puts "check_placed: $failures failures"
    exit 1
}
puts "check_placed: PASS"
