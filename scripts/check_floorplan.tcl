# ============================================================================
# check_floorplan.tcl  Placed layout against floorplan and scan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Utilization is cells, taps and macros over the core, in percent, with its
# allowed window. Edges list port patterns, and ordered groups must run
# north to south on a side edge or west to east on the others. The enable
# depth bounds the buffers between scan_en and a flop. At the top the enable
# runs about 300 um from its pin to the farthest flop, and placement repair
# puts a repeater on it every 40 um or so, which a partition never needs.
set targets {
  thp_precoder {
    utilization  {52 3}
    enable_depth 8
    top_layer    M5
    supply_pins  M5
    chains       {dsp_clk dsp_clk dsp_clk}
    edges {
      left   {in_level* in_training in_swap}
      right  {out_sample* out_swap}
      top    {wr_*}
      bottom {dsp_clk dsp_rst_n scan_*}
    }
    ordered {}
  }
  thp_equalizer {
    utilization  {58 3}
    enable_depth 8
    top_layer    M5
    supply_pins  M5
    chains       {dsp_clk dsp_clk dsp_clk dsp_clk}
    edges {
      left   {in_sample* in_swap*}
      right  {out_sample*}
      top    {wr_*}
      bottom {dsp_clk dsp_rst_n scan_*}
    }
    ordered {
      left  {in_sample[0:7] in_sample[8:15] in_sample[16:23] in_sample[24:31]}
      right {out_sample[0:15] out_sample[16:31] out_sample[32:47] out_sample[48:63]}
    }
  }
  thp_precoder_par {
    utilization  {51.5 0.5}
    enable_depth 8
    top_layer    M5
    supply_pins  M5
    chains       {dsp_clk dsp_clk dsp_clk}
    edges {
      left   {in_level* in_training in_swap}
      right  {out_sample* out_swap}
      top    {wr_* par_*}
      bottom {dsp_clk dsp_rst_n scan_*}
    }
    ordered {}
  }
  thp_top {
    utilization  {}
    enable_depth 14
    top_layer    M7
    supply_pins  M9
    chains       {dsp_clk dsp_clk cfg_clk}
    edges {
      left   {pcs_*}
      right  {dac_*}
      top:west    {bc_* ring_* cfg_clk cfg_rst_n}
      bottom:west {dsp_clk dsp_rst_n scan_*}
    }
    ordered {
      left  {pcs_symbol[0:3] pcs_symbol[4:7] pcs_symbol[8:11] pcs_symbol[12:15]}
      right {dac_sample[0:15] dac_sample[16:31] dac_sample[32:47] dac_sample[48:63]}
    }
  }
  thp_top_par {
    utilization  {}
    enable_depth 14
    top_layer    M7
    supply_pins  M9
    chains       {dsp_clk dsp_clk cfg_clk dsp_clk}
    edges {
      left   {pcs_*}
      right  {dac_*}
      top:west    {bc_* ring_* cfg_clk cfg_rst_n}
      bottom:west {dsp_clk dsp_rst_n scan_*}
    }
    ordered {
      left  {pcs_symbol[0:3] pcs_symbol[4:7] pcs_symbol[8:11] pcs_symbol[12:15]}
      right {dac_sample[0:15] dac_sample[16:31] dac_sample[32:47] dac_sample[48:63]}
    }
  }
}

set max_chain        400
set max_channel      12.0
set max_enable_loads 64
set sync_first_stage *sync_meta_q*

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $name  $detail"
  } else {
    incr failed
    puts "FAIL  $name  $detail"
  }
}

