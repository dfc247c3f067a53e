# ============================================================================
# abstract.tcl  Routed partition as a block for the top, one corner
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

# Only this corner's libraries are read. With several corners loaded, every
# view took the slow clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach liberty [setting [string toupper $corner]_LIB_FILES] {
  read_liberty $liberty
}
read_db $::env(STAGE_ODB)

# The driving cells are left out. The top gives each input its own driver,
# and the model would otherwise count the clock port's driver into every
# arc, which made hold at the top look 23 ps better than it is.
set file [open $::env(STAGE_SDC)]
set constraints [read $file]
close $file
set kept [file join $::env(VIEW_DIR) constraints_$corner.sdc]
set file [open $kept w]
foreach line [split $constraints \n] {
  if {![string match set_driving_cell* $line]} {
    puts $file $line
  }
}
close $file
read_sdc $kept
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
