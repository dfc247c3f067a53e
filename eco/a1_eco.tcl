# ============================================================================
# a1_eco.tcl  Metal-only revision A1 on the routed derivative top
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
    utl::error ECO 101 "The start database has no $what."
  }
  return $object
}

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

proc box_distance {box other} {
  lassign $box layer x1 y1 x2 y2
  lassign $other layer u1 v1 u2 v2
  return [expr {max(0, $u1 - $x2, $x1 - $u2) + max(0, $v1 - $y2, $y1 - $v2)}]
}

# A shape left on a pin that the patch took off its net would short the old
# net to the new one, so the round stops there.
proc check_cut_contacts {cuts} {
  foreach {net iterm} $cuts {
    foreach element [wire_elements $net] {
      if {[touching [element_boxes $element] [pin_boxes $iterm]]} {
        utl::error ECO 112 "A shape of [$net getName] still touches [pin_name $iterm]: $element."
      }
    }
  }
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
    utl::error ECO 102 "$path has no NETS section."
  }
  set body [string range $text [string first "\n" $text [expr {$first + 1}]] $last]
  set nets {}
  foreach entry [regexp -all -inline -line {^    - \S+.*(?:\n      .*)*} $body] {
    regexp {^    - (\S+)} $entry -> name
    dict set nets $name $entry
  }
  return [list [string range $text 0 $first] $nets [string range $text $last end]]
}

# Node points of an element, {LAYER x y} each: a segment's two ends, a via's
# centre on both its metals, a patch rectangle's anchor
proc element_nodes {element} {
  switch [lindex $element 0] {
    segment {
      lassign $element kind layer x1 y1 x2 y2
      return [list [list $layer $x1 $y1] [list $layer $x2 $y2]]
    }
    via {
      lassign $element kind name x y
      set nodes {}
      foreach box [[lindex [find_via $name] 1] getBoxes] {
        if {[[$box getTechLayer] getType] eq "ROUTING"} {
          lappend nodes [list [[$box getTechLayer] getName] $x $y]
        }
      }
      return [lsort -unique $nodes]
    }
    rect {
      lassign $element kind layer x y
      return [list [list $layer $x $y]]
    }
  }
  return {}
}

# Whether a node lies on a segment, ends included
proc on_segment {node element} {
  if {[lindex $element 0] ne "segment"} {
    return 0
  }
  lassign $element kind layer x1 y1 x2 y2
  lassign $node node_layer x y
  return [expr {$node_layer eq $layer
                && $x >= min($x1, $x2) && $x <= max($x1, $x2)
                && $y >= min($y1, $y2) && $y <= max($y1, $y2)}]
}

# Points where two elements of a net meet in its wiring: a node that both
# share, or a node of one that lies on a segment of the other
proc wiring_contacts {a b} {
  set contacts {}
  set b_nodes [element_nodes $b]
  foreach node [element_nodes $a] {
    if {$node in $b_nodes || [on_segment $node $b]} {
      lappend contacts $node
    }
  }
  foreach node $b_nodes {
    if {[on_segment $node $a]} {
      lappend contacts $node
    }
  }
  return [lsort -unique $contacts]
}

# Takes a pin off a net's wiring: what touched the pin goes, and then every
# element left joined at one point or none and with no pin of its own, back
# to a junction, or all of it when one pin is left. Only patch-layer elements can
# go, so a dead end on another layer is returned as a stub and stops the
# round.
proc patch_element {element} {
  return [expr {[element_layer $element] in {V1 M2 V2 M3}}]
}

