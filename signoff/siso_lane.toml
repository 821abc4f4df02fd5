# ===========================================================================
# siso_lane.toml
# Sign-off configuration of the lane partition
# ===========================================================================
include = "signoff/siso_lane.limits.toml"
design  = "designs/siso_lane.json"

[files]
synth = "build/siso_lane/results/asap7/siso_lane/base/1_2_yosys.v"
odb   = "build/siso_lane/results/asap7/siso_lane/base/6_final.odb"
gds   = "build/siso_lane/results/asap7/siso_lane/base/6_final.gds"

# Partition port budgets, derived in the budget document, section 2
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/siso_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/siso_lane.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"
