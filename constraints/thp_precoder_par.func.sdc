# =============================================================================
# thp_precoder_par.func.sdc  Parity precoder, functional mode
# =============================================================================

# dsp_clk period in ps
set period 1000

source [file join [file dirname [file normalize [info script]]] thp_precoder_par.func_body.sdc]
