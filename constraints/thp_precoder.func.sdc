# =============================================================================
# thp_precoder.func.sdc  Precoder partition, functional mode, 1.0 GHz grade
# =============================================================================

# dsp_clk period in ps: 1.0 GHz grade.
set period 1000

source [file join [file dirname [file normalize [info script]]] thp_precoder.func_body.sdc]
