# =============================================================================
# thp_precoder.flow.sdc  Precoder partition, layout flow
# =============================================================================

# The layout flow times the functional mode with scan_en left free, so that
# the scan shift paths are timed and repaired for hold at the same time.
# The one set of layouts serves both grades, so it is closed at the 1.2 GHz
# grade's period and holds the 1.0 GHz grade with the margin that gives.
source [file join [file dirname [file normalize [info script]]] thp_precoder_1g2.func.sdc]

unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, and sign-off holds it at 0
# in the functional mode and times it in shift mode at 5 ns. Here it gets
# the whole functional period rather than a port budget, so that the repairs
# build its buffer tree without spending on it as on a functional path.
set_input_delay {*}$dsp_edge -max 0 [get_ports scan_en]
