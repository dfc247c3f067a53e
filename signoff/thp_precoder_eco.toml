# =============================================================================
# thp_precoder_eco.toml  Sign-off of the precoder, rounding revision
# =============================================================================

include = "signoff/thp_precoder.limits.toml"
name = "thp_precoder_eco"
design = "designs/thp_precoder_eco.json"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The synthesized netlist is that of the patched RTL, and the layout is the
# base routed database after the ECO round.
[files]
synth = "build/eco/synth/thp_precoder.v"
def = "build/eco/thp_precoder/results/6_final.def"
gds = "build/eco/thp_precoder/results/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The rounding revision is a metal-only change on the patch layers V1 to
# M3. Every cell of the base stands where it stood, fill included, and
# every other layer is held. The comparison counts a V1 via as a shape on
# M1 too, since the via carries an M1 enclosure, so the four nets whose
# vias on cell pins the patch adds or removes are excepted. Those
# enclosures lie inside the pins' own M1, and make eco-masks shows every
# held mask layer unchanged. The names are those of the base netlist.
[frozen]
start = "build/thp_precoder/results/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V0", "M1", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["_01099_", "eco_round_bias_d", "net4", "spare_c02_low"]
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
sdc = ["constraints/thp_precoder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thp_precoder.shift.sdc"]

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
name = "fakeram7_256x32"
model = ["build/eco/src/rtl/models/fakeram7_256x32.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, and the RTL ties scan_out low"
