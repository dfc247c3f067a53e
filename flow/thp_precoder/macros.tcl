# ============================================================================
# macros.tcl  Pattern table SRAMs at the west and east edges
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(RAM_NAME)} {
    lappend rams [$inst getName]
  }
}
set rams [lsort $rams]
if {[llength $rams] != 2} {
  utl::error FLW 901 "Expected two $::env(RAM_NAME) instances, found [llength $rams]."
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The pin column is on the left edge of the master, so the west SRAM is
# mirrored about the y axis and both columns face the loop logic. Both stand
# flush with their side and the north core edge, because a row stub beside a
# macro gets no tap and the side pins need one free stretch of edge.
set master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width  [$master getWidth]
set ram_height [$master getHeight]

set north_y [expr {[$core yMax] - $ram_height}]
set east_x  [expr {[$core xMax] - $ram_width}]

set placements [list \
  [lindex $rams 0] [$core xMin] $north_y MY \
  [lindex $rams 1] $east_x      $north_y R0]

# place_macro puts the pins on the routing tracks, which can push a macro a
# fraction of a track out of the core. It then goes one M4 pitch back in, too
# little for a row to fit beside it.
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]

foreach {name x y orient} $placements {
  set inst [$block findInst $name]
  for {set try 0} {$try < 3} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -orientation $orient
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax]} { set y [expr {$y - $pitch}]; continue }
    if {[$box xMax] > [$core xMax]} { set x [expr {$x - $pitch}]; continue }
    if {[$box xMin] < [$core xMin]} { set x [expr {$x + $pitch}]; continue }
    break
  }
  if {$try == 3} {
    utl::error FLW 903 "$name cannot be put on track inside the core."
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 902 [format "%s at (%.3f %.3f) to (%.3f %.3f) %s" $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getOrient]]
}
