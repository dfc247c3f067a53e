# Precoder partition (four instances at the top)
kind = "block"
kit = "asap7"
cells = 40000                       # twice the planned 20,000

[limits]
ir_drop_pct = 1.0                   # this level's share of the 3% rail budget

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_256x32 = 3.0      # per SRAM

[[timing.clock]]
name = ["dsp_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Outline grown in width to 52% utilization with scan, spares and clock gates: about 77 x 49.68 um
[[goal]]
figure = "die_area_um2"
max = 3900
