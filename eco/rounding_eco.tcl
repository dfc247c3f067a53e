# ============================================================================
# rounding_eco.tcl  Rounding revision on the routed precoder
# ============================================================================

proc setting {name} {
  set file [open $::env(LAYOUT_SETTINGS)]
  set text [read $file]
  close $file
  if {![regexp -line "^$name: (.*)$" $text -> value]} {
    error "$::env(LAYOUT_SETTINGS) holds no $name."
  }
  return $value
}

proc required {object what} {
  if {$object eq "NULL" || $object eq ""} {
    utl::error ECO 1 "The start database has no $what."
  }
  return $object
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Placement and a fingerprint of the wiring of every net, for the count of
# what the round changed.
proc snapshot {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] {}
    } else {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire length] [$wire count] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list $places $wires]
}

set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports

read_db $::env(ECO_START)
set db    [ord::get_db]
set block [ord::get_db_block]
lassign [snapshot $block] start_places start_wires

# ----------------------------------------------------------------------------
# Objects of the change
# ----------------------------------------------------------------------------

# In the rounding revision round_bias_q loads 1 out of reset, so its next
# state is the precoder's registered reset rst_n_q. The scan flops have QN
# alone, and an inverter of that output gives rst_n_q itself.
set bias     [required [$block findInst {u_taps.round_bias_q$_DFF_P_}] "register u_taps.round_bias_q"]
set reset    [required [$block findInst {rst_n_q$_DFF_P_}] "register rst_n_q"]
set bias_d   [required [$bias findITerm D] "D pin on u_taps.round_bias_q"]
set reset_qn [required [$reset findITerm QN] "QN pin on rst_n_q"]
if {[$reset findITerm Q] ne "NULL"} {
  utl::error ECO 2 "rst_n_q is a [[$reset getMaster] getName], which has a true output."
}
set reset_net [required [$reset_qn getNet] "net on the QN pin of rst_n_q"]

# The base revision holds D on a tie-low cell of its own
set tie_net [required [$bias_d getNet] "net on the D pin of u_taps.round_bias_q"]
set tie_pin [required [driver_of $tie_net] "driver of [$tie_net getName]"]
set tie     [$tie_pin getInst]
if {![string match TIELO* [[$tie getMaster] getName]]} {
  utl::error ECO 3 "[$tie_net getName] is driven by [[$tie getMaster] getName], not by a tie-low cell."
}
if {[llength [$tie_net getITerms]] != 2 || [llength [$tie_net getBTerms]] != 0} {
  utl::error ECO 4 "The tie-low net [$tie_net getName] has loads besides u_taps.round_bias_q."
}

set tie_name     [$tie getName]
set tie_location [$tie getLocation]
set tie_orient   [$tie getOrient]
set tie_width    [[$tie getMaster] getWidth]
utl::info ECO 10 "u_taps.round_bias_q/D is on $tie_name ([[$tie getMaster] getName]) at $tie_location."

# ----------------------------------------------------------------------------
# Routing state
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] 0.25
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# The guides of the base routing stay in the database, so only the nets
# touched from here on get new global routes.
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

# The inverter takes the tie's own site, which is as wide, so no other cell
# and no filler has to move.
set inverter_master [required [$db findMaster INVx1_ASAP7_75t_L] "master INVx1_ASAP7_75t_L"]
if {[$inverter_master getWidth] > $tie_width} {
  utl::error ECO 5 "INVx1_ASAP7_75t_L is wider than the site of $tie_name."
}

$bias_d disconnect
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

set inverter [odb::dbInst_create $block $inverter_master eco_round_bias_inverter]
$inverter setOrient $tie_orient
$inverter setLocation {*}$tie_location
$inverter setPlacementStatus PLACED

set bias_net [odb::dbNet_create $block eco_round_bias_d]
$bias_net setSigType SIGNAL
[$inverter findITerm A] connect $reset_net
[$inverter findITerm Y] connect $bias_net
$bias_d connect $bias_net

global_connect
foreach supply {VDD VSS} {
  set pin [$inverter findITerm $supply]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error ECO 6 "eco_round_bias_inverter/$supply is not on a supply net."
  }
}

# ----------------------------------------------------------------------------
# Placement check and fill
# ----------------------------------------------------------------------------

check_placement -verbose

# Nothing should be empty, since the inverter is exactly as wide as the tie
# it replaces. Any gap is filled with the masters that the base fill used.
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    lappend fill_masters [$master getName]
  }
}
filler_placement -prefix ECO_FILL_ [lsort -unique $fill_masters]

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# The reset register's output has a new load, so its old wiring goes and it
# is routed again with the inverter's output net.
foreach net [list $reset_net $bias_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 40 -verbose 1
if {[file exists $reports/eco_route_drc.rpt] && [file size $reports/eco_route_drc.rpt] > 0} {
  utl::error ECO 7 "Detailed routing left violations, listed in $reports/eco_route_drc.rpt."
}
foreach net [list $reset_net $bias_net] {
  if {[$net getWire] eq "NULL"} {
    utl::error ECO 8 "[$net getName] has no wiring after detailed routing."
  }
}

# ----------------------------------------------------------------------------
# Change record
# ----------------------------------------------------------------------------

lassign [snapshot $block] final_places final_wires
set added {}
set moved {}
dict for {name place} $final_places {
  if {![dict exists $start_places $name]} {
    lappend added $name
  } elseif {[dict get $start_places $name] ne $place} {
    lappend moved $name
  }
}
set removed {}
dict for {name place} $start_places {
  if {![dict exists $final_places $name]} {
    lappend removed $name
  }
}
set rerouted {}
dict for {name wire} $final_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $wire} {
    lappend rerouted $name
  }
}

set record [open $reports/eco_changes.txt w]
puts $record [format "%-16s %5d  %s" cells_added   [llength $added]    [join $added]]
puts $record [format "%-16s %5d  %s" cells_removed [llength $removed]  [join $removed]]
puts $record [format "%-16s %5d  %s" cells_moved   [llength $moved]    [join [lrange $moved 0 19]]]
puts $record [format "%-16s %5d  %s" nets_rerouted [llength $rerouted] [join [lrange $rerouted 0 19]]]
close $record
utl::info ECO 11 "Added [llength $added], removed [llength $removed], moved [llength $moved]\
  cells; [llength $rerouted] nets have new wiring."

# Only the new inverter may appear, and no cell of the base may move.
if {[llength $moved] > 0} {
  utl::error ECO 9 "[llength $moved] cells of the base moved, among them [lindex $moved 0]."
}

# ----------------------------------------------------------------------------
# Extraction and outputs
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
write_spef $results/6_final.spef

write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog $results/6_final.v
