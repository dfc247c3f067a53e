# =============================================================================
# dac_repair_view.tcl  The DAC paths as the repair after global routing sees them
# =============================================================================

# Sourced after a top's own hook before global routing. It wraps the flow's
# repair helper once more, so that the 64 paths from the equalizer's
# out_sample outputs to the DAC port registers are listed in the repair's own
# session, with its parasitics after global routing, its corners and its
# constraints, just before the repair and just after it. Each line gives the
# endpoint, the corner, the hold slack in ps, the startpoint and the hold
# buffers on the path. The list goes to the file DAC_REPAIR_VIEW.

if {![info exists ::env(DAC_REPAIR_VIEW)] || $::env(DAC_REPAIR_VIEW) eq ""} {
  error "dac_repair_view: DAC_REPAIR_VIEW is not set"
}

proc dac_repair_view {tag} {
  set file [open $::env(DAC_REPAIR_VIEW) a]
  set names {}
  foreach pin [get_pins -hierarchical {u_dac_output.sample_q*/D}] {
    lappend names [get_full_name $pin]
  }
  if {[llength $names] != 64} {
    close $file
    error "dac_repair_view: [llength $names] DAC port register data pins, not 64"
  }
  foreach corner [sta::corners] {
    foreach name [lsort -dictionary $names] {
      set path [lindex [find_timing_paths -path_delay min -to [get_pins $name] \
                          -corner [$corner name] -group_path_count 1] 0]
      if {$path eq ""} {
        close $file
        error "dac_repair_view: no hold path to $name at [$corner name]"
      }
      set buffers 0
      foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {[string match hold*/Y $pin]} { incr buffers }
      }
      puts $file [format "%s\t%s\t%s\t%.1f\t%s\t%d" $tag $name [$corner name] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] $buffers]
    }
  }
  close $file
}

if {[info commands dac_view_repair_timing_helper] eq ""} {
  rename repair_timing_helper dac_view_repair_timing_helper
  proc repair_timing_helper {args} {
    dac_repair_view before
    dac_view_repair_timing_helper {*}$args
    dac_repair_view after
  }
}
