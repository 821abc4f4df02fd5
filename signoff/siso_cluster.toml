# ===========================================================================
# siso_cluster.toml
# Sign-off configuration of the cluster top level
# ===========================================================================
include = "signoff/siso_cluster.limits.toml"
design  = "designs/siso_cluster.json"

[files]
synth = "build/siso_cluster/results/asap7/siso_cluster/base/1_2_yosys.v"
odb   = "build/siso_cluster/results/asap7/siso_cluster/base/6_final.odb"
gds   = "build/siso_cluster/results/asap7/siso_cluster/base/6_final.gds"

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "siso_lane"
lef  = "build/siso_lane/views/siso_lane.lef"
gds  = "build/siso_lane/results/asap7/siso_lane/base/6_final.gds"
lib  = { slow = "build/siso_lane/views/siso_lane_slow.lib", fast = "build/siso_lane/views/siso_lane_fast.lib", typical = "build/siso_lane/views/siso_lane_typical.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/siso_cluster.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/siso_cluster.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"
