# siso_cluster_g12: the top level of the 1.2 GHz speed grade, a drop-in
# for siso_cluster: same function, outline, pin order and bump plan.
kind = "block"
kit = "asap7"
cells = 30000                       # ceiling: twice the spine's planned 15,000

[limits]
ir_drop_pct = 2.2                   # the top grid's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# The neighbours' delays do not scale with the clock: the phase-recovery
# block's output and the channel to the FEC keep their 1.0 GHz budgets.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_lane_symbols_per_cycle"
min = 1.0

# Cluster outline of release 1.x: 177.984 x 400.68 um.
[[goal]]
figure = "die_area_um2"
min = 71313.5
max = 71315.5
