# =============================================================================
# thp_precoder_par_eco.toml  Sign-off of the parity precoder, rounding revision
# =============================================================================

include = "signoff/thp_precoder_par.limits.toml"
name = "thp_precoder_par_eco"
design = "designs/thp_precoder_par_eco.json"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The synthesized netlist is that of the patched RTL, and the layout is the
# derivative's routed database after the ECO round.
[files]
synth = "build/eco_par/synth/thp_precoder_par.v"
def = "build/eco_par/thp_precoder_par/results/6_final.def"
gds = "build/eco_par/thp_precoder_par/results/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# Only V1, M2, V2 and M3 may change, and every cell stands where it stood,
# fill included. The comparison counts a V1 via as an M1 shape too, so the
# four nets whose pin vias the patch adds or removes are excepted by their
# names in the derivative's netlist. make eco-par-masks shows M1 and every
# other held layer unchanged, shape by shape.
[frozen]
start = "build/thp_precoder_par/results/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V0", "M1", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["_01130_", "eco_round_bias_d", "net4", "spare_c02_low"]
reason = "the patch adds V1 vias on the spare inverter's two pins and removes those of both tie branches at the pins, each within the pin's own M1, so the M1 mask is unchanged"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/thp_precoder_par.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thp_precoder_par.shift.sdc"]

# Port budgets derived from the top: 65% of the period lies outside the
# partition at every port, in both modes.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x34"
model = ["build/eco_par/src/rtl/models/fakeram7_256x34.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, and the RTL ties scan_out low"
