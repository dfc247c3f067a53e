# ============================================================================
# net_shapes.tcl  Wire elements, pin shapes and contacts of nets
# ============================================================================

# A net's wiring as a list of elements, one a DEF path: {segment LAYER x1 y1
# x2 y2}, {via VIA x y} or {rect LAYER x y dx1 dy1 dx2 dy2}. The patch
# edits only nets that the router wrote in this plain form, so a junction,
# an extension or a wire rule stops the script instead of being dropped.
# For a comparison alone, such wiring is given as one opaque element.
proc wire_elements {net {strict 1}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set elements {}
  set layer ""
  set point {}
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $code \
      $odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set point {}
      } \
      $odb::dbWireDecoder_POINT {
        set next [$decoder getPoint]
        if {$point ne {}} {
          lappend elements [list segment $layer {*}$point {*}$next]
        }
        set point $next
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend elements [list via [[$decoder getTechVia] getName] {*}$point]
        set layer [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_VIA {
        lappend elements [list via [[$decoder getVia] getName] {*}$point]
        set layer [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_RECT {
        lappend elements [list rect $layer {*}$point {*}[$decoder getRect]]
      } \
      $odb::dbWireDecoder_ITERM - \
      $odb::dbWireDecoder_BTERM {} \
      default {
        if {!$strict} {
          set box [$wire getBBox]
          return [list [list opaque [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
        utl::error ECO 20 "[$net getName] has wiring of a kind that the patch does not edit (code $code)."
      }
  }
  return $elements
}

proc find_via {name} {
  set block [ord::get_db_block]
  set via [[ord::get_db_tech] findVia $name]
  if {$via ne "NULL"} {
    return [list tech $via]
  }
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return [list block $via]
  }
  utl::error ECO 21 "No via $name in the technology or the design."
}

# Writes the elements as the net's whole wiring, one path each
proc set_wire_elements {net elements} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength $elements] == 0} {
    return
  }
  set tech    [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach element $elements {
    switch [lindex $element 0] {
      segment {
        lassign $element kind layer x1 y1 x2 y2
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x1 $y1
        $encoder addPoint $x2 $y2
      }
      via {
        lassign $element kind name x y
        lassign [find_via $name] owner via
        $encoder newPath [$via getBottomLayer] ROUTED
        $encoder addPoint $x $y
        if {$owner eq "tech"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
      }
      rect {
        lassign $element kind layer x y dx1 dy1 dx2 dy2
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

# Drawn boxes of an element, {LAYER xmin ymin xmax ymax} each; a segment
# reaches half its width past its end points, as DEF draws it.
proc element_boxes {element} {
  set tech [ord::get_db_tech]
  switch [lindex $element 0] {
    segment {
      lassign $element kind layer x1 y1 x2 y2
      set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
      return [list [list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                                [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]]
    }
    via {
      lassign $element kind name x y
      set boxes {}
      foreach box [[lindex [find_via $name] 1] getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                                          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      return $boxes
    }
    rect {
      lassign $element kind layer x y dx1 dy1 dx2 dy2
      return [list [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
    }
  }
}

# Layer of an element in the mask count: a via counts on its cut layer
proc element_layer {element} {
  if {[lindex $element 0] ne "via"} {
    return [lindex $element 1]
  }
  foreach box [[lindex [find_via [lindex $element 1]] 1] getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      return [[$box getTechLayer] getName]
    }
  }
}

# Drawn boxes of a placed pin, from its master's shapes
proc pin_boxes {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      switch [$inst getOrient] {
        R0   { set box [list $x1 $y1 $x2 $y2] }
        R180 { set box [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
        MY   { set box [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
        MX   { set box [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
        default {
          utl::error ECO 22 "[$inst getName] has orientation [$inst getOrient], which the patch does not map."
        }
      }
      lassign $box x1 y1 x2 y2
      lappend boxes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $boxes
}

# Boxes on one layer that overlap or abut
proc touching {boxes others} {
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    foreach other $others {
      lassign $other other_layer u1 v1 u2 v2
      if {$layer eq $other_layer && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        return 1
      }
    }
  }
  return 0
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Groups of a net's pins that its wiring joins, one list of pin names each
proc joined_pins {elements iterms} {
  set nodes {}
  foreach element $elements {
    lappend nodes [element_boxes $element]
  }
  foreach iterm $iterms {
    lappend nodes [pin_boxes $iterm]
  }
  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} {
    set group($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[touching [lindex $nodes $i] [lindex $nodes $j]]} {
        set from $group($j)
        set to   $group($i)
        for {set k 0} {$k < $count} {incr k} {
          if {$group($k) == $from} {
            set group($k) $to
          }
        }
      }
    }
  }
  set groups {}
  set first [llength $elements]
  foreach iterm $iterms {
    dict lappend groups $group($first) [pin_name $iterm]
    incr first
  }
  return [dict values $groups]
}

# Elements that stay once a pin is taken off the net. Those that served that
# pin alone go, back to the junction with wiring that serves the pins left;
# with fewer than two pins left nothing is served. An element beside the cut
# goes when the kept elements that it touches also touch one another, which
# takes a via at the junction too.
proc cut_branch {net elements pin_boxes} {
  set iterms [$net getITerms]
  if {[llength $iterms] + [llength [$net getBTerms]] < 2} {
    return {}
  }
  set served {}
  foreach iterm $iterms {
    lappend served {*}[pin_boxes $iterm]
  }
  set count [llength $elements]
  for {set i 0} {$i < $count} {incr i} {
    set boxes($i) [element_boxes [lindex $elements $i]]
    set cut($i) 0
    if {[touching $boxes($i) $pin_boxes]} {
      if {[touching $boxes($i) $served]} {
        utl::error ECO 23 "[$net getName] has one shape on the cut pin and on a pin that stays: [lindex $elements $i]."
      }
      set cut($i) 1
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    for {set i 0} {$i < $count} {incr i} {
      if {$cut($i) || [touching $boxes($i) $served]} {
        continue
      }
      set beside_cut 0
      set neighbours {}
      for {set j 0} {$j < $count} {incr j} {
        if {$j != $i && [touching $boxes($i) $boxes($j)]} {
          if {$cut($j)} {
            set beside_cut 1
          } else {
            lappend neighbours $j
          }
        }
      }
      if {!$beside_cut} {
        continue
      }
      set joined 1
      foreach j $neighbours {
        foreach k $neighbours {
          if {$j < $k && ![touching $boxes($j) $boxes($k)]} {
            set joined 0
          }
        }
      }
      if {$joined} {
        set cut($i) 1
        set changed 1
      }
    }
  }
  set kept {}
  for {set i 0} {$i < $count} {incr i} {
    if {!$cut($i)} {
      lappend kept [lindex $elements $i]
    }
  }
  return $kept
}

# Whether a box lies within the union of boxes on its layer
proc covered {box others} {
  lassign $box layer x1 y1 x2 y2
  set mine {}
  foreach other $others {
    if {[lindex $other 0] eq $layer} {
      lappend mine $other
    }
  }
  for {set x $x1} {$x < $x2} {incr x} {
    for {set y $y1} {$y < $y2} {incr y} {
      set inside 0
      foreach other $mine {
        lassign $other other_layer u1 v1 u2 v2
        if {$u1 <= $x && $x < $u2 && $v1 <= $y && $y < $v2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

# A segment as {LAYER axis track low high}, axis x for a horizontal one
proc segment_span {element} {
  lassign $element kind layer x1 y1 x2 y2
  if {$y1 == $y2 && $x1 != $x2} {
    return [list $layer x $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
  }
  if {$x1 == $x2 && $y1 != $y2} {
    return [list $layer y $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  }
  return {}
}

# Branch elements that add metal to a net. The router ends a branch on the
# held segment it was given, and metal laid again along a segment of the
# net counts as a wiring fault, so what lies on the net's metal is dropped
# and a segment along one of the net's segments is cut back to its end.
proc trim_branch {elements branch} {
  set boxes {}
  set spans {}
  foreach element $elements {
    lappend boxes {*}[element_boxes $element]
    if {[lindex $element 0] eq "segment"} {
      lappend spans [segment_span $element]
    }
  }
  set kept {}
  foreach element $branch {
    set own 0
    foreach box [element_boxes $element] {
      if {![covered $box $boxes]} {
        set own 1
      }
    }
    if {!$own} {
      continue
    }
    set span [expr {[lindex $element 0] eq "segment" ? [segment_span $element] : {}}]
    if {$span eq {}} {
      lappend kept $element
      continue
    }
    lassign $span layer axis track low high
    set pieces [list [list $low $high]]
    foreach other $spans {
      lassign $other other_layer other_axis other_track other_low other_high
      if {$other_layer ne $layer || $other_axis ne $axis || $other_track != $track} {
        continue
      }
      set left {}
      foreach piece $pieces {
        lassign $piece from to
        if {$to <= $other_low || $from >= $other_high} {
          lappend left $piece
          continue
        }
        if {$from < $other_low} {
          lappend left [list $from $other_low]
        }
        if {$to > $other_high} {
          lappend left [list $other_high $to]
        }
      }
      set pieces $left
    }
    foreach piece $pieces {
      lassign $piece from to
      if {$axis eq "x"} {
        lappend kept [list segment $layer $from $track $to $track]
      } else {
        lappend kept [list segment $layer $track $from $track $to]
      }
    }
  }
  return $kept
}
