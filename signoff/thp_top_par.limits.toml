# Top level of the parity derivative, with the partitions as hardened blocks
kind = "block"
kit = "asap7"
cells = 16000                       # twice the top's own planned 8,000

[limits]
ir_drop_pct = 2.0                   # this level's share of the 3% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["dsp_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# PCS symbols and training flags, west edge
[[timing.port]]
name = ["pcs_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# DAC samples, east edge
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.55]

# Back channel from the receive DSP, north edge
[[timing.port]]
name = ["bc_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Register ring on cfg_clk, north edge
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in every mode: scan ports, and all ports in shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained throughput, four ports together (workload run)
[[goal]]
figure = "bench_symbols_per_cycle"
min = 4.0

# West-to-east latency, equal on all ports and in every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 13

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Die outline: at most 28,000 um2, about 2:1, the base's grown by the
# precoders' width
[[goal]]
figure = "die_area_um2"
max = 28000
