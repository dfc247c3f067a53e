# ============================================================================
# patch_route.tcl  Scratch routing of the metal-only patch nets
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

# ----------------------------------------------------------------------------
# Branch of the reset net
# ----------------------------------------------------------------------------

# The reset net is held as it is, and its new load is routed as a net of its
# own to a pin drawn on one of its segments. That pin shorts the held
# segment until the branch is merged into the reset net.
set bias_net   [$block findNet $::env(ECO_BIAS_NET)]
set reset_net  [$block findNet $::env(ECO_BRANCH_NET)]
set divider    [string last / $::env(ECO_BRANCH_PIN)]
set branch_inst [$block findInst [string range $::env(ECO_BRANCH_PIN) 0 [expr {$divider - 1}]]]
if {$bias_net eq "NULL" || $reset_net eq "NULL" || $branch_inst eq "NULL"} {
  utl::error ECO 40 "The scratch design lacks a patch net or the branch's cell."
}
set branch_pin [$branch_inst findITerm [string range $::env(ECO_BRANCH_PIN) [expr {$divider + 1}] end]]
if {$branch_pin eq "NULL"} {
  utl::error ECO 43 "The scratch design lacks the pin $::env(ECO_BRANCH_PIN)."
}

# dont_touch refuses the new connection
[$branch_pin getInst] setDoNotTouch 0
$reset_net setDoNotTouch 0
$branch_pin disconnect
set branch_net [odb::dbNet_create $block $::env(ECO_BRANCH_TEMP)]
$branch_net setSigType SIGNAL
$branch_pin connect $branch_net

lassign $::env(ECO_BRANCH_BOX) layer x1 y1 x2 y2
set branch_port [odb::dbBTerm_create $branch_net $::env(ECO_BRANCH_TEMP)]
$branch_port setIoType INPUT
set branch_shape [odb::dbBPin_create $branch_port]
odb::dbBox_create $branch_shape [$tech findLayer $layer] $x1 $y1 $x2 $y2
$branch_shape setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# Every other net becomes special with its wiring as special boxes, so that
# the router neither moves nor reroutes it.
set shape [odb::dbShape]
set held  0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net eq $bias_net || $net eq $branch_net} {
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
utl::info ECO 41 "$held nets held as special wiring."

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

set routed [dict create branch [wire_elements $branch_net] bias [wire_elements $bias_net]]
set file [open $::env(ECO_ROUTED_WIRES) w]
puts $file $routed
close $file
utl::info ECO 42 "Branch of [llength [dict get $routed branch]] and new net of\
  [llength [dict get $routed bias]] elements written."
