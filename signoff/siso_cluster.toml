# ===========================================================================
# siso_cluster.toml
# Sign-off configuration of the cluster top level
# ===========================================================================
include  = "signoff/siso_cluster.limits.toml"
design   = "designs/siso_cluster.json"
patience = 3

[files]
synth = "build/siso_cluster/results/asap7/siso_cluster/base/1_2_yosys.v"
odb   = "build/siso_cluster/results/asap7/siso_cluster/eco/6_final.odb"
gds   = "build/siso_cluster/results/asap7/siso_cluster/eco/6_final.gds"

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name   = "siso_lane"
report = "build/so/lane_pass3/report.json"
lef    = "build/siso_lane/views/siso_lane.lef"
gds    = "build/siso_lane/results/asap7/siso_lane/base/6_final.gds"
lib    = { slow = "build/siso_lane/views/siso_lane_slow.lib", fast = "build/siso_lane/views/siso_lane_fast.lib", typical = "build/siso_lane/views/siso_lane_typical.lib" }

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

# Bumps on M9, 35 um apart in y, over both macro columns and the spine.
# Written by flow/siso_cluster/bumps.tcl (make top-floorplan) and copied here.
[power]
sources.VDD = [["M9", 8.480, 8.750], ["M9", 8.480, 43.750], ["M9", 8.480, 78.750], ["M9", 8.480, 113.750], ["M9", 8.480, 148.750], ["M9", 8.480, 183.750], ["M9", 8.480, 218.750], ["M9", 8.480, 253.750], ["M9", 8.480, 288.750], ["M9", 8.480, 323.750], ["M9", 8.480, 358.750], ["M9", 8.480, 393.750], ["M9", 40.880, 8.750], ["M9", 40.880, 43.750], ["M9", 40.880, 78.750], ["M9", 40.880, 113.750], ["M9", 40.880, 148.750], ["M9", 40.880, 183.750], ["M9", 40.880, 218.750], ["M9", 40.880, 253.750], ["M9", 40.880, 288.750], ["M9", 40.880, 323.750], ["M9", 40.880, 358.750], ["M9", 40.880, 393.750], ["M9", 84.080, 8.750], ["M9", 84.080, 43.750], ["M9", 84.080, 78.750], ["M9", 84.080, 113.750], ["M9", 84.080, 148.750], ["M9", 84.080, 183.750], ["M9", 84.080, 218.750], ["M9", 84.080, 253.750], ["M9", 84.080, 288.750], ["M9", 84.080, 323.750], ["M9", 84.080, 358.750], ["M9", 84.080, 393.750], ["M9", 138.080, 8.750], ["M9", 138.080, 43.750], ["M9", 138.080, 78.750], ["M9", 138.080, 113.750], ["M9", 138.080, 148.750], ["M9", 138.080, 183.750], ["M9", 138.080, 218.750], ["M9", 138.080, 253.750], ["M9", 138.080, 288.750], ["M9", 138.080, 323.750], ["M9", 138.080, 358.750], ["M9", 138.080, 393.750], ["M9", 170.480, 8.750], ["M9", 170.480, 43.750], ["M9", 170.480, 78.750], ["M9", 170.480, 113.750], ["M9", 170.480, 148.750], ["M9", 170.480, 183.750], ["M9", 170.480, 218.750], ["M9", 170.480, 253.750], ["M9", 170.480, 288.750], ["M9", 170.480, 323.750], ["M9", 170.480, 358.750], ["M9", 170.480, 393.750]]
sources.VSS = [["M9", 3.080, 26.250], ["M9", 3.080, 61.250], ["M9", 3.080, 96.250], ["M9", 3.080, 131.250], ["M9", 3.080, 166.250], ["M9", 3.080, 201.250], ["M9", 3.080, 236.250], ["M9", 3.080, 271.250], ["M9", 3.080, 306.250], ["M9", 3.080, 341.250], ["M9", 3.080, 376.250], ["M9", 46.280, 26.250], ["M9", 46.280, 61.250], ["M9", 46.280, 96.250], ["M9", 46.280, 131.250], ["M9", 46.280, 166.250], ["M9", 46.280, 201.250], ["M9", 46.280, 236.250], ["M9", 46.280, 271.250], ["M9", 46.280, 306.250], ["M9", 46.280, 341.250], ["M9", 46.280, 376.250], ["M9", 89.480, 26.250], ["M9", 89.480, 61.250], ["M9", 89.480, 96.250], ["M9", 89.480, 131.250], ["M9", 89.480, 166.250], ["M9", 89.480, 201.250], ["M9", 89.480, 236.250], ["M9", 89.480, 271.250], ["M9", 89.480, 306.250], ["M9", 89.480, 341.250], ["M9", 89.480, 376.250], ["M9", 132.680, 26.250], ["M9", 132.680, 61.250], ["M9", 132.680, 96.250], ["M9", 132.680, 131.250], ["M9", 132.680, 166.250], ["M9", 132.680, 201.250], ["M9", 132.680, 236.250], ["M9", 132.680, 271.250], ["M9", 132.680, 306.250], ["M9", 132.680, 341.250], ["M9", 132.680, 376.250], ["M9", 165.080, 26.250], ["M9", 165.080, 61.250], ["M9", 165.080, 96.250], ["M9", 165.080, 131.250], ["M9", 165.080, 166.250], ["M9", 165.080, 201.250], ["M9", 165.080, 236.250], ["M9", 165.080, 271.250], ["M9", 165.080, 306.250], ["M9", 165.080, 341.250], ["M9", 165.080, 376.250]]
