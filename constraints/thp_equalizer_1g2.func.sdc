# =============================================================================
# thp_equalizer_1g2.func.sdc  Equalizer partition, functional mode, 1.2 GHz speed grade
# =============================================================================

# dsp_clk period in ps: 1.2 GHz speed grade, 1.2 GHz rounded down to the ps.
set period 833

source [file join [file dirname [file normalize [info script]]] thp_equalizer.func_body.sdc]
