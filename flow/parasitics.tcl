# ============================================================================
# parasitics.tcl  Wire values for the estimates of every stage
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 and
# M5, so it is estimated with M5's values (19 ohm/um), which keeps the tree
# from being built for wires three times slower than it gets.
set_wire_rc -clock -layer M5

# M8 and M9 carry only the supply mesh of the top. The platform gives them no
# resistance, which stops the supply analysis, so the extraction rules'
# values are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
