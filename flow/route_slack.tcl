# ============================================================================
# route_slack.tcl  Worst slacks on the global routes
# ============================================================================

# The figures go to a file beside the database, where the make rule of
# detailed routing reads them before it starts.
set file [open $::env(RESULTS_DIR)/5_1_grt_slack.txt w]
foreach {side option} {setup -max hold -min} {
  with_output_to_variable text [list report_worst_slack $option -digits 1]
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
    utl::error FLW 971 "No worst $side slack in: $text"
  }
  puts $file "$side $slack"
  utl::info FLW 972 "Worst $side slack on global routes: $slack ps"
}
close $file
