# ============================================================================
# layout_picture.tcl  Small PNG of a placed layout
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

# Rails, taps and signal wires are left out, so that macros, cells and pins
# can be told apart at this size.
set hidden {"Nets/Signal" "Nets/Power" "Nets/Ground" "Nets/Clock" "Instances/Physical/*"}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
# The longer side of the die takes 900 pixels.
set die [[ord::get_db_block] getDieArea]
set width [expr {round(900.0 * [$die dx] / max([$die dx], [$die dy]))}]
save_image -width $width {*}$options $::env(LAYOUT_PNG)
if {![file exists $::env(LAYOUT_PNG)]} {
  error "No picture was written to $::env(LAYOUT_PNG)."
}
