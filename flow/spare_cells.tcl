# ============================================================================
# spare_cells.tcl  Spare cell clusters after global placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Cluster mix
# ----------------------------------------------------------------------------

# Rows of one cluster, from the bottom. All LVT, so that a later fix on a
# spare adds no SLVT cell.
set ::spare_rows {
  {flop SDFHx1  tie TIELOx1 inv1 INVx1 inv2 INVx2}
  {buf2 BUFx2 buf4 BUFx4 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2}
  {xor2 XOR2x1 xnor2 XNOR2x1 aoi21 AOI21x1 oai21 OAI21x1}
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a register's clock pin, through buffers, inverters
# and clock gates
proc spare_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [spare_output $net]
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Registers of the level
# ----------------------------------------------------------------------------

# At the top, global placement leaves some registers over the partitions,
# and legalization moved one of them 26 um, out of its cluster's reach.
# There the cells are legalized first, so that the grid sees where the
# registers will stand.
if {[info exists ::env(SPARE_LEGALIZE_FIRST)]} {
  detailed_placement
}

set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { continue }
  lassign [spare_center $inst] x y
  lappend registers [list $x $y [$inst getName] [spare_clock_port [$inst findITerm CLK]]]
}
if {[llength $registers] == 0} {
  utl::error FLW 951 "No register to place spare cells beside."
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc farthest {registers anchors} {
  set worst 0
  foreach register $registers {
    set near -1
    foreach anchor $anchors {
      set d [distance $register $anchor]
      if {$near < 0 || $d < $near} { set near $d }
    }
    if {$near > $worst} { set worst $near }
  }
  return $worst
}

# The register with the least summed distance to the others of a group
proc medoid {group} {
  set best ""
  set best_sum 0
  foreach candidate $group {
    set sum 0
    foreach other $group {
      incr sum [distance $candidate $other]
    }
    if {$best eq "" || $sum < $best_sum} {
      set best $candidate
      set best_sum $sum
    }
  }
  return $best
}

proc majority_clock {group} {
  set counts [dict create]
  foreach register $group {
    if {[lindex $register 3] ne ""} { dict incr counts [lindex $register 3] }
  }
  set best ""
  dict for {clock count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} { set best $clock }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clusters beside named registers
# ----------------------------------------------------------------------------

set anchors {}
set purposes {}
foreach patterns $::env(SPARE_EXTRA) {
  set group {}
  foreach register $registers {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $register 2]]} {
        lappend group $register
        break
      }
    }
  }
  if {[llength $group] == 0} {
    utl::error FLW 952 "No register matches $patterns, which should get a spare cluster."
  }
  lappend anchors [medoid $group]
  lappend purposes [lindex $patterns 0]
}

# ----------------------------------------------------------------------------
# Grid over the level's own logic
# ----------------------------------------------------------------------------

# Points of a diamond lattice, each of which covers the square tilted by 45
# degrees that reaches the pitch in Manhattan distance, are taken to the
# nearest register so that every cluster stands in the logic. Points that
# the others make redundant are dropped, the extra clusters kept. Pitches
# and offsets of the lattice are tried in turn, and the grid with the
# fewest clusters that keeps every register within reach is taken.
set reach [expr {round($::env(SPARE_GRID_REACH) * $dbu)}]
set xs [lmap register $registers {lindex $register 0}]
set ys [lmap register $registers {lindex $register 1}]
set x_low  [tcl::mathfunc::min {*}$xs]
set x_high [tcl::mathfunc::max {*}$xs]
set y_low  [tcl::mathfunc::min {*}$ys]
set y_high [tcl::mathfunc::max {*}$ys]

proc lattice {registers pitch x_start y_start x_high y_high} {
  set grid {}
  for {set row 0} {$y_start + ($row - 1) * $pitch <= $y_high} {incr row} {
    for {set column [expr {$row % 2}]} {$x_start + ($column - 1) * $pitch <= $x_high} {incr column 2} {
      set point [list [expr {$x_start + $column * $pitch}] [expr {$y_start + $row * $pitch}]]
      set nearest ""
      foreach register $registers {
        if {$nearest eq "" || [distance $register $point] < [distance $nearest $point]} {
          set nearest $register
        }
      }
      if {[distance $nearest $point] <= $pitch} {
        lappend grid $nearest
      }
    }
  }
  return [lsort -unique $grid]
}

set best ""
foreach scale {1.5 1.4 1.3 1.2 1.1 1.0 0.9 0.8} {
  set pitch [expr {round($reach * $scale)}]
  foreach x_offset {0 0.5 1 1.5} {
    foreach y_offset {0 0.5} {
      set grid [lattice $registers $pitch [expr {round($x_low - $x_offset * $pitch)}] \
                  [expr {round($y_low - $y_offset * $pitch)}] $x_high $y_high]
      if {[farthest $registers [concat $anchors $grid]] > $reach} { continue }
      set kept {}
      for {set index 0} {$index < [llength $grid]} {incr index} {
        set others [concat $anchors $kept [lrange $grid [expr {$index + 1}] end]]
        if {[llength $others] == 0 || [farthest $registers $others] > $reach} {
          lappend kept [lindex $grid $index]
        }
      }
      if {$best eq "" || [llength $kept] < [llength $best]} {
        set best $kept
      }
    }
  }
}
if {$best eq ""} {
  utl::error FLW 953 "No grid of spare clusters brings every register within reach."
}
foreach point $best {
  lappend anchors $point
  lappend purposes grid
}
set worst [farthest $registers $anchors]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set listing [open $::env(RESULTS_DIR)/spare_clusters.txt w]
set logic_spares {}
set cluster 0

foreach anchor $anchors purpose $purposes {
  incr cluster
  set prefix [format "spare_c%02d" $cluster]
  lassign $anchor anchor_x anchor_y

  # The flop takes the clock that most registers within reach have, on the
  # port's own net, so that the tree gives it an ungated leaf.
  set near {}
  foreach register $registers {
    if {[distance $register $anchor] <= $reach} { lappend near $register }
  }
  set clock [majority_clock $near]
  if {$clock eq ""} {
    utl::error FLW 954 "No clocked register lies near spare cluster $cluster."
  }
  set clock_net [[$block findBTerm $clock] getNet]

  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set y [expr {$anchor_y - $row_height * [llength $::spare_rows] / 2}]
  foreach row $::spare_rows {
    set width 0
    foreach {kind cell} $row {
      incr width [[$db findMaster ${cell}_ASAP7_75t_L] getWidth]
    }
    set x [expr {$anchor_x - $width / 2}]
    foreach {kind cell} $row {
      set master [$db findMaster ${cell}_ASAP7_75t_L]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]

      switch $kind {
        tie {
          [$inst findITerm L] connect $tie_net
          lappend logic_spares $inst
        }
        flop {
          [$inst findITerm D] connect $tie_net
          [$inst findITerm CLK] connect $clock_net
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
              $iterm connect $tie_net
            }
          }
          lappend logic_spares $inst
        }
      }
    }
    incr y $row_height
  }
  puts $listing [format "cluster %02d %.2f %.2f %s %s" $cluster \
    [expr {double($anchor_x) / $dbu}] [expr {double($anchor_y) / $dbu}] $purpose $clock]
}
close $listing

# Logic spares and their ties are kept from repair. The flops are not, since
# a kept flop stops the tree builder.
foreach inst $logic_spares {
  set_dont_touch [get_cells [$inst getName]]
}
set_dont_touch [get_nets spare_c*_low]
global_connect

utl::info FLW 955 [format "%d spare clusters, every register within %.1f um of one." \
  $cluster [expr {double($worst) / $dbu}]]
