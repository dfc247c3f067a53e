# Equalizer partition, 1.2 GHz speed grade (same layout as the 1.0 GHz grade)
kind = "block"
kit = "asap7"
cells = 44000                       # twice the planned 22,000

[limits]
ir_drop_pct = 1.0                   # this level's share of the 3% rail budget

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["dsp_clk"]
modes = ["func"]
period_ns = 0.833                   # 1.2 GHz, rounded down to the picosecond
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 22.14 x 110.16 um, set by 58% utilization
[[goal]]
figure = "die_area_um2"
max = 2439
