# =============================================================================
# thp_top.toml  Sign-off configuration of the top level
# =============================================================================

include = "signoff/thp_top.limits.toml"
design = "designs/thp_top.json"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

[files]
synth = "build/thp_top/synth/thp_top.v"
def = "build/thp_top/results/6_final.def"
gds = "build/thp_top/results/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/thp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thp_top.shift.sdc"]

# -----------------------------------------------------------------------------
# Hardened partitions and macros
# -----------------------------------------------------------------------------

[[macro]]
name = "thp_precoder"
lef = "build/thp_precoder/abstract/thp_precoder.lef"
gds = "build/thp_precoder/results/6_final.gds"
lib = { slow = "build/thp_precoder/abstract/thp_precoder_slow.lib", typical = "build/thp_precoder/abstract/thp_precoder_typical.lib", fast = "build/thp_precoder/abstract/thp_precoder_fast.lib" }

[[macro]]
name = "thp_equalizer"
lef = "build/thp_equalizer/abstract/thp_equalizer.lef"
gds = "build/thp_equalizer/results/6_final.gds"
lib = { slow = "build/thp_equalizer/abstract/thp_equalizer_slow.lib", typical = "build/thp_equalizer/abstract/thp_equalizer_typical.lib", fast = "build/thp_equalizer/abstract/thp_equalizer_fast.lib" }

# Held inside each precoder, and listed here as well for the top's models.
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Bumps of 16 um stand on the M9 straps of the top's mesh, six columns and
# three rows of each rail, 40 um apart both ways, the VSS columns 16.8 um
# east of the VDD ones. Each bump feeds its strap at three points under the
# pad, 6 um apart.
[power]
sources.VDD = [
    ["M9", 26.28, 18.0], ["M9", 26.28, 24.0], ["M9", 26.28, 30.0],
    ["M9", 66.28, 18.0], ["M9", 66.28, 24.0], ["M9", 66.28, 30.0],
    ["M9", 106.28, 18.0], ["M9", 106.28, 24.0], ["M9", 106.28, 30.0],
    ["M9", 146.28, 18.0], ["M9", 146.28, 24.0], ["M9", 146.28, 30.0],
    ["M9", 186.28, 18.0], ["M9", 186.28, 24.0], ["M9", 186.28, 30.0],
    ["M9", 226.28, 18.0], ["M9", 226.28, 24.0], ["M9", 226.28, 30.0],
    ["M9", 26.28, 58.0], ["M9", 26.28, 64.0], ["M9", 26.28, 70.0],
    ["M9", 66.28, 58.0], ["M9", 66.28, 64.0], ["M9", 66.28, 70.0],
    ["M9", 106.28, 58.0], ["M9", 106.28, 64.0], ["M9", 106.28, 70.0],
    ["M9", 146.28, 58.0], ["M9", 146.28, 64.0], ["M9", 146.28, 70.0],
    ["M9", 186.28, 58.0], ["M9", 186.28, 64.0], ["M9", 186.28, 70.0],
    ["M9", 226.28, 58.0], ["M9", 226.28, 64.0], ["M9", 226.28, 70.0],
    ["M9", 26.28, 98.0], ["M9", 26.28, 104.0], ["M9", 26.28, 110.0],
    ["M9", 66.28, 98.0], ["M9", 66.28, 104.0], ["M9", 66.28, 110.0],
    ["M9", 106.28, 98.0], ["M9", 106.28, 104.0], ["M9", 106.28, 110.0],
    ["M9", 146.28, 98.0], ["M9", 146.28, 104.0], ["M9", 146.28, 110.0],
    ["M9", 186.28, 98.0], ["M9", 186.28, 104.0], ["M9", 186.28, 110.0],
    ["M9", 226.28, 98.0], ["M9", 226.28, 104.0], ["M9", 226.28, 110.0],
]
sources.VSS = [
    ["M9", 43.08, 18.0], ["M9", 43.08, 24.0], ["M9", 43.08, 30.0],
    ["M9", 83.08, 18.0], ["M9", 83.08, 24.0], ["M9", 83.08, 30.0],
    ["M9", 123.08, 18.0], ["M9", 123.08, 24.0], ["M9", 123.08, 30.0],
    ["M9", 163.08, 18.0], ["M9", 163.08, 24.0], ["M9", 163.08, 30.0],
    ["M9", 203.08, 18.0], ["M9", 203.08, 24.0], ["M9", 203.08, 30.0],
    ["M9", 243.08, 18.0], ["M9", 243.08, 24.0], ["M9", 243.08, 30.0],
    ["M9", 43.08, 58.0], ["M9", 43.08, 64.0], ["M9", 43.08, 70.0],
    ["M9", 83.08, 58.0], ["M9", 83.08, 64.0], ["M9", 83.08, 70.0],
    ["M9", 123.08, 58.0], ["M9", 123.08, 64.0], ["M9", 123.08, 70.0],
    ["M9", 163.08, 58.0], ["M9", 163.08, 64.0], ["M9", 163.08, 70.0],
    ["M9", 203.08, 58.0], ["M9", 203.08, 64.0], ["M9", 203.08, 70.0],
    ["M9", 243.08, 58.0], ["M9", 243.08, 64.0], ["M9", 243.08, 70.0],
    ["M9", 43.08, 98.0], ["M9", 43.08, 104.0], ["M9", 43.08, 110.0],
    ["M9", 83.08, 98.0], ["M9", 83.08, 104.0], ["M9", 83.08, 110.0],
    ["M9", 123.08, 98.0], ["M9", 123.08, 104.0], ["M9", 123.08, 110.0],
    ["M9", 163.08, 98.0], ["M9", 163.08, 104.0], ["M9", 163.08, 110.0],
    ["M9", 203.08, 98.0], ["M9", 203.08, 104.0], ["M9", 203.08, 110.0],
    ["M9", 243.08, 98.0], ["M9", 243.08, 104.0], ["M9", 243.08, 110.0],
]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted and released asynchronously and goes only to the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q"]
reason = "the ring node's access request, synchronized into dsp_clk by u_reg_access.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_access.acknowledge_q"]
reason = "the access acknowledge, synchronized into cfg_clk by u_ring_node.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_dsp_reset_sync.sync_q"]
reason = "the dsp domain's reset state, synchronized into cfg_clk by u_ring_node.u_dsp_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address_q", "u_ring_node.request_write_q", "u_ring_node.request_data_q"]
reason = "held stable from the rise of the request until the acknowledge is seen, and sampled by the dsp side only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_access.response_data_q", "u_reg_access.response_error_q"]
reason = "loaded only when an access is taken and held with the acknowledge, and sampled by the ring node only once the synchronized acknowledge has risen"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, and the RTL ties scan_out low"
