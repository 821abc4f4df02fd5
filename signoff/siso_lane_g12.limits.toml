# siso_lane_g12: the lane partition of the 1.2 GHz speed grade, a drop-in
# for siso_lane: same function, latency, outline and pins.
kind = "block"
kit = "asap7"
cells = 48000                       # ceiling: twice the planned 24,000

[limits]
ir_drop_pct = 0.8                   # the partition's share of the 3% static drop

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_64x28 = 2.4       # the specification's 1.0 GHz estimate, scaled to 1.2 GHz
macro_mw.fakeregfile_64x64 = 4.8    # the specification's 1.0 GHz estimate, scaled to 1.2 GHz

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833                   # 1.2 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Partition outline of release 1.x: 77.76 x 86.40 um.
[[goal]]
figure = "die_area_um2"
min = 6717.5
max = 6719.5
