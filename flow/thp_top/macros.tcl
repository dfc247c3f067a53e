# ============================================================================
# macros.tcl  Partitions as a precoder array and an equalizer strip
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc partition {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    utl::error FLW 951 "$name is not a hardened partition in this netlist."
  }
  return $inst
}

set precoders {}
foreach lane {0 1 2 3} {
  lappend precoders [partition $block u_precoder$lane]
}
set equalizer [partition $block u_equalizer]

set channel    [expr {round($::env(PARTITION_CHANNEL) * $dbu)}]
set south_rows [expr {round($::env(SOUTH_ROWS) * $dbu)}]
set east_rows  [expr {round($::env(EAST_ROWS) * $dbu)}]

set precoder_width   [[[lindex $precoders 0] getMaster] getWidth]
set precoder_height  [[[lindex $precoders 0] getMaster] getHeight]
set equalizer_width  [[$equalizer getMaster] getWidth]
set equalizer_height [[$equalizer getMaster] getHeight]

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

# The array is packed against the equalizer strip on the east side, with the
# DAC rows beyond it and a margin of rows along the south edge. What is left
# on the west side is the strip for the top's own logic, and the rows on the
# north side are a margin for the write bus to the north precoders.
set equalizer_x [expr {[$core xMax] - $east_rows - $equalizer_width}]
set east_x      [expr {$equalizer_x - $channel - $precoder_width}]
set west_x      [expr {$east_x - $channel - $precoder_width}]
set south_y     [expr {[$core yMin] + $south_rows}]
set north_y     [expr {$south_y + $precoder_height + $channel}]
set array_top   [expr {$north_y + $precoder_height}]
set equalizer_y [expr {$south_y + ($array_top - $south_y - $equalizer_height) / 2}]

if {$west_x <= [$core xMin] || $array_top >= [$core yMax]} {
  utl::error FLW 952 "The partitions do not fit in the core."
}

# The die is set in the configuration, and the rows that it leaves north of
# the array must be the ones asked for.
set north_rows [expr {round($::env(NORTH_ROWS) * $dbu)}]
if {[$core yMax] - $array_top != $north_rows} {
  utl::error FLW 955 [format "The core leaves %.3f um north of the array, not the %.3f um of NORTH_ROWS." \
    [microns [expr {[$core yMax] - $array_top}]] [microns $north_rows]]
}

set placements [list \
  [lindex $precoders 0] $west_x      $north_y \
  [lindex $precoders 1] $east_x      $north_y \
  [lindex $precoders 2] $west_x      $south_y \
  [lindex $precoders 3] $east_x      $south_y \
  $equalizer            $equalizer_x $equalizer_y]

foreach {inst x y} $placements {
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation R0
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 953 [format "%s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The channels are kept for the wires and repeaters between partitions. Soft
# blockages keep the top's own logic out of them during global placement,
# while buffers can still be legalized there.
set array_right [expr {$east_x + $precoder_width}]
set channels [list \
  [expr {$west_x + $precoder_width}] $south_y [expr {$east_x}] $array_top \
  $west_x [expr {$south_y + $precoder_height}] $array_right $north_y \
  $array_right $south_y $equalizer_x $array_top]

foreach {x_low y_low x_high y_high} $channels {
  set blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
  $blockage setSoft
}

utl::info FLW 954 [format "West strip %.2f um wide, north strip %.2f um high" \
  [microns [expr {$west_x - [$core xMin]}]] [microns [expr {[$core yMax] - $array_top}]]]
