# ============================================================================
# save_stage.tcl  DEF and netlist beside a stage database
# ============================================================================

set stem [file rootname $::env(STAGE_ODB)]
read_db $::env(STAGE_ODB)
write_def $stem.def
write_verilog $stem.v
