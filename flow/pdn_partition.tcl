# ============================================================================
# pdn_partition.tcl  Partition power grid with M5 strap pins
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# The M5 straps are the partition's supply pins. The top lands its M8 mesh
# on them with via stacks, so they run the full height of the core.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 rails across the macro, tied to the M5 straps
# that pass over it.
set rams [get_cells -quiet -filter "ref_name == $::env(RAM_NAME)" *]
if {[llength $rams] > 0} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(RAM_NAME) -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid sram -layers {M4 M5}
}
