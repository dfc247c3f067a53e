# =============================================================================
# thp_top.func.sdc  Top level, functional mode, 1.0 GHz grade
# =============================================================================

# dsp_clk period in ps: 1.0 GHz grade.
set dsp_period 1000

source [file join [file dirname [file normalize [info script]]] thp_top.func_body.sdc]
