# ============================================================================
# abstract.tcl  Placed partition as a block for the top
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

set corner $::env(ABSTRACT_CORNER)
foreach liberty [setting [string toupper $corner]_LIB_FILES] {
  read_liberty $liberty
}
read_db $::env(STAGE_ODB)

# The driving cells are left out. They name the slow library, and the top
# gives each input its own driver, which the arcs must not count twice.
set file [open $::env(STAGE_SDC)]
set constraints [read $file]
close $file
set kept [file join $::env(ABSTRACT_DIR) constraints_$corner.sdc]
set file [open $kept w]
foreach line [split $constraints \n] {
  if {![string match set_driving_cell* $line]} {
    puts $file $line
  }
}
close $file
read_sdc $kept

source [setting PLATFORM_DIR]/setRC.tcl
estimate_parasitics -placement

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner $::env(ABSTRACT_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
