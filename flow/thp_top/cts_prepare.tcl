# ============================================================================
# cts_prepare.tcl  The top's hook before the clock tree
# ============================================================================

# The shared hook, then the top's own setting: no hold repair on placement
# estimates behind the tree, since hold is repaired after global routing
# (runs/release_1_7.rst, section 4). The derivative's top and the partitions keep the shared hook
# alone.
source [file join [file dirname [info script]] .. cts_prepare.tcl]
set ::top_hold_stage cts
source $::env(TOP_HOLD_REPAIR_TCL)
