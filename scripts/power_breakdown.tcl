# ============================================================================
# power_breakdown.tcl  Per-instance power with the clock pins of flops apart
# ============================================================================
#
# Reads a level's sign-off power inputs (layout, typical parasitics, port
# loads, workload activity and the macros' views) from one sign-off folder,
# and writes one row per leaf instance:
#
#   instance  cell  kind  clock  internal  switching  leakage
#   clock_internal  sinks
#
# kind is macro, flop, gate (clock gate), clock (a buffer or inverter whose
# output drives only clock pins and clock nets) or logic. clock is gated or
# free for flops. clock_internal is a flop's internal power with its data
# pins and outputs held still, which is the power of its clock pin alone.
# sinks lists the instances that the cell's outputs drive, for the unit of a
# combinational cell. Power is in watts.
#
# Environment: SIGNOFF_DIR (the configuration's sign-off folder), LIBS (the
# typical corner's Liberty files), OUT (the table).

set dir $::env(SIGNOFF_DIR)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lib [lsort [glob -nocomplain $dir/power/macro*.lib]] {
  read_liberty $lib
}
read_db $dir/layout/final.odb

set spef $dir/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $dir/power/ports.sdc
namespace eval ::so {}
source $dir/activity/activity.tcl

proc clean {name} {
  return [string map {\\ {}} $name]
}

# A net is a clock net when every load on it is a clock pin, a clock gate's
# clock input or the input of another clock-net driver.
set clock_pins {}
set flops {}
set gates {}
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} continue
  set name [get_property $cell name]
  if {[string match ICG* $name]} {
    lappend gates $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    lappend flops $inst
  }
}

# The clock network by tracing forward from the clock ports through
# buffers, inverters and gates.
array set clock_driver {}
array set gated_net {}
set frontier {}
foreach port [get_ports -quiet {*clk*}] {
  if {[get_property $port direction] ne "input"} continue
  set net [get_nets -quiet [get_full_name $port]]
  if {$net ne ""} { lappend frontier [list $net 0] }
}
array set seen_net {}
while {[llength $frontier] > 0} {
  set next {}
  foreach entry $frontier {
    lassign $entry net gated
    set key [get_full_name $net]
    if {[info exists seen_net($key)]} continue
    set seen_net($key) $gated
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set inst [$pin instance]
      set cell [$inst liberty_cell]
      if {$cell eq "NULL"} continue
      set cname [get_property $cell name]
      set port [get_property $pin lib_pin_name]
      if {[string match ICG* $cname]} {
        if {$port ne "CLK"} continue
        set clock_driver([get_full_name $inst]) gate
        foreach out [get_pins -quiet -of_objects $inst -filter "direction==output"] {
          set onet [$out net]
          if {$onet ne "NULL"} { lappend next [list [get_nets [get_full_name $onet]] 1] }
        }
      } elseif {[regexp {^(BUF|INV|HB)} $cname]} {
        set clock_driver([get_full_name $inst]) clock
        foreach out [get_pins -quiet -of_objects $inst -filter "direction==output"] {
          set onet [$out net]
          if {$onet ne "NULL"} { lappend next [list [get_nets [get_full_name $onet]] $gated] }
        }
      }
    }
  }
  set frontier $next
}

# Flops' clocks: gated when their clock net lies behind a clock gate.
array set flop_clock {}
foreach inst $flops {
  set state free
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    set net [$pin net]
    if {$net eq "NULL"} continue
    set key [get_full_name [get_nets [get_full_name $net]]]
    if {[info exists seen_net($key)] && $seen_net($key)} { set state gated }
  }
  set flop_clock([get_full_name $inst]) $state
}

# Full power of every instance with the workload's activity.
set scene [sta::cmd_scene]
array set full {}
foreach inst [sta::network_leaf_instances] {
  set full([get_full_name $inst]) [sta::instance_power $inst $scene]
}

# The flops' own pins other than the clock are held still; their internal
# power is then the clock pin's.
foreach inst $flops {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    sta::set_power_pin_activity $pin 0 0
  }
}
array set clock_only {}
foreach inst $flops {
  set clock_only([get_full_name $inst]) [lindex [sta::instance_power $inst $scene] 0]
}

set out [open $::env(OUT) w]
puts $out [join {instance cell kind clock internal switching leakage clock_internal sinks} \t]
set count 0
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set lib [$inst liberty_cell]
  set clock -
  set clock_internal 0
  if {$lib eq "NULL"} {
    set kind other
  } elseif {[lsearch -exact $flops $inst] >= 0 && [info exists flop_clock($name)]} {
    set kind flop
    set clock $flop_clock($name)
    set clock_internal $clock_only($name)
  } elseif {[info exists clock_driver($name)]} {
    set kind $clock_driver($name)
  } elseif {[string match fakeram* $cell]} {
    set kind macro
  } else {
    set kind logic
  }
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $net]]] {
      if {[get_property $load direction] ne "input"} continue
      lappend sinks [clean [get_full_name [$load instance]]]
    }
    foreach port [get_ports -quiet -of_objects [get_nets [get_full_name $net]]] {
      lappend sinks "port:[get_full_name $port]"
    }
  }
  lassign $full($name) internal switching leakage
  puts $out [join [list [clean $name] $cell $kind $clock $internal $switching $leakage $clock_internal [join [lsort -unique $sinks] ,]] \t]
  incr count
}
close $out
puts "power_breakdown: $count instances, [llength $flops] flops, [llength $gates] clock gates"