proc setting {name} {
  set file [open $::env(LAYOUT_SETTINGS)]
  set text [read $file]
  close $file
  if {![regexp -line "^$name: *(.*?) *$" $text -> value]} {
    error "$::env(LAYOUT_SETTINGS) holds no $name."
  }
  return $value
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc expand_ports {block patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(.+)\[(\d+):(\d+)\]$} $pattern -> base first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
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
  return $names
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set level $::env(LEVEL)
if {![dict exists $targets $level]} {
  error "No targets for level $level."
}
set target [dict get $targets $level]

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "Level $level, die [microns [$die dx]] x [microns [$die dy]] um,\
      core [microns [$core dx]] x [microns [$core dy]] um"

# ----------------------------------------------------------------------------
# Placement and utilization
# ----------------------------------------------------------------------------

set unplaced 0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} { incr unplaced }
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master getType] in {CORE_SPACER}} { continue }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
result [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set window [dict get $target utilization]
if {$window ne ""} {
  lassign $window aim margin
  result [expr {abs($utilization - $aim) <= $margin}] utilization \
    [format "%.1f%% of the core, target %s%% within %s points" $utilization $aim $margin]
} else {
  puts [format "INFO  utilization  %.1f%% of the core" $utilization]
}
if {$macros ne ""} {
  set own_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set own_area [expr {$own_area + $area}]
    }
  }
  puts [format "INFO  own_cells  %.1f%% of the core outside the macros" \
    [expr {100.0 * $own_area / ($core_area - $macro_area)}]]
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set grid [[ord::get_db_tech] getManufacturingGrid]
set halo [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
foreach macro $macros {
  set box  [$macro getBBox]
  set name [$macro getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
  result [expr {$inside && $on_grid && $fixed}] macro/$name \
    "inside core $inside, on grid $on_grid, fixed $fixed, [$macro getOrient]"

  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} { continue }
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] \
        && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      result 0 overlap/$name "overlaps [$other getName]"
    }
  }
}

# No standard cell may stand in the row halo around a macro.
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo \
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} { puts "      [$inst getName] is inside the keep-out of [$macro getName]" }
    }
  }
}
result [expr {$intruders == 0}] keep-outs "$intruders cells within [microns $halo] um of a macro"

# ----------------------------------------------------------------------------
# Level floorplan
# ----------------------------------------------------------------------------

proc macro_named {macros name} {
  foreach macro $macros {
    if {[$macro getName] eq $name} { return $macro }
  }
  return ""
}

proc center_x {inst} { set box [$inst getBBox]; return [expr {([$box xMin] + [$box xMax]) / 2}] }
proc center_y {inst} { set box [$inst getBBox]; return [expr {([$box yMin] + [$box yMax]) / 2}] }

if {$level in {thp_precoder thp_precoder_par}} {
  # Both SRAMs flush with a side edge, so that no row fits beside them, and
  # their pin columns facing the middle.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set west ""
  set east ""
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] - [$core xMin] < $row_height} { set west $macro }
    if {[$core xMax] - [$box xMax] < $row_height} { set east $macro }
  }
  result [expr {[llength $macros] == 2 && $west ne "" && $east ne ""}] sram/flush \
    "[llength $macros] SRAMs, flush west [expr {$west ne ""}], flush east [expr {$east ne ""}]"
  if {$west ne "" && $east ne ""} {
    result [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] sram/orientation \
      "west [$west getOrient], east [$east getOrient], pin columns must face inward"
  }
}

if {$level in {thp_top thp_top_par}} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result [expr {$aspect >= 1.9 && $aspect <= 2.1}] die/aspect [format "%.3f:1, west to east, window 1.9 to 2.1" $aspect]

  set lanes {}
  foreach index {0 1 2 3} {
    lappend lanes [macro_named $macros u_precoder$index]
  }
  set equalizer [macro_named $macros u_equalizer]
  if {"" in $lanes || $equalizer eq ""} {
    result 0 partitions "u_precoder0 to 3 and u_equalizer must all be placed as blocks"
  } else {
    lassign $lanes lane0 lane1 lane2 lane3
    set array_ok [expr {[center_x $lane0] < [center_x $lane1] && [center_x $lane2] < [center_x $lane3] \
      && [center_y $lane0] > [center_y $lane2] && [center_y $lane1] > [center_y $lane3]}]
    result $array_ok partitions/array "lane 0 north-west, 1 north-east, 2 south-west, 3 south-east"
    set strip_ok [expr {[[$equalizer getBBox] xMin] > [[$lane1 getBBox] xMax] \
      && [[$equalizer getBBox] xMin] > [[$lane3 getBBox] xMax]}]
    result $strip_ok partitions/equalizer "east of the precoder array"

    set channels [list \
      west  [expr {[[$lane1 getBBox] xMin] - [[$lane0 getBBox] xMax]}] \
      west  [expr {[[$lane3 getBBox] xMin] - [[$lane2 getBBox] xMax]}] \
      south [expr {[[$lane0 getBBox] yMin] - [[$lane2 getBBox] yMax]}] \
      south [expr {[[$lane1 getBBox] yMin] - [[$lane3 getBBox] yMax]}] \
      east  [expr {[[$equalizer getBBox] xMin] - max([[$lane1 getBBox] xMax], [[$lane3 getBBox] xMax])}]]
    set widest 0
    foreach {side width} $channels {
      set widest [expr {max($widest, $width)}]
    }
    result [expr {[microns $widest] <= $max_channel}] channels \
      "widest [microns $widest] um, limit $max_channel um"
  }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_edge {die bterm} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  return inside
}

