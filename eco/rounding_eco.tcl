# ============================================================================
# rounding_eco.tcl  Metal-only rounding revision on the routed precoder
# ============================================================================

set eco_dir [file dirname [info script]]
source [file join $eco_dir net_shapes.tcl]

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

# Cells with master and place, and the wire elements of every net
proc snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set wires {}
  foreach net [$block getNets] {
    dict set wires [$net getName] [lsort [wire_elements $net 0]]
  }
  return [list $cells $wires]
}

# A shape of a tie net on a rewired pin would tie the reset or fight the
# inverter, so the patch stops there.
proc check_tie_contacts {tie_nets pins} {
  foreach net $tie_nets {
    foreach element [wire_elements $net] {
      foreach pin $pins {
        if {[touching [element_boxes $element] [pin_boxes $pin]]} {
          utl::error ECO 12 "A shape of [$net getName] still touches [pin_name $pin]: $element."
        }
      }
    }
  }
}

proc box_distance {box other} {
  lassign $box layer x1 y1 x2 y2
  lassign $other layer u1 v1 u2 v2
  return [expr {max(0, $u1 - $x2, $x1 - $u2) + max(0, $v1 - $y2, $y1 - $v2)}]
}

# Header, net entries and tail of a DEF file, without its comments
proc def_parts {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all -line {^#.*\n} $text {} text
  set first [string first "\nNETS " $text]
  set last  [string first "\nEND NETS\n" $text]
  if {$first < 0 || $last < $first} {
    utl::error ECO 2 "$path has no NETS section."
  }
  set body [string range $text [string first "\n" $text [expr {$first + 1}]] $last]
  set nets {}
  foreach entry [regexp -all -inline -line {^    - \S+.*(?:\n      .*)*} $body] {
    regexp {^    - (\S+)} $entry -> name
    dict set nets $name $entry
  }
  return [list [string range $text 0 $first] $nets [string range $text $last end]]
}

set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set scratch [file join [file dirname $results] scratch]
file mkdir $results $reports $scratch

if {[info exists ::env(ECO_START_DEF)]} {
  set start_def $::env(ECO_START_DEF)
} else {
  set start_def [file rootname $::env(ECO_START)].def
}

read_db $::env(ECO_START)
set block [ord::get_db_block]
lassign [snapshot $block] start_cells start_wires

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
  utl::error ECO 3 "rst_n_q is a [[$reset getMaster] getName], which has a true output."
}
set reset_net [required [$reset_qn getNet] "net on the QN pin of rst_n_q"]

set bias_tie_net [required [$bias_d getNet] "net on the D pin of u_taps.round_bias_q"]
set bias_tie     [required [driver_of $bias_tie_net] "driver of [$bias_tie_net getName]"]
if {![string match TIELO* [[[$bias_tie getInst] getMaster] getName]]} {
  utl::error ECO 4 "[$bias_tie_net getName] is driven by [[[$bias_tie getInst] getMaster] getName], not by a tie-low cell."
}

# ----------------------------------------------------------------------------
# Spare inverter
# ----------------------------------------------------------------------------

