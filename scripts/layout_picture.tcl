# ============================================================================
# layout_picture.tcl  Small PNG of a placed or routed layout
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

foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

# A placed layout shows its cells, macros and pins, without rails, taps and
# wires. A routed one shows macros, the supply straps on M4 to M7 and the
# clock tree, and leaves out the cells, the signal wires and the top's M8
# and M9 mesh, whose detail would make the file several times larger at
# this size.
set view [expr {[info exists ::env(LAYOUT_VIEW)] ? $::env(LAYOUT_VIEW) : "cells"}]
switch $view {
  cells {
    set hidden {Nets/Signal Nets/Power Nets/Ground Nets/Clock Instances/Physical/*}
  }
  tree {
    set hidden {Nets/Signal Instances/StdCells/* Instances/Physical/* Layers/M1 Layers/M2 Layers/M3 Layers/M8 Layers/M9}
  }
  default {
    error "LAYOUT_VIEW is $view, which is neither cells nor tree."
  }
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

# The longer side of the die takes 800 pixels.
set die [[ord::get_db_block] getDieArea]
set width [expr {round(800.0 * [$die dx] / max([$die dx], [$die dy]))}]
save_image -width $width {*}$options $::env(LAYOUT_PNG)
if {![file exists $::env(LAYOUT_PNG)]} {
  error "No picture was written to $::env(LAYOUT_PNG)."
}
