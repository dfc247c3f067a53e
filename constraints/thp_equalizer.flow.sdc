# =============================================================================
# thp_equalizer.flow.sdc  Equalizer partition, layout flow
# =============================================================================

# The layout flow times the functional mode with scan_en left free, so that
# the scan shift paths are timed and repaired for hold at the same time.
source [file join [file dirname [file normalize [info script]]] thp_equalizer.func.sdc]

unset_case_analysis [get_ports scan_en]
