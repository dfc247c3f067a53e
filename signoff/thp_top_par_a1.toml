# =============================================================================
# thp_top_par_a1.toml  Sign-off of the parity top, metal revision A1
# =============================================================================

include = ["signoff/thp_top_par.limits.toml", "signoff/thp_top_par.bumps.toml"]
name = "thp_top_par_a1"
design = "designs/thp_top_par_a1.json"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The synthesized netlist is that of the A1 RTL, and the layout is the
# derivative's routed top after the A1 round on its spare cells.
[files]
synth = "build/eco_a1/synth/thp_top_par.v"
def = "build/eco_a1/thp_top_par/results/6_final.def"
gds = "build/eco_a1/thp_top_par/results/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# Only V1, M2, V2 and M3 may change, and every cell stands where it stood in
# the released derivative top, fill included. A V1 via counts as an M1 shape
# in this comparison, so the nets that gain or lose a pin via where no via
# stood or stands are excepted by name. A via that passes from a spare's tie
# to a signal at the same place is no change there. make eco-a1-masks holds
# M1 and every other layer.
[frozen]
start = "build/thp_top_par/results/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V0", "M1", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["_0080_", "_0160_", "_0208_", "_0256_", "_0765_", "_0766_", "_0767_", "_0768_", "_0960_",
          "_1528_", "_1539_", "_1540_", "_1709_", "_1814_", "_1914_", "_2132_",
          "eco_a1_bad_opcode_count", "eco_a1_bad_opcode_hold", "eco_a1_id_bit4", "eco_a1_id_high",
          "eco_a1_rejected_0_count", "eco_a1_rejected_0_hold", "eco_a1_rejected_1_full",
          "eco_a1_rejected_1_hold", "eco_a1_rejected_2_count", "eco_a1_rejected_2_hold",
          "eco_a1_rejected_3_full", "eco_a1_rejected_3_hold", "spare_c02_low", "spare_c03_low",
          "spare_c13_low", "spare_c16_low"]
reason = "the patch adds and removes V1 vias on the rewired pins, each within the pin's own M1, so the M1 mask is unchanged"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/thp_top_par.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thp_top_par.shift.sdc"]

# -----------------------------------------------------------------------------
# Hardened partitions and macros
# -----------------------------------------------------------------------------

[[macro]]
name = "thp_precoder_par"
lef = "build/thp_precoder_par/abstract/thp_precoder_par.lef"
gds = "build/thp_precoder_par/results/6_final.gds"
lib = { slow = "build/thp_precoder_par/abstract/thp_precoder_par_slow.lib", typical = "build/thp_precoder_par/abstract/thp_precoder_par_typical.lib", fast = "build/thp_precoder_par/abstract/thp_precoder_par_fast.lib" }
report = "build/signoff/thp_precoder_par/report.json"

# The base's equalizer, reused with its layout, views and sign-off report
[[macro]]
name = "thp_equalizer"
lef = "build/thp_equalizer/abstract/thp_equalizer.lef"
gds = "build/thp_equalizer/results/6_final.gds"
lib = { slow = "build/thp_equalizer/abstract/thp_equalizer_slow.lib", typical = "build/thp_equalizer/abstract/thp_equalizer_typical.lib", fast = "build/thp_equalizer/abstract/thp_equalizer_fast.lib" }
report = "build/signoff/thp_equalizer/report.json"

# Held inside each precoder, and listed here as well for the top's models.
[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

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