# An edge may be narrowed to its part beyond every macro, as top:west.
set macro_low_x  [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] xMin}]]
set macro_high_x [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] xMax}]]
set macro_low_y  [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] yMin}]]
set macro_high_y [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] yMax}]]

proc pin_part {bterm} {
  global macro_low_x macro_high_x macro_low_y macro_high_y
  set box [$bterm getBBox]
  set parts {}
  if {[$box xMax] <= $macro_low_x}  { lappend parts west }
  if {[$box xMin] >= $macro_high_x} { lappend parts east }
  if {[$box yMax] <= $macro_low_y}  { lappend parts south }
  if {[$box yMin] >= $macro_high_y} { lappend parts north }
  return $parts
}

set wrong 0
set checked {}
foreach {name patterns} [dict get $target edges] {
  lassign [split $name :] edge part
  foreach pattern $patterns {
    if {[llength [expand_ports $block [list $pattern]]] == 0} {
      incr wrong
      puts "      $pattern matches no port"
    }
  }
  foreach name [expand_ports $block $patterns] {
    set bterm [$block findBTerm $name]
    lappend checked $name
    if {$bterm eq "NULL"} {
      incr wrong
      puts "      $name is not a port"
      continue
    }
    set actual [pin_edge $die $bterm]
    if {$actual ne $edge} {
      incr wrong
      if {$wrong <= 5} { puts "      $name is on the $actual edge, not the $edge edge" }
    } elseif {$part ne "" && $part ni [pin_part $bterm]} {
      incr wrong
      if {$wrong <= 5} { puts "      $name is on the $edge edge but not $part of the macros" }
    }
  }
}
set missing 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getName] ni $checked} {
    incr missing
    puts "      [$bterm getName] has no edge among the targets"
  }
}
result [expr {$wrong == 0 && $missing == 0}] pins/edges "$wrong on a wrong edge or missing, $missing without a target"

foreach {edge groups} [dict get $target ordered] {
  set positions {}
  set absent 0
  foreach group $groups {
    set sum 0.0
    set names [expand_ports $block [list $group]]
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        incr absent
        continue
      }
      set box [$bterm getBBox]
      set sum [expr {$sum + ($edge in {left right} ? -[$box yMin] : [$box xMin])}]
    }
    lappend positions [expr {$sum / [llength $names]}]
  }
  result [expr {$absent == 0 && $positions eq [lsort -real $positions]}] pins/order/$edge \
    "[llength $groups] lanes, north to south or west to east"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer [dict get $target top_layer]
set setting_ok [expr {[setting MAX_ROUTING_LAYER] eq $top_layer \
  && [layer_number [setting IO_PLACER_H]] <= [layer_number $top_layer] \
  && [layer_number [setting IO_PLACER_V]] <= [layer_number $top_layer]}]
result $setting_ok layers/settings \
  "signals [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], pins on [setting IO_PLACER_H] and [setting IO_PLACER_V], target $top_layer"

set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set number [[$box getTechLayer] getRoutingLevel]
      if {[[$bterm getNet] getSigType] ni {POWER GROUND} && $number > [layer_number $top_layer]} {
        incr high_pins
      }
    }
  }
}
result [expr {$high_pins == 0}] layers/pins "$high_pins signal pin shapes above $top_layer"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 5} { puts "      [$inst getName]/[[$iterm getMTerm] getName] has no net" }
    }
  }
}
result [expr {$floating == 0}] supply/connected "$floating supply pins without a net"

set supply_layer [dict get $target supply_pins]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  result [expr {$supply_layer in $layers}] supply/$net_name \
    "pins on [lsort -unique $layers], target $supply_layer"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Pins reached from a net through buffers and inverters alone.
proc reached {net} {
  set pins {}
  set ports {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT"} { lappend queue [$out getNet] }
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} { set driver $candidate }
    }
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return "none"
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { incr plain_flops }
}
result [expr {$plain_flops == 0}] scan/swap "$plain_flops flops or latches without scan"

