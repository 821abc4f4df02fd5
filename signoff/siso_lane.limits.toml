# siso_lane: the lane partition, hardened and placed eight times.
kind = "block"
kit = "asap7"
cells = 48000                       # ceiling: twice the planned 24,000

[limits]
ir_drop_pct = 0.8                   # the partition's share of the 3% static drop

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_64x28 = 2.0       # estimate given by the specification
macro_mw.fakeregfile_64x64 = 4.0    # estimate given by the specification

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Partition outline fixed at RTL freeze: 77.76 x 86.40 um, near square, 52% utilization.
[[goal]]
figure = "die_area_um2"
min = 6717.5
max = 6719.5
