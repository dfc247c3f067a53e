# =============================================================================
# thp_top_eco.toml  Sign-off of the top with the rounding precoder
# =============================================================================

include = "signoff/thp_top.limits.toml"
name = "thp_top_eco"
design = "designs/thp_top_eco.json"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The top itself is not changed by the ECO. Its netlist and routed layout
# are the base ones, and only its GDS is merged again with the precoder's
# ECO layout.
[files]
synth = "build/thp_top/synth/thp_top.v"
def = "build/eco/thp_top/results/6_final.def"
gds = "build/eco/thp_top/results/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The routed layout is a copy of the base one, which the sign-off command
# does not take as its own start. The freeze is therefore held against the
# base top's routed netlist.
[frozen]
start = "build/thp_top/results/6_final.v"
keep = ["ports", "netlist", "clock_tree"]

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

# The precoder comes from its ECO round, and its own ECO sign-off run
# stands for it.
[[macro]]
name = "thp_precoder"
lef = "build/eco/thp_precoder/abstract/thp_precoder.lef"
gds = "build/eco/thp_precoder/results/6_final.gds"
lib = { slow = "build/eco/thp_precoder/abstract/thp_precoder_slow.lib", typical = "build/eco/thp_precoder/abstract/thp_precoder_typical.lib", fast = "build/eco/thp_precoder/abstract/thp_precoder_fast.lib" }
report = "build/eco/so_precoder/report.json"

[[macro]]
name = "thp_equalizer"
lef = "build/thp_equalizer/abstract/thp_equalizer.lef"
gds = "build/thp_equalizer/results/6_final.gds"
lib = { slow = "build/thp_equalizer/abstract/thp_equalizer_slow.lib", typical = "build/thp_equalizer/abstract/thp_equalizer_typical.lib", fast = "build/thp_equalizer/abstract/thp_equalizer_fast.lib" }

