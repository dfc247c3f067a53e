# ============================================================================
# hold_repair_top.tcl  The top's estimates and hold repair
# ============================================================================

# Sourced by the top's own hooks, after the shared ones, before the clock
# tree (flow/thp_top/cts_prepare.tcl, which sets ::top_hold_stage to cts)
# and before global routing (flow/thp_top/repair_settings.tcl). The
# partitions and the derivative's top do not read it. The record of the
# 64 DAC paths that led to it is in runs/release_1_7.rst, section 4.
#
# 1. After global routing, estimates foretell extraction. Without a rules
#    file, laypnr prices every wire by the layer values of the platform's
#    setRC.tcl. On the first layout of release 1.7 the tree's trunk nets,
#    which carry its double-spacing rule, then read 3 to 40% more
#    capacitance at global routing than the final extraction gave, and the
#    DAC port registers, six trunk levels down, were clocked 39 ps later than
#    routed against 19 ps for the equalizer's clock pin: 44 DAC paths read
#    under the margin and took 46 buffers, and routed they held by 26.6 to
#    40.5 ps at sign-off with them. With the extraction rules in force (-flow
#    keeps them through the platform's own set_layer_rc calls), the estimates
#    of global routing follow the rules that the final extraction uses. The
#    tree is built on the platform's values as before: built on the rules, it
#    clocked the partitions about 10 ps earlier against the top's registers,
#    and flat timing, whose port budgets count from the mean of all
#    registers, then missed hold at the back channel inputs by 2.2 ps.
#
# 2. Hold is repaired once, after global routing. The clock tree's own
#    repair hook runs on placement estimates, where the DAC paths and some
#    port paths read under the margin and took buffers that the routed
#    layout does not need; there the repair mends setup alone.
#
# 3. No padding beyond the margin. repair_timing keeps slack in hand at ends
#    that meet the hold margin narrowly: with HOLD_SLACK_MARGIN = 10 ps it
#    padded the DAC paths of release 1.4's top, at 13.8 ps at worst in its own
#    view, to about 40 ps with two buffers each (125 on the paths, 131 in
#    all, for one endpoint under the margin). -hold_missed_only keeps the
#    margin and buffers only the ends under it.
#
# The stock helper passes its arguments on, so it is wrapped once a session.
set top_tree_stage [expr {[info exists ::top_hold_stage] && $::top_hold_stage eq "cts"}]
if {!$top_tree_stage} {
  set_extraction_rules_file -flow $::env(RCX_RULES)
}

if {[info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    if {[info exists ::top_hold_stage] && $::top_hold_stage eq "cts"} {
      stock_repair_timing_helper {*}$args -setup -hold_missed_only
    } else {
      stock_repair_timing_helper {*}$args -hold_missed_only
    }
  }
}
