# =============================================================================
# floorplan_paths.tcl  Top paths that judge a floorplan
# =============================================================================

proc stop {text} {
  puts "FAIL  floorplan_paths  $text"
  exit 1
}

proc setting {name} {
  set file [open $::env(LAYOUT_SETTINGS)]
  set text [read $file]
  close $file
  if {![regexp -line "^$name: *(.*?) *$" $text -> value]} {
    stop "$::env(LAYOUT_SETTINGS) holds no $name"
  }
  return $value
}

foreach name {LAYOUT_SETTINGS STAGE_ODB STAGE_SDC PATHS_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}

# One corner a session, with the global routes made again from the saved
# placement and tree, so that the wires are those the router will follow.
set corner $::env(PATHS_CORNER)
foreach liberty [setting [string toupper $corner]_LIB_FILES] {
  read_liberty $liberty
}
read_db $::env(STAGE_ODB)
set ::env(PLATFORM_DIR) [setting PLATFORM_DIR]
source [file join [file dirname [info script]] .. flow parasitics.tcl]
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  set ::env($name) [setting $name]
}
source [setting FASTROUTE_TCL]
global_route -congestion_iterations 30
estimate_parasitics -global_routing

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc location {pin} {
  # A port or an instance pin, at its centre
  global block dbu
  if {[get_property $pin is_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} { return "" }
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Worst path of each group, the straight distance from its start to its end
# and the buffers along it
proc path_line {label check from_pins to_pins} {
  global corner
  set options [list -path_delay $check -group_path_count 1]
  if {$from_pins ne ""} { lappend options -from $from_pins }
  if {$to_pins ne ""} { lappend options -to $to_pins }
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} { stop "no $check path for $label" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set end   [get_property [lindex $points end] pin]
  set buffers 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} { continue }
    set cell [get_property [get_property $pin instance] ref_name]
    if {[regexp {^(BUF|HB)} $cell] && [get_property $pin direction] eq "output"} { incr buffers }
  }
  set distance ""
  lassign [location $start] x0 y0
  lassign [location $end] x1 y1
  if {$x0 ne "" && $x1 ne ""} {
    set distance [format "%.1f" [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  }
  puts [format "PATH  %-6s %-5s %-26s slack %8.1f ps  %6s um  %2d buffers  %s -> %s" \
    $corner $check $label $slack $distance $buffers \
    [get_full_name $start] [get_full_name $end]]
}

# Write bus into each partition, back channel and ring ports
set checks {}
foreach partition {u_precoder0 u_precoder1 u_precoder2 u_precoder3 u_equalizer} {
  lappend checks "write_bus/$partition" "" [get_pins $partition/wr_*]
}
lappend checks bc_in  [get_ports {bc_valid bc_data*}] ""
lappend checks bc_out "" [get_ports bc_ready]
lappend checks ring_in  [get_ports {ring_in_*}] ""
lappend checks ring_out "" [get_ports {ring_out_*}]
lappend checks pcs_in  [get_ports {pcs_*}] ""
lappend checks dac_out "" [get_ports {dac_*}]

foreach check {max min} {
  foreach {label from_pins to_pins} $checks {
    path_line $label $check $from_pins $to_pins
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
