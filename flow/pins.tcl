# ============================================================================
# pins.tcl  Pin regions by edge, clear of edge macros
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Each entry of PIN_EDGES names an edge and a list of port patterns. A
# pattern is a glob over port names, in which brackets stand for themselves,
# or name[first:last] for a run of bus bits. Entries that share an edge split
# its free length in the order given, north to south on the side edges and
# west to east on the others. An edge may be narrowed to the part that lies
# beyond every macro: top:west and bottom:west end 2 um short of the
# westmost macro, top:east and bottom:east begin 2 um past the eastmost one,
# and left:north, left:south, right:north and right:south likewise.
proc expand_ports {block patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(.+)\[(\d+):(\d+)\]$} $pattern -> base first last]} {
      set step [expr {$first <= $last ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "${base}\[$bit\]"
      }
    } else {
      foreach bterm [$block getBTerms] {
        if {[string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} {
          lappend names [$bterm getName]
        }
      }
    }
  }
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 911 "PIN_EDGES names $name, which is not a port."
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Free length of each edge
# ----------------------------------------------------------------------------

# A macro that stands within 2 um of a core edge closes that part of the die
# edge, because the pins would have to pass through it on M4.
set corner_gap [expr {2 * $dbu}]
set near_edge  [expr {2 * $dbu}]
set spans [dict create \
  left   [list [list [expr {[$die yMin] + $corner_gap}] [expr {[$die yMax] - $corner_gap}]]] \
  right  [list [list [expr {[$die yMin] + $corner_gap}] [expr {[$die yMax] - $corner_gap}]]] \
  top    [list [list [expr {[$die xMin] + $corner_gap}] [expr {[$die xMax] - $corner_gap}]]] \
  bottom [list [list [expr {[$die xMin] + $corner_gap}] [expr {[$die xMax] - $corner_gap}]]]]

proc cut_span {spans edge low high} {
  set kept {}
  foreach span [dict get $spans $edge] {
    lassign $span begin end
    if {$high <= $begin || $low >= $end} {
      lappend kept $span
      continue
    }
    if {$low > $begin} { lappend kept [list $begin $low] }
    if {$high < $end}  { lappend kept [list $high $end] }
  }
  dict set spans $edge $kept
  return $spans
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set low_y  [expr {[$box yMin] - $near_edge}]
  set high_y [expr {[$box yMax] + $near_edge}]
  set low_x  [expr {[$box xMin] - $near_edge}]
  set high_x [expr {[$box xMax] + $near_edge}]
  if {[$box xMin] - [$core xMin] <= $near_edge} { set spans [cut_span $spans left   $low_y $high_y] }
  if {[$core xMax] - [$box xMax] <= $near_edge} { set spans [cut_span $spans right  $low_y $high_y] }
  if {[$core yMax] - [$box yMax] <= $near_edge} { set spans [cut_span $spans top    $low_x $high_x] }
  if {[$box yMin] - [$core yMin] <= $near_edge} { set spans [cut_span $spans bottom $low_x $high_x] }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The macros' outer bounds, for the narrowed edges
set macro_box {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {$macro_box eq ""} {
    set macro_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $macro_box x0 y0 x1 y1
    set macro_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}

proc narrow {spans edge part macro_box near_edge} {
  set axis_edges [dict create top {west east} bottom {west east} left {south north} right {south north}]
  if {$part ni [dict get $axis_edges $edge]} {
    utl::error FLW 915 "PIN_EDGES narrows the $edge edge to '$part', which is not a part of it."
  }
  if {$macro_box eq ""} {
    utl::error FLW 916 "PIN_EDGES narrows the $edge edge to its $part part, but no macro is placed."
  }
  lassign $macro_box x0 y0 x1 y1
  switch $part {
    west  { set low -1e12; set high [expr {$x0 - $near_edge}] }
    south { set low -1e12; set high [expr {$y0 - $near_edge}] }
    east  { set low [expr {$x1 + $near_edge}]; set high 1e12 }
    north { set low [expr {$y1 + $near_edge}]; set high 1e12 }
  }
  set kept {}
  foreach span [dict get $spans $edge] {
    lassign $span begin end
    set begin [expr {max($begin, $low)}]
    set end   [expr {min($end, $high)}]
    if {$end > $begin} { lappend kept [list $begin $end] }
  }
  return $kept
}

set groups [dict create]
foreach {edge patterns} $::env(PIN_EDGES) {
  dict lappend groups $edge [expand_ports $block $patterns]
}

set placed {}
dict for {name port_lists} $groups {
  lassign [split $name :] edge part
  if {![dict exists $spans $edge]} {
    utl::error FLW 917 "PIN_EDGES names the edge '$name'."
  }
  set edge_spans [dict get $spans $edge]
  if {$part ne ""} {
    set edge_spans [narrow $spans $edge $part $macro_box $near_edge]
  }
  # The longest free span takes the pins of this edge.
  set best {}
  foreach span $edge_spans {
    if {$best eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $span
    }
  }
  if {$best eq ""} {
    utl::error FLW 912 "No free length on the $name edge."
  }
  lassign $best begin end
  set count [llength $port_lists]
  set length [expr {double($end - $begin) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    # Side edges fill from the north, so the first entry takes the top.
    if {$edge in {left right}} {
      set high [expr {$end - $index * $length}]
      set low  [expr {$high - $length}]
    } else {
      set low  [expr {$begin + $index * $length}]
      set high [expr {$low + $length}]
    }
    set ports [lindex $port_lists $index]
    set region [format "%s:%.3f-%.3f" $edge [expr {$low / $dbu}] [expr {$high / $dbu}]]
    set_io_pin_constraint -region $region -pin_names $ports
    utl::info FLW 913 "[llength $ports] pins on $region"
    lappend placed {*}$ports
  }
}

# ----------------------------------------------------------------------------
# Every signal port has an edge
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getName] ni $placed} {
    utl::error FLW 914 "Port [$bterm getName] has no edge in PIN_EDGES."
  }
}