# A free spare has its input on a tie-low cell and its output open. The one
# nearest the bias register's D pin is taken.
lassign [lindex [pin_boxes $bias_d] 0] layer bias_x1 bias_y1 bias_x2 bias_y2
set bias_x [expr {($bias_x1 + $bias_x2) / 2}]
set bias_y [expr {($bias_y1 + $bias_y2) / 2}]
set inverter NULL
foreach inst [$block getInsts] {
  if {![string match INVx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set input  [$inst findITerm A]
  set output [$inst findITerm Y]
  if {[$output getNet] ne "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set input_driver [driver_of [$input getNet]]
  if {$input_driver eq "NULL" || ![string match TIELO* [[[$input_driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $bias_x) + abs(([$box yMin] + [$box yMax]) / 2 - $bias_y)}]
  if {$inverter eq "NULL" || $distance < $inverter_distance} {
    set inverter          $inst
    set inverter_distance $distance
  }
}
required $inverter "free spare inverter"
set inverter_a   [$inverter findITerm A]
set inverter_y   [$inverter findITerm Y]
set spare_tie_net [$inverter_a getNet]
utl::info ECO 10 "Spare inverter [$inverter getName] ([[$inverter getMaster] getName]),\
  [format %.3f [expr {$inverter_distance / 1000.0}]] um from u_taps.round_bias_q/D."

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

# The spares and their tie nets are dont_touch, which also refuses new
# connections, so they are released for the change and held again after it.
set fixed {}
foreach object [list $inverter $spare_tie_net $bias_tie_net $reset_net] {
  dict set fixed $object [$object isDoNotTouch]
  $object setDoNotTouch 0
}

$bias_d disconnect
$inverter_a disconnect
$inverter_a connect $reset_net

set bias_net [odb::dbNet_create $block eco_round_bias_d]
$bias_net setSigType SIGNAL
$inverter_y connect $bias_net
$bias_d connect $bias_net

dict for {object flag} $fixed {
  $object setDoNotTouch $flag
}
set rewired_pins [list $inverter_a $inverter_y $bias_d]
set tie_nets     [list $bias_tie_net $spare_tie_net]

# ----------------------------------------------------------------------------
# Cut of the tie branches
# ----------------------------------------------------------------------------

# ECO_KEEP_TIE_BRANCH=1 keeps the cluster tie's branch on the inverter's
# input, only to see the contact check below stop the patch.
set keep_branch [expr {[info exists ::env(ECO_KEEP_TIE_BRANCH)] && $::env(ECO_KEEP_TIE_BRANCH) eq "1"}]

set_wire_elements $bias_tie_net [cut_branch $bias_tie_net [wire_elements $bias_tie_net] [pin_boxes $bias_d]]
if {$keep_branch} {
  utl::warn ECO 11 "The branch of [$spare_tie_net getName] on [pin_name $inverter_a] is kept (ECO_KEEP_TIE_BRANCH)."
} else {
  set_wire_elements $spare_tie_net [cut_branch $spare_tie_net [wire_elements $spare_tie_net] [pin_boxes $inverter_a]]
}

check_tie_contacts $tie_nets $rewired_pins

# ----------------------------------------------------------------------------
# Scratch routing of the patch nets
# ----------------------------------------------------------------------------

# The branch ends on the reset net's M2 or M3 segment nearest the inverter
set inverter_boxes [pin_boxes $inverter_a]
set branch_box {}
foreach element [wire_elements $reset_net] {
  if {[lindex $element 0] ne "segment" || [lindex $element 1] ni {M2 M3}} {
    continue
  }
  set box [lindex [element_boxes $element] 0]
  foreach pin_box $inverter_boxes {
    set distance [box_distance $box $pin_box]
    if {$branch_box eq {} || $distance < $branch_distance} {
      set branch_box      $box
      set branch_distance $distance
    }
  }
}
required $branch_box "M2 or M3 segment on [$reset_net getName]"
utl::info ECO 13 "The branch to [pin_name $inverter_a] ends on [$reset_net getName] at $branch_box."

write_def $scratch/patch_start.def

set ::env(ECO_SCRATCH_DEF)  $scratch/patch_start.def
set ::env(ECO_SCRATCH_DRC)  $scratch/patch_route_drc.rpt
set ::env(ECO_ROUTED_WIRES) $scratch/patch_wires.txt
set ::env(ECO_BIAS_NET)     [$bias_net getName]
set ::env(ECO_BRANCH_NET)   [$reset_net getName]
set ::env(ECO_BRANCH_PIN)   [pin_name $inverter_a]
set ::env(ECO_BRANCH_BOX)   $branch_box
set ::env(ECO_BRANCH_TEMP)  eco_reset_branch
file delete $::env(ECO_ROUTED_WIRES)
if {[catch {exec [info nameofexecutable] -exit -no_init [file join $eco_dir patch_route.tcl] \
              > $scratch/patch_route.log 2>@1} message]} {
  utl::error ECO 14 "The scratch routing failed ($message), see $scratch/patch_route.log."
}

set file [open $::env(ECO_ROUTED_WIRES)]
set routed [read $file]
close $file

# The scratch route may keep only the short of the branch's pin with the
# held segment under it, which the merge removes.
if {![file exists $::env(ECO_SCRATCH_DRC)]} {
  utl::error ECO 29 "The scratch route wrote no violation report."
}
set file [open $::env(ECO_SCRATCH_DRC)]
set violations [read $file]
close $file
set kinds   [regexp -all -line {^violation type:} $violations]
set sources [regexp -all -inline -line {^\s*srcs: (.*)$} $violations]
if {[llength $sources] != 2 * $kinds} {
  utl::error ECO 26 "$::env(ECO_SCRATCH_DRC) has violations without their sources."
}
foreach {line names} $sources {
  if {[lsort $names] ne [lsort [list net:[$reset_net getName] net:$::env(ECO_BRANCH_TEMP)]]} {
    utl::error ECO 27 "The scratch route left a violation between $names, see $::env(ECO_SCRATCH_DRC)."
  }
}
utl::info ECO 28 "The scratch route left $kinds violations, all at the branch's pin on [$reset_net getName]."

# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

set reset_elements [wire_elements $reset_net]
set_wire_elements $reset_net [concat $reset_elements [trim_branch $reset_elements [dict get $routed branch]]]
set_wire_elements $bias_net  [dict get $routed bias]

check_tie_contacts $tie_nets $rewired_pins

# ----------------------------------------------------------------------------
# Change record
# ----------------------------------------------------------------------------

lassign [snapshot $block] final_cells final_wires
set added   {}
set removed {}
set moved   {}
set resized {}
dict for {name cell} $final_cells {
  if {![dict exists $start_cells $name]} {
    lappend added $name
  } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $cell 0]} {
    lappend resized $name
  } elseif {[lrange [dict get $start_cells $name] 1 end] ne [lrange $cell 1 end]} {
    lappend moved $name
  }
}
dict for {name cell} $start_cells {
  if {![dict exists $final_cells $name]} {
    lappend removed $name
  }
}

# Shapes added and removed, net by net
set rerouted {}
set layers   {}
set shapes   [open $reports/eco_shapes.txt w]
dict for {name elements} $final_wires {
  set before {}
  if {[dict exists $start_wires $name]} {
    set before [dict get $start_wires $name]
  }
  if {$before eq $elements} {
    continue
  }
  lappend rerouted $name
  foreach {change list other} [list added $elements $before removed $before $elements] {
    foreach element $list {
      if {$element in $other} {
        continue
      }
      if {[lindex $element 0] eq "opaque"} {
        utl::error ECO 15 "$name changed in wiring that the patch does not edit."
      }
      set layer [element_layer $element]
      dict incr layers $layer
      puts $shapes [format "%-8s %-5s %-24s %s" $change $layer $name $element]
      if {$layer ni {V1 M2 V2 M3}} {
        close $shapes
        utl::error ECO 16 "A shape on $layer was $change on $name: $element."
      }
      # A via up from M1 keeps the M1 mask only inside a pin's own metal
      if {$layer eq "V1"} {
        set pins {}
        foreach iterm [concat [[$block findNet $name] getITerms] $rewired_pins] {
          lappend pins {*}[pin_boxes $iterm]
        }
        foreach box [element_boxes $element] {
          if {[lindex $box 0] eq "M1" && ![covered $box $pins]} {
            close $shapes
            utl::error ECO 17 "The via $element $change on $name reaches M1 outside a pin."
          }
        }
      }
    }
  }
}
close $shapes

set record [open $reports/eco_changes.txt w]
puts $record [format "%-16s %5d  %s" cells_added    [llength $added]    [join $added]]
puts $record [format "%-16s %5d  %s" cells_removed  [llength $removed]  [join $removed]]
puts $record [format "%-16s %5d  %s" cells_moved    [llength $moved]    [join [lrange $moved 0 19]]]
puts $record [format "%-16s %5d  %s" cells_resized  [llength $resized]  [join [lrange $resized 0 19]]]
puts $record [format "%-16s %5d  %s" nets_rerouted  [llength $rerouted] [join $rerouted]]
puts $record [format "%-16s %5d  %s" layers_changed [dict size $layers] [join [lsort [dict keys $layers]]]]
puts $record [format "%-16s %5d  %s" spares_used    1                   [$inverter getName]]
close $record
utl::info ECO 18 "Added [llength $added], removed [llength $removed], moved [llength $moved],\
  resized [llength $resized] cells; [llength $rerouted] nets have new wiring, on [lsort [dict keys $layers]]."

if {[llength $added] + [llength $removed] + [llength $moved] + [llength $resized] > 0} {
  utl::error ECO 5 "The base layers changed: cells added, removed, moved or resized."
}
set expected [lsort -unique [list [$bias_tie_net getName] [$spare_tie_net getName] [$reset_net getName] [$bias_net getName]]]
if {[lsort $rerouted] ne $expected} {
  utl::error ECO 6 "The nets with new wiring are [lsort $rerouted], not $expected."
}

# ----------------------------------------------------------------------------
# Checks of the patched layout
# ----------------------------------------------------------------------------

# Pins joined, and no metal laid twice along one track
foreach net [list $bias_tie_net $spare_tie_net $reset_net $bias_net] {
  set elements [wire_elements $net]
  set groups [joined_pins $elements [$net getITerms]]
  if {[llength $groups] != 1} {
    utl::error ECO 7 "[$net getName] falls into [llength $groups] parts: [join $groups { | }]."
  }
  set spans {}
  foreach element $elements {
    if {[lindex $element 0] eq "segment"} {
      lappend spans [segment_span $element]
    }
  }
  foreach span $spans {
    lassign $span layer axis track low high
    foreach other $spans {
      lassign $other other_layer other_axis other_track other_low other_high
      if {$other ne $span && $other_layer eq $layer && $other_axis eq $axis && $other_track == $track
          && $low < $other_high && $other_low < $high} {
        utl::error ECO 25 "[$net getName] has metal laid twice on $layer along $axis from\
          [expr {max($low, $other_low)}] to [expr {min($high, $other_high)}] at $track."
      }
    }
  }
}

drt::check_drc -output_file $reports/eco_drc.rpt
if {![file exists $reports/eco_drc.rpt] || [file size $reports/eco_drc.rpt] > 0} {
  utl::error ECO 8 "The patched layout has violations, listed in $reports/eco_drc.rpt."
}

# The DEF differs from the base one in the entries of the changed nets alone
write_def $scratch/patched.def
lassign [def_parts $start_def]          start_head start_nets start_tail
lassign [def_parts $scratch/patched.def] final_head final_nets final_tail
if {$start_head ne $final_head || $start_tail ne $final_tail} {
  utl::error ECO 9 "$scratch/patched.def differs from $start_def outside its nets."
}
set edited {}
foreach name [lsort -unique [concat [dict keys $start_nets] [dict keys $final_nets]]] {
  if {![dict exists $start_nets $name] || ![dict exists $final_nets $name]
      || [dict get $start_nets $name] ne [dict get $final_nets $name]} {
    lappend edited $name
  }
}
if {[lsort $edited] ne $expected} {
  utl::error ECO 19 "The DEF entries of [lsort $edited] changed, not those of $expected."
}
utl::info ECO 24 "The DEF differs from the base in the entries of [join $expected {, }] alone."

# ----------------------------------------------------------------------------
# Extraction and outputs
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
write_spef $results/6_final.spef

write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog $results/6_final.v
