# ============================================================================
# cts_repair.tcl  SRAM clocks on the register tree, then timing repair
# ============================================================================

set block [ord::get_db_block]

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net of the clock port that reaches this net through buffers alone, or
# an empty string behind a clock gate or other logic.
proc ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver [output_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Leaf buffers of the register tree
# ----------------------------------------------------------------------------

# A leaf buffer drives register clock pins and reaches its clock port
# through buffers alone, so it is not behind a clock gate.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { continue }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0} { continue }
  set root [ungated_root [[$inst findITerm A] getNet]]
  if {$root ne ""} {
    lappend leaves [list $inst $root]
  }
}

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own, placed at its clock pin and fed from
# the root of the tree that holds the nearest leaf. The SRAM then clocks
# about 50 ps (FF) to 85 ps (SS) ahead of its registers, which meets its
# 50 ps input hold requirement without the two hold buffers that each input
# took when it was fed beside the leaf, and the setup of its inputs (+485 ps
# at SS and 0.833 ns) and of its read data (+490 ps) pay for it. The SRAM
# clock pin has the load of about forty register clock pins, so the buffer
# is the tree's largest.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach {name root} $::sram_clocks {
  set sram [$block findInst $name]
  set pin  [$sram findITerm clk]
  lassign [center [$pin getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach entry $leaves {
    lassign $entry leaf leaf_root
    if {$leaf_root ne $root} { continue }
    lassign [center [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 962 "No leaf of the $root tree can take the clock of $name."
  }

  incr index
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  set feed [[$best findITerm A] getNet]
  while {[llength [$feed getBTerms]] == 0} {
    set driver [output_iterm $feed]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { break }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  utl::info FLW 963 [format "%s clocked from %s, the root above leaf %s %.1f um away" $name \
    [$feed getName] [$best getName] [expr {double($best_distance) / [$block getDefUnits]}]]
}
global_connect

source [file join [file dirname [info script]] scan_reorder.tcl]

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# The constraints are read again with the tree built, so that the port
# delays count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

# Power recovery: cells are downsized where setup keeps POWER_SETUP_MARGIN
# at the slow corner, and hold is repaired again behind it.
if {[info exists ::env(POWER_SETUP_MARGIN)]} {
  repair_timing -recover_power 100 -setup_margin $::env(POWER_SETUP_MARGIN) -skip_vt_swap
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
report_clock_skew
