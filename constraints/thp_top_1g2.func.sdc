# =============================================================================
# thp_top_1g2.func.sdc  Top level, functional mode, 1.2 GHz speed grade
# =============================================================================

# dsp_clk period in ps: 1.2 GHz speed grade, 1.2 GHz rounded down to the ps.
set dsp_period 833

source [file join [file dirname [file normalize [info script]]] thp_top.func_body.sdc]