proc prune_cut {net elements cut_pin} {
  set cut_boxes [pin_boxes $cut_pin]
  set pins {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $cut_pin} {
      lappend pins $iterm
    }
  }
  set served {}
  if {[llength $pins] + [llength [$net getBTerms]] >= 2} {
    foreach iterm $pins {
      lappend served {*}[pin_boxes $iterm]
    }
  }
  set count [llength $elements]
  for {set i 0} {$i < $count} {incr i} {
    set boxes($i) [element_boxes [lindex $elements $i]]
    set gone($i) 0
    set own($i) [touching $boxes($i) $served]
    set neighbours($i) {}
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set contacts [wiring_contacts [lindex $elements $i] [lindex $elements $j]]
      if {[llength $contacts] > 0} {
        lappend neighbours($i) $j
        lappend neighbours($j) $i
        set contact($i,$j) $contacts
        set contact($j,$i) $contacts
      }
    }
  }
  set queue {}
  for {set i 0} {$i < $count} {incr i} {
    if {!$own($i) && ([touching $boxes($i) $cut_boxes] || [llength $served] == 0)} {
      lappend queue $i
    }
  }
  set stubs {}
  while {[llength $queue] > 0} {
    set i [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$gone($i)} {
      continue
    }
    if {![patch_element [lindex $elements $i]]} {
      lappend stubs [lindex $elements $i]
      continue
    }
    set gone($i) 1
    foreach j $neighbours($i) {
      if {$gone($j) || $own($j)} {
        continue
      }
      set points {}
      foreach k $neighbours($j) {
        if {!$gone($k)} {
          lappend points {*}$contact($j,$k)
        }
      }
      if {[llength [lsort -unique $points]] <= 1} {
        lappend queue $j
      }
    }
  }
  set kept {}
  for {set i 0} {$i < $count} {incr i} {
    if {!$gone($i)} {
      lappend kept [lindex $elements $i]
    }
  }
  return [list $kept [lsort -unique $stubs]]
}

# Splits a net's segments where a branch ends on them, so that the branch
# joins at a node of the wiring and not by metal alone.
proc split_at {elements branch} {
  set points {}
  foreach element $branch {
    switch [lindex $element 0] {
      segment {
        lassign $element kind layer x1 y1 x2 y2
        lappend points [list $layer $x1 $y1] [list $layer $x2 $y2]
      }
      via {
        lassign $element kind name x y
        foreach box [[lindex [find_via $name] 1] getBoxes] {
          if {[[$box getTechLayer] getType] eq "ROUTING"} {
            lappend points [list [[$box getTechLayer] getName] $x $y]
          }
        }
      }
    }
  }
  set result {}
  foreach element $elements {
    if {[lindex $element 0] ne "segment"} {
      lappend result $element
      continue
    }
    lassign $element kind layer x1 y1 x2 y2
    set cuts {}
    foreach point $points {
      lassign $point point_layer x y
      if {$point_layer ne $layer} {
        continue
      }
      if {$x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)} {
        lappend cuts $y
      } elseif {$y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2)} {
        lappend cuts $x
      }
    }
    if {[llength $cuts] == 0} {
      lappend result $element
      continue
    }
    if {$x1 == $x2} {
      set stops [lsort -integer -unique [concat [list [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]] $cuts]]
      for {set i 1} {$i < [llength $stops]} {incr i} {
        lappend result [list segment $layer $x1 [lindex $stops [expr {$i - 1}]] $x1 [lindex $stops $i]]
      }
    } else {
      set stops [lsort -integer -unique [concat [list [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]] $cuts]]
      for {set i 1} {$i < [llength $stops]} {incr i} {
        lappend result [list segment $layer [lindex $stops [expr {$i - 1}]] $y1 [lindex $stops $i] $y1]
      }
    }
  }
  return $result
}

set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set scratch [file join [file dirname $results] scratch]
file mkdir $results $reports $scratch
set patch_layers {V1 M2 V2 M3}

read_db $::env(ECO_START)
set block [ord::get_db_block]
lassign [snapshot $block] start_cells start_wires

# ----------------------------------------------------------------------------
# Survey of the spares' tie branches
# ----------------------------------------------------------------------------

