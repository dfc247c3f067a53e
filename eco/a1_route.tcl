# ============================================================================
# a1_route.tcl  Scratch routing of revision A1's patch nets
# ============================================================================

source [file join [file dirname [info script]] net_shapes.tcl]

proc setting {name} {
  set file [open $::env(LAYOUT_SETTINGS)]
  set text [read $file]
  close $file
  if {![regexp -line "^$name: (.*)$" $text -> value]} {
    error "$::env(LAYOUT_SETTINGS) holds no $name."
  }
  return $value
}

read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
source $::env(ECO_SCRATCH_NETS)

# ----------------------------------------------------------------------------
# Branches of kept nets
# ----------------------------------------------------------------------------

# A kept net is held as it is, and each new load is routed as a net of its
# own to a pin drawn on one of its segments. That pin shorts the held
# segment until the branch is spliced into the kept net.
set routed_nets {}
foreach name $new_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error ECO 140 "The scratch design lacks the new net $name."
  }
  lappend routed_nets $net
}
foreach branch $branches {
  lassign $branch temporary parent pin box
  set net     [$block findNet $parent]
  set divider [string last / $pin]
  set inst    [$block findInst [string range $pin 0 [expr {$divider - 1}]]]
  if {$net eq "NULL" || $inst eq "NULL"} {
    utl::error ECO 141 "The scratch design lacks $parent or the cell of $pin."
  }
  set iterm [$inst findITerm [string range $pin [expr {$divider + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
    utl::error ECO 142 "$pin is not on $parent in the scratch design."
  }

  # dont_touch refuses the new connection
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  set branch_net [odb::dbNet_create $block $temporary]
  $branch_net setSigType SIGNAL
  $iterm connect $branch_net

  lassign $box layer x1 y1 x2 y2
  set port  [odb::dbBTerm_create $branch_net $temporary]
  $port setIoType INPUT
  set shape [odb::dbBPin_create $port]
  odb::dbBox_create $shape [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $shape setPlacementStatus FIRM
  lappend routed_nets $branch_net
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# Every other net becomes special with its wiring as special boxes, so that
# the router neither moves nor reroutes it.
set shape [odb::dbShape]
set held  0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $routed_nets} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
          [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info ECO 143 "$held nets held as special wiring, [llength $routed_nets] nets to route."

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The patch is drawn on M2 and M3, reached by V1 from the cells' M1 pins
set bottom_layer M2
set top_layer    M3

set_routing_layers -signal $bottom_layer-$top_layer
global_route

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(ECO_SCRATCH_DRC) -verbose 1

# ----------------------------------------------------------------------------
# Routed wiring
# ----------------------------------------------------------------------------

set routed {}
foreach net $routed_nets {
  dict set routed [$net getName] [wire_elements $net]
}
set file [open $::env(ECO_ROUTED_WIRES) w]
puts $file $routed
close $file
utl::info ECO 144 "Wiring of [dict size $routed] nets written."
