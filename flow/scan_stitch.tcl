# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ============================================================================

# The spare flops join the chains, so their clusters come first.
source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [output_iterm $net]
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 931 "Clock of [[$iterm getInst] getName] comes from logic ([$inst getName])."
    }
  }
  utl::error FLW 932 "Clock of [[$iterm getInst] getName] reaches no port."
}

# The net that carries an input port into the core: the port net itself, or
# the output of the port buffer where that is its only load.
proc core_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "Port $port is missing."
  }
  set net [$bterm getNet]
  set loads [input_iterms $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Chains and their clocks
# ----------------------------------------------------------------------------

set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set chain_count  [llength $chain_clocks]
set scan_inputs  [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] {scan_in\[*\]}]]
set scan_outputs [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] {scan_out\[*\]}]]

# Chains are stitched from bit 0 on. Higher bits, if any, belong to chains
# that the RTL wires through a partition.
if {$scan_inputs < $chain_count || $scan_outputs < $chain_count} {
  utl::error FLW 934 "SCAN_CHAIN_CLOCKS gives $chain_count chains, the ports give $scan_inputs in and $scan_outputs out."
}

set flops_by_clock [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni $chain_clocks} {
    utl::error FLW 935 "[$inst getName] is clocked by $clock, which has no chain."
  }
  dict lappend flops_by_clock $clock $inst
  incr flop_count
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# The flops of one clock are cut into vertical bands, one for each of its
# chains, taken west to east in the order of the chains' scan pins. In its
# band a chain climbs the western half and comes down the eastern half in
# strips of 2 um, so that it starts and ends near its pins on the south edge.
set strip [expr {2 * [$block getDefUnits]}]

proc strip_order {flops strip rising} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list [expr {$rising ? $row : -$row}] $along $inst]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
}

proc pin_x {block port} {
  set box [[$block findBTerm $port] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set chains [dict create]
dict for {clock flops} $flops_by_clock {
  set indices {}
  for {set index 0} {$index < $chain_count} {incr index} {
    if {[lindex $chain_clocks $index] eq $clock} {
      lappend indices [list $index [expr {[pin_x $block "scan_in\[$index\]"] + [pin_x $block "scan_out\[$index\]"]}]]
    }
  }
  set indices [lmap entry [lsort -integer -index 1 $indices] {lindex $entry 0}]
  set by_x [lmap entry [lsort -integer -index 0 [lmap inst $flops {list [lindex [center $inst] 0] $inst}]] {lindex $entry 1}]

  set bands [llength $indices]
  set total [llength $by_x]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $total / $bands}]
    set last  [expr {($band + 1) * $total / $bands - 1}]
    set members [lrange $by_x $first $last]
    set middle [expr {[llength $members] / 2}]
    set order [concat \
      [strip_order [lrange $members 0 [expr {$middle - 1}]] $strip 1] \
      [strip_order [lrange $members $middle end] $strip 0]]
    dict set chains [lindex $indices $band] $order
  }
}

# ----------------------------------------------------------------------------
# Chain rules
# ----------------------------------------------------------------------------

