# ============================================================================
# timing_summary.tcl  Routed slack, skew and latency at one corner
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

# One corner a session, with the extracted wires and the constraints as
# they are kept, as sign-off times it. The written SDC of the stage would
# name the slow library in its driving cells.
set corner $::env(SUMMARY_CORNER)
foreach liberty [setting [string toupper $corner]_LIB_FILES] {
  read_liberty $liberty
}
read_db $::env(STAGE_ODB)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

proc figure {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
    utl::error FLW 981 "No figure in the report of $command: $text"
  }
  return $value
}

puts [format "%-6s setup wns %8.1f tns %10.1f  hold wns %8.1f tns %10.1f" $corner \
  [figure {report_worst_slack -max -digits 1}] [figure {report_tns -max -digits 1}] \
  [figure {report_worst_slack -min -digits 1}] [figure {report_tns -min -digits 1}]]
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
