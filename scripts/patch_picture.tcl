# ============================================================================
# patch_picture.tcl  PNG of a metal revision's new wiring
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
read_def $::env(PATCH_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Patch nets and spares
# ----------------------------------------------------------------------------

# The nets named in PATCH_NETS are drawn in one colour group and the spares
# of PATCH_CELLS in another. The picture frames the cells that they join,
# with a margin.
set frame {}
foreach name $::env(PATCH_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "The layout has no net $name."
  }

  # A net that lost its last load has no wiring left to draw
  if {[$net getWire] eq "NULL"} {
    continue
  }
  gui::highlight_net $name 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend frame [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach name $::env(PATCH_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "The layout has no cell $name."
  }
  gui::highlight_inst $name 1
}

set dbu [$block getDefUnits]
set margin [expr {2.0 * $dbu}]
set left   [expr {[tcl::mathfunc::min {*}[lmap box $frame {lindex $box 0}]] - $margin}]
set bottom [expr {[tcl::mathfunc::min {*}[lmap box $frame {lindex $box 1}]] - $margin}]
set right  [expr {[tcl::mathfunc::max {*}[lmap box $frame {lindex $box 2}]] + $margin}]
set top    [expr {[tcl::mathfunc::max {*}[lmap box $frame {lindex $box 3}]] + $margin}]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Every other net, power and fill are hidden, so that the cells and the new
# wiring stand out.
foreach control {Nets/* {Shape Types/Routing/*} Instances/Physical/* Blockages/* Misc/Instances/Pins} {
  gui::set_display_controls $control visible false
}
set height 800
set width [expr {round($height * ($right - $left) / ($top - $bottom))}]
save_image -area [list [expr {$left / $dbu}] [expr {$bottom / $dbu}] [expr {$right / $dbu}] [expr {$top / $dbu}]] \
  -width $width $::env(PATCH_PNG)
if {![file exists $::env(PATCH_PNG)]} {
  error "No picture was written to $::env(PATCH_PNG)."
}
puts "patch_picture: [file tail $::env(PATCH_PNG)], [llength $::env(PATCH_NETS)] nets, [llength $::env(PATCH_CELLS)] spares"
