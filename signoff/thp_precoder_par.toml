# =============================================================================
# thp_precoder_par.toml  Sign-off configuration of the parity precoder
# =============================================================================

include = "signoff/thp_precoder_par.limits.toml"
design = "designs/thp_precoder_par.json"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

[files]
synth = "build/thp_precoder_par/synth/thp_precoder_par.v"
def = "build/thp_precoder_par/results/6_final.def"
gds = "build/thp_precoder_par/results/6_final.gds"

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
model = ["rtl/models/fakeram7_256x34.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, and the RTL ties scan_out low"
