# =============================================================================
# thp_precoder_1g2.toml Sign-off configuration of the precoder partition, 1.2 GHz grade
# =============================================================================

include = "signoff/thp_precoder_1g2.limits.toml"

# 1.2 GHz speed grade of the same layout: the grade's limits and the
# functional constraints at 0.833 ns. Shift mode is that of the 1.0 GHz
# grade.
design = "designs/thp_precoder.json"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

[files]
synth = "build/thp_precoder/synth/thp_precoder.v"
def = "build/thp_precoder/results/6_final.def"
gds = "build/thp_precoder/results/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/thp_precoder_1g2.func.sdc"]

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
model = ["rtl/models/fakeram7_256x32.sv"]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The workload runs dsp_clk at the grade's period, as the bench's period_ns
# plusarg sets it.
[power]
workload = "test=workload +period_ns=0.833"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, and the RTL ties scan_out low"