# Held inside each precoder, and listed here as well for the top's models.
[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/rtl/models/fakeram7_256x32.sv"]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The chip's flip-chip bumps are 16 um pads in a staggered array, each rail's
# bumps 40 um apart in rows and columns, and the VSS array offset from the
# VDD one by 20 um both ways. Each pad stands on one M9 strap of its own net,
# which it feeds at eight points 2 um apart along the strap.
[power]
sources.VDD = [
    ["M9", 31.08, 10.0], ["M9", 31.08, 12.0], ["M9", 31.08, 14.0], ["M9", 31.08, 16.0],
     ["M9", 31.08, 18.0], ["M9", 31.08, 20.0], ["M9", 31.08, 22.0], ["M9", 31.08, 24.0],
    ["M9", 71.08, 10.0], ["M9", 71.08, 12.0], ["M9", 71.08, 14.0], ["M9", 71.08, 16.0],
     ["M9", 71.08, 18.0], ["M9", 71.08, 20.0], ["M9", 71.08, 22.0], ["M9", 71.08, 24.0],
    ["M9", 111.08, 10.0], ["M9", 111.08, 12.0], ["M9", 111.08, 14.0], ["M9", 111.08, 16.0],
     ["M9", 111.08, 18.0], ["M9", 111.08, 20.0], ["M9", 111.08, 22.0], ["M9", 111.08, 24.0],
    ["M9", 151.08, 10.0], ["M9", 151.08, 12.0], ["M9", 151.08, 14.0], ["M9", 151.08, 16.0],
     ["M9", 151.08, 18.0], ["M9", 151.08, 20.0], ["M9", 151.08, 22.0], ["M9", 151.08, 24.0],
    ["M9", 191.08, 10.0], ["M9", 191.08, 12.0], ["M9", 191.08, 14.0], ["M9", 191.08, 16.0],
     ["M9", 191.08, 18.0], ["M9", 191.08, 20.0], ["M9", 191.08, 22.0], ["M9", 191.08, 24.0],
    ["M9", 231.08, 10.0], ["M9", 231.08, 12.0], ["M9", 231.08, 14.0], ["M9", 231.08, 16.0],
     ["M9", 231.08, 18.0], ["M9", 231.08, 20.0], ["M9", 231.08, 22.0], ["M9", 231.08, 24.0],
    ["M9", 31.08, 50.0], ["M9", 31.08, 52.0], ["M9", 31.08, 54.0], ["M9", 31.08, 56.0],
     ["M9", 31.08, 58.0], ["M9", 31.08, 60.0], ["M9", 31.08, 62.0], ["M9", 31.08, 64.0],
    ["M9", 71.08, 50.0], ["M9", 71.08, 52.0], ["M9", 71.08, 54.0], ["M9", 71.08, 56.0],
     ["M9", 71.08, 58.0], ["M9", 71.08, 60.0], ["M9", 71.08, 62.0], ["M9", 71.08, 64.0],
    ["M9", 111.08, 50.0], ["M9", 111.08, 52.0], ["M9", 111.08, 54.0], ["M9", 111.08, 56.0],
     ["M9", 111.08, 58.0], ["M9", 111.08, 60.0], ["M9", 111.08, 62.0], ["M9", 111.08, 64.0],
    ["M9", 151.08, 50.0], ["M9", 151.08, 52.0], ["M9", 151.08, 54.0], ["M9", 151.08, 56.0],
     ["M9", 151.08, 58.0], ["M9", 151.08, 60.0], ["M9", 151.08, 62.0], ["M9", 151.08, 64.0],
    ["M9", 191.08, 50.0], ["M9", 191.08, 52.0], ["M9", 191.08, 54.0], ["M9", 191.08, 56.0],
     ["M9", 191.08, 58.0], ["M9", 191.08, 60.0], ["M9", 191.08, 62.0], ["M9", 191.08, 64.0],
    ["M9", 231.08, 50.0], ["M9", 231.08, 52.0], ["M9", 231.08, 54.0], ["M9", 231.08, 56.0],
     ["M9", 231.08, 58.0], ["M9", 231.08, 60.0], ["M9", 231.08, 62.0], ["M9", 231.08, 64.0],
    ["M9", 31.08, 90.0], ["M9", 31.08, 92.0], ["M9", 31.08, 94.0], ["M9", 31.08, 96.0],
     ["M9", 31.08, 98.0], ["M9", 31.08, 100.0], ["M9", 31.08, 102.0], ["M9", 31.08, 104.0],
    ["M9", 71.08, 90.0], ["M9", 71.08, 92.0], ["M9", 71.08, 94.0], ["M9", 71.08, 96.0],
     ["M9", 71.08, 98.0], ["M9", 71.08, 100.0], ["M9", 71.08, 102.0], ["M9", 71.08, 104.0],
    ["M9", 111.08, 90.0], ["M9", 111.08, 92.0], ["M9", 111.08, 94.0], ["M9", 111.08, 96.0],
     ["M9", 111.08, 98.0], ["M9", 111.08, 100.0], ["M9", 111.08, 102.0], ["M9", 111.08, 104.0],
    ["M9", 151.08, 90.0], ["M9", 151.08, 92.0], ["M9", 151.08, 94.0], ["M9", 151.08, 96.0],
     ["M9", 151.08, 98.0], ["M9", 151.08, 100.0], ["M9", 151.08, 102.0], ["M9", 151.08, 104.0],
    ["M9", 191.08, 90.0], ["M9", 191.08, 92.0], ["M9", 191.08, 94.0], ["M9", 191.08, 96.0],
     ["M9", 191.08, 98.0], ["M9", 191.08, 100.0], ["M9", 191.08, 102.0], ["M9", 191.08, 104.0],
    ["M9", 231.08, 90.0], ["M9", 231.08, 92.0], ["M9", 231.08, 94.0], ["M9", 231.08, 96.0],
     ["M9", 231.08, 98.0], ["M9", 231.08, 100.0], ["M9", 231.08, 102.0], ["M9", 231.08, 104.0],
]
sources.VSS = [
    ["M9", 11.08, 30.0], ["M9", 11.08, 32.0], ["M9", 11.08, 34.0], ["M9", 11.08, 36.0],
     ["M9", 11.08, 38.0], ["M9", 11.08, 40.0], ["M9", 11.08, 42.0], ["M9", 11.08, 44.0],
    ["M9", 51.08, 30.0], ["M9", 51.08, 32.0], ["M9", 51.08, 34.0], ["M9", 51.08, 36.0],
     ["M9", 51.08, 38.0], ["M9", 51.08, 40.0], ["M9", 51.08, 42.0], ["M9", 51.08, 44.0],
    ["M9", 91.08, 30.0], ["M9", 91.08, 32.0], ["M9", 91.08, 34.0], ["M9", 91.08, 36.0],
     ["M9", 91.08, 38.0], ["M9", 91.08, 40.0], ["M9", 91.08, 42.0], ["M9", 91.08, 44.0],
    ["M9", 131.08, 30.0], ["M9", 131.08, 32.0], ["M9", 131.08, 34.0], ["M9", 131.08, 36.0],
     ["M9", 131.08, 38.0], ["M9", 131.08, 40.0], ["M9", 131.08, 42.0], ["M9", 131.08, 44.0],
    ["M9", 171.08, 30.0], ["M9", 171.08, 32.0], ["M9", 171.08, 34.0], ["M9", 171.08, 36.0],
     ["M9", 171.08, 38.0], ["M9", 171.08, 40.0], ["M9", 171.08, 42.0], ["M9", 171.08, 44.0],
    ["M9", 211.08, 30.0], ["M9", 211.08, 32.0], ["M9", 211.08, 34.0], ["M9", 211.08, 36.0],
     ["M9", 211.08, 38.0], ["M9", 211.08, 40.0], ["M9", 211.08, 42.0], ["M9", 211.08, 44.0],
    ["M9", 251.08, 30.0], ["M9", 251.08, 32.0], ["M9", 251.08, 34.0], ["M9", 251.08, 36.0],
     ["M9", 251.08, 38.0], ["M9", 251.08, 40.0], ["M9", 251.08, 42.0], ["M9", 251.08, 44.0],
    ["M9", 11.08, 70.0], ["M9", 11.08, 72.0], ["M9", 11.08, 74.0], ["M9", 11.08, 76.0],
     ["M9", 11.08, 78.0], ["M9", 11.08, 80.0], ["M9", 11.08, 82.0], ["M9", 11.08, 84.0],
    ["M9", 51.08, 70.0], ["M9", 51.08, 72.0], ["M9", 51.08, 74.0], ["M9", 51.08, 76.0],
     ["M9", 51.08, 78.0], ["M9", 51.08, 80.0], ["M9", 51.08, 82.0], ["M9", 51.08, 84.0],
    ["M9", 91.08, 70.0], ["M9", 91.08, 72.0], ["M9", 91.08, 74.0], ["M9", 91.08, 76.0],
     ["M9", 91.08, 78.0], ["M9", 91.08, 80.0], ["M9", 91.08, 82.0], ["M9", 91.08, 84.0],
    ["M9", 131.08, 70.0], ["M9", 131.08, 72.0], ["M9", 131.08, 74.0], ["M9", 131.08, 76.0],
     ["M9", 131.08, 78.0], ["M9", 131.08, 80.0], ["M9", 131.08, 82.0], ["M9", 131.08, 84.0],
    ["M9", 171.08, 70.0], ["M9", 171.08, 72.0], ["M9", 171.08, 74.0], ["M9", 171.08, 76.0],
     ["M9", 171.08, 78.0], ["M9", 171.08, 80.0], ["M9", 171.08, 82.0], ["M9", 171.08, 84.0],
    ["M9", 211.08, 70.0], ["M9", 211.08, 72.0], ["M9", 211.08, 74.0], ["M9", 211.08, 76.0],
     ["M9", 211.08, 78.0], ["M9", 211.08, 80.0], ["M9", 211.08, 82.0], ["M9", 211.08, 84.0],
    ["M9", 251.08, 70.0], ["M9", 251.08, 72.0], ["M9", 251.08, 74.0], ["M9", 251.08, 76.0],
     ["M9", 251.08, 78.0], ["M9", 251.08, 80.0], ["M9", 251.08, 82.0], ["M9", 251.08, 84.0],
    ["M9", 11.08, 110.0], ["M9", 11.08, 112.0], ["M9", 11.08, 114.0], ["M9", 11.08, 116.0],
     ["M9", 11.08, 118.0], ["M9", 11.08, 120.0], ["M9", 11.08, 122.0], ["M9", 11.08, 124.0],
    ["M9", 51.08, 110.0], ["M9", 51.08, 112.0], ["M9", 51.08, 114.0], ["M9", 51.08, 116.0],
     ["M9", 51.08, 118.0], ["M9", 51.08, 120.0], ["M9", 51.08, 122.0], ["M9", 51.08, 124.0],
    ["M9", 91.08, 110.0], ["M9", 91.08, 112.0], ["M9", 91.08, 114.0], ["M9", 91.08, 116.0],
     ["M9", 91.08, 118.0], ["M9", 91.08, 120.0], ["M9", 91.08, 122.0], ["M9", 91.08, 124.0],
    ["M9", 131.08, 110.0], ["M9", 131.08, 112.0], ["M9", 131.08, 114.0], ["M9", 131.08, 116.0],
     ["M9", 131.08, 118.0], ["M9", 131.08, 120.0], ["M9", 131.08, 122.0], ["M9", 131.08, 124.0],
    ["M9", 171.08, 110.0], ["M9", 171.08, 112.0], ["M9", 171.08, 114.0], ["M9", 171.08, 116.0],
     ["M9", 171.08, 118.0], ["M9", 171.08, 120.0], ["M9", 171.08, 122.0], ["M9", 171.08, 124.0],
    ["M9", 211.08, 110.0], ["M9", 211.08, 112.0], ["M9", 211.08, 114.0], ["M9", 211.08, 116.0],
     ["M9", 211.08, 118.0], ["M9", 211.08, 120.0], ["M9", 211.08, 122.0], ["M9", 211.08, 124.0],
    ["M9", 251.08, 110.0], ["M9", 251.08, 112.0], ["M9", 251.08, 114.0], ["M9", 251.08, 116.0],
     ["M9", 251.08, 118.0], ["M9", 251.08, 120.0], ["M9", 251.08, 122.0], ["M9", 251.08, 124.0],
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
