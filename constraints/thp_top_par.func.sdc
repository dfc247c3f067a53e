# =============================================================================
# thp_top_par.func.sdc  Parity top level, functional mode
# =============================================================================

# dsp_clk period in ps
set dsp_period 1000

source [file join [file dirname [file normalize [info script]]] thp_top_par.func_body.sdc]
