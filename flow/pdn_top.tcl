# ============================================================================
# pdn_top.tcl  Top power mesh, spines and via stacks
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Partition rows
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Centre of the bounding box of a master's pins on one supply net, and the
# centres of its straps, from the master's origin.
proc supply_pins {master net} {
  set boxes {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  return $boxes
}

proc supply_centre {master net} {
  set boxes [supply_pins $master $net]
  set x_low  [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_low  [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
}

proc strap_centres {master net} {
  return [lsort -integer -unique [lmap box [supply_pins $master $net] {expr {([$box xMin] + [$box xMax]) / 2}}]]
}

set partition_masters {thp_precoder thp_equalizer}
if {[info exists ::env(PARTITION_MASTERS)]} {
  set partition_masters $::env(PARTITION_MASTERS)
}

set partitions {}
set masters    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $partition_masters} {
    lappend partitions $inst
    if {$master ni $masters} {
      lappend masters $master
    }
  }
}
if {[llength $partitions] == 0} {
  utl::error FLW 991 "The top holds no hardened partition."
}

# A partition's supply current enters at the centre of its M5 strap pins,
# and each micron of a 0.12 um M5 strap between a via and that centre adds
# almost 4 ohm. So a pair of M6 spines runs along every partition's centre
# row. The equalizer's centre lies midway between the two precoder rows, so
# one spine pitch serves all three.
set rows {}
foreach inst $partitions {
  set row [expr {[[$inst getBBox] yMin] + [lindex [supply_centre [$inst getMaster] VDD] 1]}]
  if {$row ni $rows} {
    lappend rows $row
  }
}
set rows        [lsort -integer $rows]
set first_row   [lindex $rows 0]
set spine_pitch [expr {([lindex $rows end] - $first_row) / 2}]
if {$spine_pitch <= 0} {
  utl::error FLW 992 "The partitions stand in one row, which gives no spine pitch."
}
foreach row $rows {
  if {($row - $first_row) % $spine_pitch != 0} {
    utl::error FLW 993 [format "Partition row at %.3f um is off the %.3f um spine pitch." \
      [microns $row] [microns $spine_pitch]]
  }
}

# ----------------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------------

# The M6 and M7 widths are the largest of their width tables, below the
# deck's 640 nm limit. The M8 straps of each centre row stand 0.5 um either
# side of it. M8 repeats at a quarter of the spine pitch and M9 every 8 um.
set spine_width    0.544
set spine_spacing  0.072
set column_width   0.544
set column_spacing 0.2
set m8_width       1.6
set m8_spacing     1.0
set m8_pitch       [expr {[microns $spine_pitch] / 4}]
set m9_width       1.6
set m9_spacing     2.4
set m9_pitch       8.0

# Offsets run from the core edge to the centre of the first (VSS) strap.
set row_offset   [microns [expr {$first_row - [$core yMin]}]]
set spine_offset [expr {fmod($row_offset - ($spine_width + $spine_spacing) / 2, [microns $spine_pitch])}]
set m8_offset    [expr {fmod($row_offset - ($m8_width + $m8_spacing) / 2, $m8_pitch)}]

# The M9 straps are placed from the bump array, which the sign-off's supply
# points are also written from, so that every bump column of each rail stands
# on a strap of its own net. VSS comes first in each pair.
source $::env(BUMP_ARRAY)

set core_x0    [microns [$core xMin]]
set pair_pitch [expr {$m9_width + $m9_spacing}]
set m9_offset  [expr {fmod($bump_vdd_x_um - $core_x0 - $pair_pitch, $m9_pitch)}]
set m9_vss_x0  [expr {$core_x0 + $m9_offset}]

foreach {net column} [list VDD $bump_vdd_x_um VSS [expr {$bump_vdd_x_um + $bump_stagger_um}]] {
  set first_strap [expr {$net eq "VSS" ? $m9_vss_x0 : $m9_vss_x0 + $pair_pitch}]
  foreach pitch [list $bump_pitch_um [expr {$column - $first_strap}]] {
    set remainder [expr {fmod($pitch, $m9_pitch)}]
    if {min($remainder, $m9_pitch - $remainder) > 0.001} {
      utl::error FLW 995 [format "%s bumps at x = %.3f um, %.3f um apart, miss the %s M9 straps at %.3f um pitch." \
        $net $column $bump_pitch_um $net $m9_pitch]
    }
  }
}

utl::info FLW 994 [format "Spines at %.3f um pitch from %.3f um, M8 at %.3f um pitch, M9 from %.3f um" \
  [microns $spine_pitch] [microns $first_row] $m8_pitch $m9_offset]

# ----------------------------------------------------------------------------
# Mesh and the top's own rows
# ----------------------------------------------------------------------------

# The rows get the same rails and M5 straps as a partition. The M9 straps
# carry the supply pins, which stand for the bumps of the chip. Over the
# partitions their own grids take the place of the M7 columns.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe  -grid core -layer M6 -width $spine_width -spacing $spine_spacing \
  -pitch [microns $spine_pitch] -offset $spine_offset
add_pdn_stripe  -grid core -layer M7 -width $column_width -spacing $column_spacing -pitch 10.8 -offset 5.0
add_pdn_stripe  -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe  -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# The default cut arrays on V6 stand 34 nm apart, where the deck wants 45 nm,
# and those on V8 break its spacing too, so both are given a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Each partition presents its M5 straps as supply pins. The spines land on
# them, and M7 columns join the spines to M8. The columns stand over every
# second strap pair, which leaves the top's signals most of M7 over the
# partitions, and the VSS and VDD columns stand either side of the pair, so
# that each sits within 0.3 um of its own strap.
foreach master $masters {
  set name         [$master getName]
  set vss_straps   [strap_centres $master VSS]
  set vdd_straps   [strap_centres $master VDD]
  set column_pitch [microns [expr {[lindex $vdd_straps 2] - [lindex $vdd_straps 0]}]]
  set pair_centre  [microns [expr {([lindex $vss_straps 0] + [lindex $vdd_straps 0]) / 2}]]
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $name -starts_with GROUND \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe  -grid $name -layer M7 -width $column_width -spacing $column_spacing \
    -pitch $column_pitch -offset [expr {$pair_centre - ($column_width + $column_spacing) / 2}]
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8}
}
