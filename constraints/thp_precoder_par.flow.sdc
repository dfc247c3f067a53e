# =============================================================================
# thp_precoder_par.flow.sdc  Parity precoder, layout flow
# =============================================================================

# The layout flow times the functional mode with scan_en left free, so that
# the scan shift paths are timed and repaired for hold at the same time.
source [file join [file dirname [file normalize [info script]]] thp_precoder_par.func.sdc]

unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, and sign-off holds it at 0
# in the functional mode and times it in shift mode at 5 ns. Here it gets
# the whole functional period rather than a port budget, so that the repairs
# build its buffer tree without spending on it as on a functional path.
set_input_delay {*}$dsp_edge -max 0 [get_ports scan_en]