# With ECO_SURVEY set, the round lists each spare input whose tie branch
# cannot be cut on the patch layers alone, for the plan to leave out, and
# stops there.
if {[info exists ::env(ECO_SURVEY)]} {
  set file [open $::env(ECO_SURVEY) w]
  set pins  0
  set stuck 0
  foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]] || [string match *_flop [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_c*_low [$net getName]] || ![$iterm isInputSignal]} {
        continue
      }
      incr pins
      lassign [prune_cut $net [wire_elements $net] $iterm] kept stubs
      if {[llength $stubs] > 0} {
        puts $file "[pin_name $iterm] [lindex $stubs 0]"
        incr stuck
      }
    }
  }
  close $file
  utl::info ECO 131 "$stuck of $pins spare inputs have tie branches that reach beyond the patch layers."
  exit
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# One line a spare taken and one a pin and the net that it joins; new nets
# are written new:NAME.
set spares      {}
set connections {}
set file [open $::env(ECO_PLAN)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  switch [lindex $line 0] {
    spare   { lappend spares [lindex $line 1] }
    connect { lappend connections [lrange $line 1 3] }
    default { utl::error ECO 103 "$::env(ECO_PLAN) has a line that the round does not read: $line" }
  }
}
close $file
if {[llength $spares] == 0 || [llength $connections] == 0} {
  utl::error ECO 104 "$::env(ECO_PLAN) names no spare or no connection."
}

# A spare is free when no output of it is on a net
foreach name $spares {
  set inst [required [$block findInst $name] "spare $name"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      utl::error ECO 105 "Spare $name is in use: [pin_name $iterm] is on [[$iterm getNet] getName]."
    }
  }
}

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

# Spares, their tie nets and some loads are dont_touch, which also refuses
# new connections, so they are released for the change and held again after.
set fixed    {}
set cuts     {}
set branches {}
set created  {}
proc release {object} {
  upvar fixed fixed
  if {![dict exists $fixed $object]} {
    dict set fixed $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
}

foreach connection $connections {
  lassign $connection inst_name pin_name net_name
  set inst  [required [$block findInst $inst_name] "cell $inst_name"]
  set iterm [required [$inst findITerm $pin_name] "pin $pin_name on $inst_name"]
  release $inst
  if {[string match new:* $net_name]} {
    set net_name [string range $net_name 4 end]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
      lappend created $net
    } elseif {$net ni $created} {
      utl::error ECO 106 "The new net $net_name is already in the start database."
    }
  } else {
    set net [required [$block findNet $net_name] "net $net_name"]
    if {[$iterm isInputSignal]} {
      lappend branches $net $iterm
    }
  }
  release $net
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    release $old
    $iterm disconnect
    lappend cuts $old $iterm
  }
  $iterm connect $net
}

dict for {object flag} $fixed {
  $object setDoNotTouch $flag
}
utl::info ECO 110 "[llength $spares] spares, [expr {[llength $cuts] / 2}] pins taken off their nets,\
  [expr {[llength $branches] / 2}] branches of kept nets, [llength $created] new nets."

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

# ECO_KEEP_TIE_BRANCH=1 keeps the first tie branch on a spare's input, only
# to see the contact check below stop the round.
set keep_branch [expr {[info exists ::env(ECO_KEEP_TIE_BRANCH)] && $::env(ECO_KEEP_TIE_BRANCH) eq "1"}]
foreach {net iterm} $cuts {
  if {$keep_branch && [string match spare_c*_low [$net getName]]} {
    utl::warn ECO 111 "The branch of [$net getName] on [pin_name $iterm] is kept (ECO_KEEP_TIE_BRANCH)."
    set keep_branch 0
    continue
  }
  lassign [prune_cut $net [wire_elements $net] $iterm] kept stubs
  if {[llength $stubs] > 0} {
    utl::error ECO 132 "Taking [pin_name $iterm] off [$net getName] leaves a dead end beyond the patch layers: [join $stubs {, }]."
  }
  set_wire_elements $net $kept
}
check_cut_contacts $cuts

# ----------------------------------------------------------------------------
# Scratch routing of the patch nets
# ----------------------------------------------------------------------------

