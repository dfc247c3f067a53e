# ============================================================================
# pdn_top.tcl  Top power mesh on M8 and M9 over the partitions
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Mesh and the top's own rows
# ----------------------------------------------------------------------------

# The rows get the same rails and M5 straps as a partition. The M8 and M9
# mesh covers the whole die and carries the supply pins, which stand for the
# bumps of the chip.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe  -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 20.0 -offset 2.0
add_pdn_stripe  -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 20.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}

# Default via arrays between M8 and M9 break the cut spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Each partition presents its M5 straps as supply pins. Via stacks from the
# M8 mesh land on them wherever the two cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {thp_precoder thp_equalizer} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M8}
