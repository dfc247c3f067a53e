# ============================================================================
# repair_settings.tcl  The top's hook before global routing
# ============================================================================

# The shared hook, then the top's own settings: estimates that foretell the
# final extraction, and a hold repair that buffers only the ends under the
# margin (runs/release_1_7.rst, section 4).
source [file join [file dirname [info script]] .. repair_settings.tcl]
source $::env(TOP_HOLD_REPAIR_TCL)