# Each new load of a kept net is routed as a net of its own to a pin drawn on
# the kept net's M2 or M3 segment nearest to it.
set branch_list {}
set index 0
foreach {net iterm} $branches {
  set pin_boxes [pin_boxes $iterm]
  set branch_box {}
  foreach element [wire_elements $net] {
    if {[lindex $element 0] ne "segment" || [lindex $element 1] ni {M2 M3}} {
      continue
    }
    set box [lindex [element_boxes $element] 0]
    foreach pin_box $pin_boxes {
      set distance [box_distance $box $pin_box]
      if {$branch_box eq {} || $distance < $branch_distance} {
        set branch_box      $box
        set branch_distance $distance
      }
    }
  }
  required $branch_box "M2 or M3 segment on [$net getName]"
  set temporary [format "eco_branch_%02d" [incr index]]
  lappend branch_list [list $temporary [$net getName] [pin_name $iterm] $branch_box]
  utl::info ECO 113 "$temporary: [pin_name $iterm] from [$net getName] at $branch_box,\
    [format %.3f [expr {$branch_distance / 1000.0}]] um away."
}

write_def $scratch/patch_start.def
set new_names {}
foreach net $created {
  lappend new_names [$net getName]
}
set file [open $scratch/patch_nets.tcl w]
puts $file [list set new_nets $new_names]
puts $file [list set branches $branch_list]
close $file

set ::env(ECO_SCRATCH_DEF)  $scratch/patch_start.def
set ::env(ECO_SCRATCH_NETS) $scratch/patch_nets.tcl
set ::env(ECO_SCRATCH_DRC)  $scratch/patch_route_drc.rpt
set ::env(ECO_ROUTED_WIRES) $scratch/patch_wires.txt
file delete $::env(ECO_ROUTED_WIRES)
if {[catch {exec [info nameofexecutable] -exit -no_init -threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 1}] \
              [file join $eco_dir a1_route.tcl] > $scratch/patch_route.log 2>@1} message]} {
  utl::error ECO 114 "The scratch routing failed ($message), see $scratch/patch_route.log."
}
set file [open $::env(ECO_ROUTED_WIRES)]
set routed [read $file]
close $file

