# =============================================================================
# thp_equalizer.toml  Sign-off configuration of the equalizer partition
# =============================================================================

include = "signoff/thp_equalizer.limits.toml"
design = "designs/thp_equalizer.json"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

[files]
synth = "build/thp_equalizer/synth/thp_equalizer.v"
def = "build/thp_equalizer/results/6_final.def"
gds = "build/thp_equalizer/results/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/thp_equalizer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thp_equalizer.shift.sdc"]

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

# The equalizer is tested where it stands, by the top's bench, which holds
# the precoders' SRAMs.
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, and the RTL ties scan_out low"