dict for {index order} $chains {
  if {[llength $order] > $::env(SCAN_MAX_LENGTH)} {
    utl::error FLW 936 "Chain $index holds [llength $order] flops, over $::env(SCAN_MAX_LENGTH)."
  }
  if {[llength $order] == 0} {
    utl::error FLW 937 "Chain $index holds no flop."
  }

  # A chain must not end on the first stage of a synchronizer, so the nearest
  # other flop changes places with it.
  if {[string match $::env(SCAN_NO_END) [[lindex $order end] getName]]} {
    for {set position [expr {[llength $order] - 2}]} {$position >= 0} {incr position -1} {
      if {![string match $::env(SCAN_NO_END) [[lindex $order $position] getName]]} { break }
    }
    if {$position < 0} {
      utl::error FLW 938 "Chain $index holds only synchronizer first stages."
    }
    set last [lindex $order end]
    lset order end [lindex $order $position]
    lset order $position $last
    dict set chains $index $order
  }
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The enable reaches the flops through a tree of buffers, each placed at the
# middle of the flops or buffers that it drives. Left to repair, the net
# became a string of forty buffers in a row. The buffers that drive other
# buffers span longer wires and are larger. The hook runs inside a proc, so
# the tree's settings are global.
set ::enable_fanout 24
set ::enable_reach  [expr {40 * [$block getDefUnits]}]
set ::enable_leaf   [$db findMaster BUFx4_ASAP7_75t_L]
set ::enable_branch [$db findMaster BUFx8_ASAP7_75t_L]
set ::enable_count  0

proc middle {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [center [$pin getInst]] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc span {pins} {
  set xs [lmap pin $pins {lindex [center [$pin getInst]] 0}]
  set ys [lmap pin $pins {lindex [center [$pin getInst]] 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Halves a set of pins across its longer side.
proc split_pins {pins} {
  lassign [span $pins] width height
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap pin $pins {list [lindex [center [$pin getInst]] $axis] $pin}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Returns the input pin of a new buffer that drives the given pins, after
# splitting them into quarters until a quarter fits one buffer. A quarter
# whose pins lie far apart, as in the top's separate strips, is split again
# so that repair does not string repeaters along its net.
proc enable_tree {block pins} {
  global enable_fanout enable_reach enable_leaf enable_branch enable_count
  set master $enable_leaf
  lassign [span $pins] width height
  if {[llength $pins] > $enable_fanout || ([llength $pins] > 1 && $width + $height > $enable_reach)} {
    set master $enable_branch
    set inputs {}
    foreach half [split_pins $pins] {
      foreach quarter [split_pins $half] {
        if {[llength $quarter] > 0} {
          lappend inputs [enable_tree $block $quarter]
        }
      }
    }
    set pins $inputs
  }
  incr enable_count
  set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$enable_count"]
  set net [odb::dbNet_create $block "scan_enable_$enable_count"]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation {*}[middle $pins]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

set enable_pins {}
dict for {index order} $chains {
  foreach inst $order {
    lappend enable_pins [$inst findITerm SE]
  }
}
[enable_tree $block $enable_pins] connect [core_net $block scan_en]
set_dont_touch [get_cells scan_enable_buffer_*]
utl::info FLW 941 "scan_en drives [llength $enable_pins] flops through $::enable_count buffers."

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set ties {}

dict for {index order} $chains {
  set net [core_net $block "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${index}_[$inst getId]"]
      $qn connect $net
    }
  }

  # scan_out is tied low in the RTL. The tie is cut off at the last buffer
  # before the port, and the chain drives that buffer instead.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set stage $port_net
  set driver [output_iterm $stage]
  set cut ""
  while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set cut [[$driver getInst] findITerm A]
    set stage [$cut getNet]
    set driver [output_iterm $stage]
  }
  if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 939 "scan_out\[$index\] is not tied off, so the chain cannot end on it."
  }
  lappend ties [$driver getInst]
  if {$cut eq ""} {
    $driver disconnect
    set buffer [odb::dbInst_create $block $buffer_master "scan_out${index}_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set location [center [lindex $order end]]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  } else {
    $cut disconnect
    $cut connect $net
  }
}

foreach tie [lsort -unique $ties] {
  set tie_net [[lindex [$tie getITerms] 0] getNet]
  set loads {}
  foreach iterm [$tie getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend loads {*}[input_iterms [$iterm getNet]]
    }
  }
  if {[llength $loads] == 0} {
    odb::dbInst_destroy $tie
  }
}

global_connect

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {index order} [lsort -stride 2 -integer -index 0 $chains] {
  puts $report "chain $index clock [lindex $chain_clocks $index] length [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report

# The tree stage reorders the chains and rewrites the list, so it reads
# this copy and can be run again on its own.
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_stitched.txt

utl::info FLW 940 "Stitched $flop_count flops into $chain_count chains."
