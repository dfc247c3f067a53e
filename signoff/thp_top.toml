# =============================================================================
# thp_top.toml  Sign-off configuration of the top level
# =============================================================================

include = ["signoff/thp_top.limits.toml", "signoff/thp_top.bumps.toml"]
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

# Each partition is judged by its run in this grade, named here since the
# grade configurations' runs of the same partitions lie beside it.
[[macro]]
name = "thp_precoder"
lef = "build/thp_precoder/abstract/thp_precoder.lef"
gds = "build/thp_precoder/results/6_final.gds"
lib = { slow = "build/thp_precoder/abstract/thp_precoder_slow.lib", typical = "build/thp_precoder/abstract/thp_precoder_typical.lib", fast = "build/thp_precoder/abstract/thp_precoder_fast.lib" }
report = "build/signoff/thp_precoder/report.json"

[[macro]]
name = "thp_equalizer"
lef = "build/thp_equalizer/abstract/thp_equalizer.lef"
gds = "build/thp_equalizer/results/6_final.gds"
lib = { slow = "build/thp_equalizer/abstract/thp_equalizer_slow.lib", typical = "build/thp_equalizer/abstract/thp_equalizer_typical.lib", fast = "build/thp_equalizer/abstract/thp_equalizer_fast.lib" }
report = "build/signoff/thp_equalizer/report.json"

# Held inside each precoder, and listed here as well for the top's models.
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The chip's flip-chip bumps feed the M9 straps. Their supply points are
# written from the top's bump array, which the power grid script also reads.

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "cfg_rst_n"]
modes = ["func", "shift"]
reason = "each reset pin is asserted and released asynchronously and goes only to the two-flop synchronizer of its own domain; shift times the synchronizers' data inputs too, since scan_en is free there"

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

# -----------------------------------------------------------------------------
# Extra bench
# -----------------------------------------------------------------------------

# Sends 33,000 unknown opcodes and reads BAD_OPCODE over the ring, so that a
# carry lost into the counter's top bit shows.
[[extra_bench]]
top = "thp_counter_tb"
files = ["tests/thp_counter_tb.sv"]
plusargs = ["+seed=1"]