# The scratch route may leave violations only where a branch's pin lies on
# its held segment: shorts with the kept net itself, and line-end rules of
# the pin box, which is wider than the segment's own ends. The splice takes
# the pin box away, and the layout's own check below judges what is left.
if {![file exists $::env(ECO_SCRATCH_DRC)]} {
  utl::error ECO 115 "The scratch route wrote no violation report."
}
set file [open $::env(ECO_SCRATCH_DRC)]
set violations [read $file]
close $file
set entries [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)$} $violations]
set kinds [regexp -all -line {^violation type:} $violations]
if {[llength $entries] != 8 * $kinds} {
  utl::error ECO 116 "$::env(ECO_SCRATCH_DRC) has violations without their sources or place."
}
set dbu [$block getDefUnits]
foreach {line type names x1 y1 x2 y2 layer} $entries {
  set box [list $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  set judged 0
  foreach branch $branch_list {
    lassign $branch temporary parent pin pin_box
    if {"net:$temporary" ni $names} {
      continue
    }
    if {[lsort $names] eq [lsort [list net:$parent net:$temporary]] || [touching [list $box] [list $pin_box]]} {
      set judged 1
    }
  }
  if {!$judged} {
    utl::error ECO 117 "The scratch route left a violation ($type) between $names, see $::env(ECO_SCRATCH_DRC)."
  }
}
utl::info ECO 118 "The scratch route left $kinds violations, all at branch pins."

# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

foreach branch $branch_list {
  lassign $branch temporary parent
  set net [$block findNet $parent]
  set elements [wire_elements $net]
  set branch   [trim_branch $elements [dict get $routed $temporary]]
  set_wire_elements $net [concat [split_at $elements $branch] $branch]
}
foreach net $created {
  set_wire_elements $net [dict get $routed [$net getName]]
}
check_cut_contacts $cuts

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

set rewired_pins {}
foreach connection $connections {
  lassign $connection inst_name pin_name
  lappend rewired_pins [[$block findInst $inst_name] findITerm $pin_name]
}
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
        utl::error ECO 119 "$name changed in wiring that the patch does not edit."
      }
      set layer [element_layer $element]
      dict incr layers $layer
      puts $shapes [format "%-8s %-5s %-28s %s" $change $layer $name $element]
      if {$layer ni $patch_layers} {
        close $shapes
        utl::error ECO 120 "A shape on $layer was $change on $name: $element."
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
            utl::error ECO 121 "The via $element $change on $name reaches M1 outside a pin."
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
puts $record [format "%-16s %5d  %s" nets_rerouted  [llength $rerouted] [join [lsort $rerouted]]]
puts $record [format "%-16s %5d  %s" layers_changed [dict size $layers] [join [lsort [dict keys $layers]]]]
puts $record [format "%-16s %5d  %s" spares_used    [llength $spares]   [join $spares]]
close $record
utl::info ECO 122 "Added [llength $added], removed [llength $removed], moved [llength $moved],\
  resized [llength $resized] cells; [llength $rerouted] nets have new wiring, on [lsort [dict keys $layers]]."

if {[llength $added] + [llength $removed] + [llength $moved] + [llength $resized] > 0} {
  utl::error ECO 123 "The base layers changed: cells added, removed, moved or resized."
}
set expected $new_names
foreach {net iterm} [concat $cuts $branches] {
  lappend expected [$net getName]
}
set expected [lsort -unique $expected]
if {[lsort $rerouted] ne $expected} {
  utl::error ECO 124 "The nets with new wiring are [lsort $rerouted], not $expected."
}

# ----------------------------------------------------------------------------
# Checks of the patched layout
# ----------------------------------------------------------------------------

# Pins joined, and no metal laid twice along one track
foreach name $expected {
  set net [$block findNet $name]
  set elements [wire_elements $net]
  set groups [joined_pins $elements [$net getITerms]]
  if {[llength $groups] > 1} {
    utl::error ECO 125 "$name falls into [llength $groups] parts: [join $groups { | }]."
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
        utl::error ECO 126 "$name has metal laid twice on $layer along $axis from\
          [expr {max($low, $other_low)}] to [expr {min($high, $other_high)}] at $track."
      }
    }
  }
}

# Opens, dead ends, rings and joints by metal alone, which the rule check
# does not mark
set wiring_faults [check_wiring]
if {$wiring_faults != 0} {
  utl::error ECO 133 "The patched layout has $wiring_faults faults of wiring."
}

drt::check_drc -output_file $reports/eco_drc.rpt
if {![file exists $reports/eco_drc.rpt] || [file size $reports/eco_drc.rpt] > 0} {
  utl::error ECO 127 "The patched layout has violations, listed in $reports/eco_drc.rpt."
}

# The DEF differs from the start one in the entries of the changed nets alone
write_def $scratch/patched.def
lassign [def_parts $::env(ECO_START_DEF)] start_head start_nets start_tail
lassign [def_parts $scratch/patched.def]  final_head final_nets final_tail
if {$start_head ne $final_head || $start_tail ne $final_tail} {
  utl::error ECO 128 "$scratch/patched.def differs from $::env(ECO_START_DEF) outside its nets."
}
set edited {}
foreach name [lsort -unique [concat [dict keys $start_nets] [dict keys $final_nets]]] {
  if {![dict exists $start_nets $name] || ![dict exists $final_nets $name]
      || [dict get $start_nets $name] ne [dict get $final_nets $name]} {
    lappend edited $name
  }
}
if {[lsort $edited] ne $expected} {
  utl::error ECO 129 "The DEF entries of [lsort $edited] changed, not those of $expected."
}
utl::info ECO 130 "The DEF differs from the start in the entries of [llength $expected] nets alone."

# ----------------------------------------------------------------------------
# Extraction and outputs
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
write_spef $results/6_final.spef

write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog $results/6_final.v