set clocks [dict get $target chains]
set chain_count [llength $clocks]
set ports_in [llength [expand_ports $block {scan_in*}]]
set ports_out [llength [expand_ports $block {scan_out*}]]
result [expr {$ports_in >= $chain_count && $ports_out == $ports_in \
  && [setting SCAN_CHAIN_CLOCKS] eq $clocks && [setting SCAN_MAX_LENGTH] <= $max_chain}] scan/settings \
  "$ports_in in and $ports_out out ports, flow chains on [setting SCAN_CHAIN_CLOCKS], target $clocks"

set on_chain 0
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    result 0 scan/chain$index "no scan_in\[$index\] port"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set chain_clocks {}
  set problem ""
  set last ""
  while {1} {
    lassign [reached $net] pins ports
    set next ""
    foreach pin $pins {
      if {[[$pin getMTerm] getName] eq "SI"} { lappend next [$pin getInst] }
    }
    if {[llength $next] == 0} {
      if {"scan_out\[$index\]" ni $ports} {
        set problem "ends after $length flops without reaching scan_out\[$index\] (reaches [join $ports ,])"
      }
      break
    }
    if {[llength $next] > 1} {
      set problem "forks after $length flops"
      break
    }
    set flop [lindex $next 0]
    if {![dict exists $scan_flops [$flop getName]] || [dict get $scan_flops [$flop getName]]} {
      set problem "passes [$flop getName] twice or leaves the scan flops"
      break
    }
    dict set scan_flops [$flop getName] 1
    incr length
    incr on_chain
    lappend chain_clocks [clock_port [$flop findITerm CLK]]
    set last [$flop getName]
    set net [[$flop findITerm QN] getNet]
  }
  set chain_clocks [lsort -unique $chain_clocks]
  if {$problem eq "" && $chain_clocks ne [list [lindex $clocks $index]]} {
    set problem "clocked by [join $chain_clocks ,], target [lindex $clocks $index]"
  }
  if {$problem eq "" && $length > $max_chain} {
    set problem "$length flops, over $max_chain"
  }
  if {$problem eq "" && [string match $sync_first_stage $last]} {
    set problem "ends on the synchronizer stage $last"
  }
  if {$problem eq ""} {
    result 1 scan/chain$index "$length flops on [lindex $clocks $index]"
  } else {
    result 0 scan/chain$index $problem
  }
}
result [expr {$on_chain == [dict size $scan_flops]}] scan/coverage \
  "$on_chain of [dict size $scan_flops] scan flops on a chain"

# At the top, the remaining scan ports carry the partitions' chains, so each
# must run straight to a partition pin and back.
for {set index $chain_count} {$index < $ports_in} {incr index} {
  lassign [reached [[$block findBTerm "scan_in\[$index\]"] getNet]] pins ports
  set into [lmap pin $pins {expr {[[[$pin getInst] getMaster] isBlock] ? "[[$pin getInst] getName]/[[$pin getMTerm] getName]" : [continue]}}]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set from ""
  while {$out_net ne "NULL" && $from eq ""} {
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      set from "[$inst getName]/[[$driver getMTerm] getName]"
    } elseif {[is_repeater $inst]} {
      set out_net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  result [expr {[llength $into] == 1 && [string match *scan_in* $into] && [string match *scan_out* $from]}] \
    scan/partition$index "scan_in\[$index\] to [join $into ,], scan_out\[$index\] from $from"
}

# scan_en must reach every scan flop through a buffer tree.
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  result 0 scan/enable "no scan_en port"
} else {
  set widest 0
  set deepest 0
  set enabled 0
  set queue [list [list [$enable_port getNet] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      incr loads
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$depth + 1}]]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[$inst getMaster] getName]]} {
        incr enabled
        set deepest [expr {max($deepest, $depth)}]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set max_enable_depth [dict get $target enable_depth]
  result [expr {$enabled == [dict size $scan_flops] && $widest <= $max_enable_loads \
    && $deepest <= $max_enable_depth}] scan/enable \
    "$enabled of [dict size $scan_flops] flops, widest net drives $widest loads (limit $max_enable_loads),\
     deepest flop behind $deepest buffers (limit $max_enable_depth)"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts "$level: $passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
