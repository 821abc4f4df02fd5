# ===========================================================================
# siso_lane_g12.toml
# Sign-off configuration of the lane partition, grade g12
# ===========================================================================
include = "signoff/siso_lane_g12.limits.toml"
design  = "designs/siso_lane_g12.json"

[files]
synth = "build/g12/siso_lane/results/asap7/siso_lane/base/1_2_yosys.v"
odb   = "build/g12/siso_lane/results/asap7/siso_lane/base/6_final.odb"
gds   = "build/g12/siso_lane/results/asap7/siso_lane/base/6_final.gds"

# Partition port budgets, derived in the budget document, section 2
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.020, 0.4165]
output_ns = [-0.020, 0.4165]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [-0.2, 50]
output_pct = [-0.2, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# Feed points where the top's M6 straps cross the lane's M5 straps, in the
# lane's own coordinates, for lane 0 of the top. Mirrored copies share the
# set, and copies in pair rows 1 and 3 sit 24 nm higher against the top's
# straps. Written by flow/scripts/lane_feed_points.py from the lane's
# floorplan and the top's layout, and copied here.
[power]
sources.VDD = [
  ["M5", 2.112, 5.750], ["M5", 2.112, 11.150], ["M5", 2.112, 16.550], ["M5", 2.112, 21.950], ["M5", 2.112, 27.350], ["M5", 2.112, 32.750], ["M5", 2.112, 38.150], ["M5", 2.112, 43.550], ["M5", 2.112, 48.950], ["M5", 2.112, 54.350], ["M5", 2.112, 59.750], ["M5", 2.112, 65.150], ["M5", 2.112, 70.550], ["M5", 2.112, 75.950], ["M5", 2.112, 81.350],
  ["M5", 3.144, 5.750], ["M5", 3.144, 11.150], ["M5", 3.144, 16.550], ["M5", 3.144, 21.950], ["M5", 3.144, 27.350], ["M5", 3.144, 32.750], ["M5", 3.144, 38.150], ["M5", 3.144, 43.550], ["M5", 3.144, 48.950], ["M5", 3.144, 54.350], ["M5", 3.144, 59.750], ["M5", 3.144, 65.150], ["M5", 3.144, 70.550], ["M5", 3.144, 75.950], ["M5", 3.144, 81.350],
  ["M5", 4.272, 5.750], ["M5", 4.272, 11.150], ["M5", 4.272, 16.550], ["M5", 4.272, 21.950], ["M5", 4.272, 27.350], ["M5", 4.272, 32.750], ["M5", 4.272, 38.150], ["M5", 4.272, 43.550], ["M5", 4.272, 48.950], ["M5", 4.272, 54.350], ["M5", 4.272, 59.750], ["M5", 4.272, 65.150], ["M5", 4.272, 70.550], ["M5", 4.272, 75.950], ["M5", 4.272, 81.350],
  ["M5", 5.304, 5.750], ["M5", 5.304, 11.150], ["M5", 5.304, 16.550], ["M5", 5.304, 21.950], ["M5", 5.304, 27.350], ["M5", 5.304, 32.750], ["M5", 5.304, 38.150], ["M5", 5.304, 43.550], ["M5", 5.304, 48.950], ["M5", 5.304, 54.350], ["M5", 5.304, 59.750], ["M5", 5.304, 65.150], ["M5", 5.304, 70.550], ["M5", 5.304, 75.950], ["M5", 5.304, 81.350],
  ["M5", 6.432, 5.750], ["M5", 6.432, 11.150], ["M5", 6.432, 16.550], ["M5", 6.432, 21.950], ["M5", 6.432, 27.350], ["M5", 6.432, 32.750], ["M5", 6.432, 38.150], ["M5", 6.432, 43.550], ["M5", 6.432, 48.950], ["M5", 6.432, 54.350], ["M5", 6.432, 59.750], ["M5", 6.432, 65.150], ["M5", 6.432, 70.550], ["M5", 6.432, 75.950], ["M5", 6.432, 81.350],
  ["M5", 7.464, 5.750], ["M5", 7.464, 11.150], ["M5", 7.464, 16.550], ["M5", 7.464, 21.950], ["M5", 7.464, 27.350], ["M5", 7.464, 32.750], ["M5", 7.464, 38.150], ["M5", 7.464, 43.550], ["M5", 7.464, 48.950], ["M5", 7.464, 54.350], ["M5", 7.464, 59.750], ["M5", 7.464, 65.150], ["M5", 7.464, 70.550], ["M5", 7.464, 75.950], ["M5", 7.464, 81.350],
  ["M5", 8.592, 5.750], ["M5", 8.592, 11.150], ["M5", 8.592, 16.550], ["M5", 8.592, 21.950], ["M5", 8.592, 27.350], ["M5", 8.592, 32.750], ["M5", 8.592, 38.150], ["M5", 8.592, 43.550], ["M5", 8.592, 48.950], ["M5", 8.592, 54.350], ["M5", 8.592, 59.750], ["M5", 8.592, 65.150], ["M5", 8.592, 70.550], ["M5", 8.592, 75.950], ["M5", 8.592, 81.350],
  ["M5", 10.752, 5.750], ["M5", 10.752, 11.150], ["M5", 10.752, 16.550], ["M5", 10.752, 21.950], ["M5", 10.752, 27.350], ["M5", 10.752, 32.750], ["M5", 10.752, 38.150], ["M5", 10.752, 43.550], ["M5", 10.752, 48.950], ["M5", 10.752, 54.350], ["M5", 10.752, 59.750], ["M5", 10.752, 65.150], ["M5", 10.752, 70.550], ["M5", 10.752, 75.950], ["M5", 10.752, 81.350],
  ["M5", 12.912, 5.750], ["M5", 12.912, 11.150], ["M5", 12.912, 16.550], ["M5", 12.912, 21.950], ["M5", 12.912, 27.350], ["M5", 12.912, 32.750], ["M5", 12.912, 38.150], ["M5", 12.912, 43.550], ["M5", 12.912, 48.950], ["M5", 12.912, 54.350], ["M5", 12.912, 59.750], ["M5", 12.912, 65.150], ["M5", 12.912, 70.550], ["M5", 12.912, 75.950], ["M5", 12.912, 81.350],
  ["M5", 15.072, 5.750], ["M5", 15.072, 11.150], ["M5", 15.072, 16.550], ["M5", 15.072, 21.950], ["M5", 15.072, 27.350], ["M5", 15.072, 32.750], ["M5", 15.072, 38.150], ["M5", 15.072, 43.550], ["M5", 15.072, 48.950], ["M5", 15.072, 54.350], ["M5", 15.072, 59.750], ["M5", 15.072, 65.150], ["M5", 15.072, 70.550], ["M5", 15.072, 75.950], ["M5", 15.072, 81.350],
  ["M5", 17.232, 5.750], ["M5", 17.232, 11.150], ["M5", 17.232, 16.550], ["M5", 17.232, 21.950], ["M5", 17.232, 27.350], ["M5", 17.232, 32.750], ["M5", 17.232, 38.150], ["M5", 17.232, 43.550], ["M5", 17.232, 48.950], ["M5", 17.232, 54.350], ["M5", 17.232, 59.750], ["M5", 17.232, 65.150], ["M5", 17.232, 70.550], ["M5", 17.232, 75.950], ["M5", 17.232, 81.350],
  ["M5", 19.392, 5.750], ["M5", 19.392, 11.150], ["M5", 19.392, 16.550], ["M5", 19.392, 21.950], ["M5", 19.392, 27.350], ["M5", 19.392, 32.750], ["M5", 19.392, 38.150], ["M5", 19.392, 43.550], ["M5", 19.392, 48.950], ["M5", 19.392, 54.350], ["M5", 19.392, 59.750], ["M5", 19.392, 65.150], ["M5", 19.392, 70.550], ["M5", 19.392, 75.950], ["M5", 19.392, 81.350],
  ["M5", 21.552, 5.750], ["M5", 21.552, 11.150], ["M5", 21.552, 16.550], ["M5", 21.552, 21.950], ["M5", 21.552, 27.350], ["M5", 21.552, 32.750], ["M5", 21.552, 38.150], ["M5", 21.552, 43.550], ["M5", 21.552, 48.950], ["M5", 21.552, 54.350], ["M5", 21.552, 59.750], ["M5", 21.552, 65.150], ["M5", 21.552, 70.550], ["M5", 21.552, 75.950], ["M5", 21.552, 81.350],
  ["M5", 23.712, 5.750], ["M5", 23.712, 11.150], ["M5", 23.712, 16.550], ["M5", 23.712, 21.950], ["M5", 23.712, 27.350], ["M5", 23.712, 32.750], ["M5", 23.712, 38.150], ["M5", 23.712, 43.550], ["M5", 23.712, 48.950], ["M5", 23.712, 54.350], ["M5", 23.712, 59.750], ["M5", 23.712, 65.150], ["M5", 23.712, 70.550], ["M5", 23.712, 75.950], ["M5", 23.712, 81.350],
  ["M5", 25.872, 5.750], ["M5", 25.872, 11.150], ["M5", 25.872, 16.550], ["M5", 25.872, 21.950], ["M5", 25.872, 27.350], ["M5", 25.872, 32.750], ["M5", 25.872, 38.150], ["M5", 25.872, 43.550], ["M5", 25.872, 48.950], ["M5", 25.872, 54.350], ["M5", 25.872, 59.750], ["M5", 25.872, 65.150], ["M5", 25.872, 70.550], ["M5", 25.872, 75.950], ["M5", 25.872, 81.350],
  ["M5", 28.032, 5.750], ["M5", 28.032, 11.150], ["M5", 28.032, 16.550], ["M5", 28.032, 21.950], ["M5", 28.032, 27.350], ["M5", 28.032, 32.750], ["M5", 28.032, 38.150], ["M5", 28.032, 43.550], ["M5", 28.032, 48.950], ["M5", 28.032, 54.350], ["M5", 28.032, 59.750], ["M5", 28.032, 65.150], ["M5", 28.032, 70.550], ["M5", 28.032, 75.950], ["M5", 28.032, 81.350],
  ["M5", 30.192, 5.750], ["M5", 30.192, 11.150], ["M5", 30.192, 16.550], ["M5", 30.192, 21.950], ["M5", 30.192, 27.350], ["M5", 30.192, 32.750], ["M5", 30.192, 38.150], ["M5", 30.192, 43.550], ["M5", 30.192, 48.950], ["M5", 30.192, 54.350], ["M5", 30.192, 59.750], ["M5", 30.192, 65.150], ["M5", 30.192, 70.550], ["M5", 30.192, 75.950], ["M5", 30.192, 81.350],
  ["M5", 32.352, 5.750], ["M5", 32.352, 11.150], ["M5", 32.352, 16.550], ["M5", 32.352, 21.950], ["M5", 32.352, 27.350], ["M5", 32.352, 32.750], ["M5", 32.352, 38.150], ["M5", 32.352, 43.550], ["M5", 32.352, 48.950], ["M5", 32.352, 54.350], ["M5", 32.352, 59.750], ["M5", 32.352, 65.150], ["M5", 32.352, 70.550], ["M5", 32.352, 75.950], ["M5", 32.352, 81.350],
  ["M5", 34.512, 5.750], ["M5", 34.512, 11.150], ["M5", 34.512, 16.550], ["M5", 34.512, 21.950], ["M5", 34.512, 27.350], ["M5", 34.512, 32.750], ["M5", 34.512, 38.150], ["M5", 34.512, 43.550], ["M5", 34.512, 48.950], ["M5", 34.512, 54.350], ["M5", 34.512, 59.750], ["M5", 34.512, 65.150], ["M5", 34.512, 70.550], ["M5", 34.512, 75.950], ["M5", 34.512, 81.350],
  ["M5", 36.672, 5.750], ["M5", 36.672, 11.150], ["M5", 36.672, 16.550], ["M5", 36.672, 21.950], ["M5", 36.672, 27.350], ["M5", 36.672, 32.750], ["M5", 36.672, 38.150], ["M5", 36.672, 43.550], ["M5", 36.672, 48.950], ["M5", 36.672, 54.350], ["M5", 36.672, 59.750], ["M5", 36.672, 65.150], ["M5", 36.672, 70.550], ["M5", 36.672, 75.950], ["M5", 36.672, 81.350],
  ["M5", 38.832, 5.750], ["M5", 38.832, 11.150], ["M5", 38.832, 16.550], ["M5", 38.832, 21.950], ["M5", 38.832, 27.350], ["M5", 38.832, 32.750], ["M5", 38.832, 38.150], ["M5", 38.832, 43.550], ["M5", 38.832, 48.950], ["M5", 38.832, 54.350], ["M5", 38.832, 59.750], ["M5", 38.832, 65.150], ["M5", 38.832, 70.550], ["M5", 38.832, 75.950], ["M5", 38.832, 81.350],
  ["M5", 40.992, 5.750], ["M5", 40.992, 11.150], ["M5", 40.992, 16.550], ["M5", 40.992, 21.950], ["M5", 40.992, 27.350], ["M5", 40.992, 32.750], ["M5", 40.992, 38.150], ["M5", 40.992, 43.550], ["M5", 40.992, 48.950], ["M5", 40.992, 54.350], ["M5", 40.992, 59.750], ["M5", 40.992, 65.150], ["M5", 40.992, 70.550], ["M5", 40.992, 75.950], ["M5", 40.992, 81.350],
  ["M5", 43.152, 5.750], ["M5", 43.152, 11.150], ["M5", 43.152, 16.550], ["M5", 43.152, 21.950], ["M5", 43.152, 27.350], ["M5", 43.152, 32.750], ["M5", 43.152, 38.150], ["M5", 43.152, 43.550], ["M5", 43.152, 48.950], ["M5", 43.152, 54.350], ["M5", 43.152, 59.750], ["M5", 43.152, 65.150], ["M5", 43.152, 70.550], ["M5", 43.152, 75.950], ["M5", 43.152, 81.350],
  ["M5", 45.312, 5.750], ["M5", 45.312, 11.150], ["M5", 45.312, 16.550], ["M5", 45.312, 21.950], ["M5", 45.312, 27.350], ["M5", 45.312, 32.750], ["M5", 45.312, 38.150], ["M5", 45.312, 43.550], ["M5", 45.312, 48.950], ["M5", 45.312, 54.350], ["M5", 45.312, 59.750], ["M5", 45.312, 65.150], ["M5", 45.312, 70.550], ["M5", 45.312, 75.950], ["M5", 45.312, 81.350],
  ["M5", 47.472, 5.750], ["M5", 47.472, 11.150], ["M5", 47.472, 16.550], ["M5", 47.472, 21.950], ["M5", 47.472, 27.350], ["M5", 47.472, 32.750], ["M5", 47.472, 38.150], ["M5", 47.472, 43.550], ["M5", 47.472, 48.950], ["M5", 47.472, 54.350], ["M5", 47.472, 59.750], ["M5", 47.472, 65.150], ["M5", 47.472, 70.550], ["M5", 47.472, 75.950], ["M5", 47.472, 81.350],
  ["M5", 49.632, 5.750], ["M5", 49.632, 11.150], ["M5", 49.632, 16.550], ["M5", 49.632, 21.950], ["M5", 49.632, 27.350], ["M5", 49.632, 32.750], ["M5", 49.632, 38.150], ["M5", 49.632, 43.550], ["M5", 49.632, 48.950], ["M5", 49.632, 54.350], ["M5", 49.632, 59.750], ["M5", 49.632, 65.150], ["M5", 49.632, 70.550], ["M5", 49.632, 75.950], ["M5", 49.632, 81.350],
  ["M5", 51.792, 5.750], ["M5", 51.792, 11.150], ["M5", 51.792, 16.550], ["M5", 51.792, 21.950], ["M5", 51.792, 27.350], ["M5", 51.792, 32.750], ["M5", 51.792, 38.150], ["M5", 51.792, 43.550], ["M5", 51.792, 48.950], ["M5", 51.792, 54.350], ["M5", 51.792, 59.750], ["M5", 51.792, 65.150], ["M5", 51.792, 70.550], ["M5", 51.792, 75.950], ["M5", 51.792, 81.350],
  ["M5", 53.952, 5.750], ["M5", 53.952, 11.150], ["M5", 53.952, 16.550], ["M5", 53.952, 21.950], ["M5", 53.952, 27.350], ["M5", 53.952, 32.750], ["M5", 53.952, 38.150], ["M5", 53.952, 43.550], ["M5", 53.952, 48.950], ["M5", 53.952, 54.350], ["M5", 53.952, 59.750], ["M5", 53.952, 65.150], ["M5", 53.952, 70.550], ["M5", 53.952, 75.950], ["M5", 53.952, 81.350],
  ["M5", 56.112, 5.750], ["M5", 56.112, 11.150], ["M5", 56.112, 16.550], ["M5", 56.112, 21.950], ["M5", 56.112, 27.350], ["M5", 56.112, 32.750], ["M5", 56.112, 38.150], ["M5", 56.112, 43.550], ["M5", 56.112, 48.950], ["M5", 56.112, 54.350], ["M5", 56.112, 59.750], ["M5", 56.112, 65.150], ["M5", 56.112, 70.550], ["M5", 56.112, 75.950], ["M5", 56.112, 81.350],
  ["M5", 58.272, 5.750], ["M5", 58.272, 11.150], ["M5", 58.272, 16.550], ["M5", 58.272, 21.950], ["M5", 58.272, 27.350], ["M5", 58.272, 32.750], ["M5", 58.272, 38.150], ["M5", 58.272, 43.550], ["M5", 58.272, 48.950], ["M5", 58.272, 54.350], ["M5", 58.272, 59.750], ["M5", 58.272, 65.150], ["M5", 58.272, 70.550], ["M5", 58.272, 75.950], ["M5", 58.272, 81.350],
  ["M5", 60.432, 5.750], ["M5", 60.432, 11.150], ["M5", 60.432, 16.550], ["M5", 60.432, 21.950], ["M5", 60.432, 27.350], ["M5", 60.432, 32.750], ["M5", 60.432, 38.150], ["M5", 60.432, 43.550], ["M5", 60.432, 48.950], ["M5", 60.432, 54.350], ["M5", 60.432, 59.750], ["M5", 60.432, 65.150], ["M5", 60.432, 70.550], ["M5", 60.432, 75.950], ["M5", 60.432, 81.350],
  ["M5", 62.592, 5.750], ["M5", 62.592, 11.150], ["M5", 62.592, 16.550], ["M5", 62.592, 21.950], ["M5", 62.592, 27.350], ["M5", 62.592, 32.750], ["M5", 62.592, 38.150], ["M5", 62.592, 43.550], ["M5", 62.592, 48.950], ["M5", 62.592, 54.350], ["M5", 62.592, 59.750], ["M5", 62.592, 65.150], ["M5", 62.592, 70.550], ["M5", 62.592, 75.950], ["M5", 62.592, 81.350],
  ["M5", 64.752, 5.750], ["M5", 64.752, 11.150], ["M5", 64.752, 16.550], ["M5", 64.752, 21.950], ["M5", 64.752, 27.350], ["M5", 64.752, 32.750], ["M5", 64.752, 38.150], ["M5", 64.752, 43.550], ["M5", 64.752, 48.950], ["M5", 64.752, 54.350], ["M5", 64.752, 59.750], ["M5", 64.752, 65.150], ["M5", 64.752, 70.550], ["M5", 64.752, 75.950], ["M5", 64.752, 81.350],
  ["M5", 66.912, 5.750], ["M5", 66.912, 11.150], ["M5", 66.912, 16.550], ["M5", 66.912, 21.950], ["M5", 66.912, 27.350], ["M5", 66.912, 32.750], ["M5", 66.912, 38.150], ["M5", 66.912, 43.550], ["M5", 66.912, 48.950], ["M5", 66.912, 54.350], ["M5", 66.912, 59.750], ["M5", 66.912, 65.150], ["M5", 66.912, 70.550], ["M5", 66.912, 75.950], ["M5", 66.912, 81.350],
  ["M5", 69.072, 5.750], ["M5", 69.072, 11.150], ["M5", 69.072, 16.550], ["M5", 69.072, 21.950], ["M5", 69.072, 27.350], ["M5", 69.072, 32.750], ["M5", 69.072, 38.150], ["M5", 69.072, 43.550], ["M5", 69.072, 48.950], ["M5", 69.072, 54.350], ["M5", 69.072, 59.750], ["M5", 69.072, 65.150], ["M5", 69.072, 70.550], ["M5", 69.072, 75.950], ["M5", 69.072, 81.350],
  ["M5", 71.232, 5.750], ["M5", 71.232, 11.150], ["M5", 71.232, 16.550], ["M5", 71.232, 21.950], ["M5", 71.232, 27.350], ["M5", 71.232, 32.750], ["M5", 71.232, 38.150], ["M5", 71.232, 43.550], ["M5", 71.232, 48.950], ["M5", 71.232, 54.350], ["M5", 71.232, 59.750], ["M5", 71.232, 65.150], ["M5", 71.232, 70.550], ["M5", 71.232, 75.950], ["M5", 71.232, 81.350],
  ["M5", 73.392, 5.750], ["M5", 73.392, 11.150], ["M5", 73.392, 16.550], ["M5", 73.392, 21.950], ["M5", 73.392, 27.350], ["M5", 73.392, 32.750], ["M5", 73.392, 38.150], ["M5", 73.392, 43.550], ["M5", 73.392, 48.950], ["M5", 73.392, 54.350], ["M5", 73.392, 59.750], ["M5", 73.392, 65.150], ["M5", 73.392, 70.550], ["M5", 73.392, 75.950], ["M5", 73.392, 81.350],
  ["M5", 75.552, 5.750], ["M5", 75.552, 11.150], ["M5", 75.552, 16.550], ["M5", 75.552, 21.950], ["M5", 75.552, 27.350], ["M5", 75.552, 32.750], ["M5", 75.552, 38.150], ["M5", 75.552, 43.550], ["M5", 75.552, 48.950], ["M5", 75.552, 54.350], ["M5", 75.552, 59.750], ["M5", 75.552, 65.150], ["M5", 75.552, 70.550], ["M5", 75.552, 75.950], ["M5", 75.552, 81.350],
]
sources.VSS = [
  ["M5", 1.512, 5.050], ["M5", 1.512, 10.450], ["M5", 1.512, 15.850], ["M5", 1.512, 21.250], ["M5", 1.512, 26.650], ["M5", 1.512, 32.050], ["M5", 1.512, 37.450], ["M5", 1.512, 42.850], ["M5", 1.512, 48.250], ["M5", 1.512, 53.650], ["M5", 1.512, 59.050], ["M5", 1.512, 64.450], ["M5", 1.512, 69.850], ["M5", 1.512, 75.250], ["M5", 1.512, 80.650],
  ["M5", 2.616, 5.050], ["M5", 2.616, 10.450], ["M5", 2.616, 15.850], ["M5", 2.616, 21.250], ["M5", 2.616, 26.650], ["M5", 2.616, 32.050], ["M5", 2.616, 37.450], ["M5", 2.616, 42.850], ["M5", 2.616, 48.250], ["M5", 2.616, 53.650], ["M5", 2.616, 59.050], ["M5", 2.616, 64.450], ["M5", 2.616, 69.850], ["M5", 2.616, 75.250], ["M5", 2.616, 80.650],
  ["M5", 3.672, 5.050], ["M5", 3.672, 10.450], ["M5", 3.672, 15.850], ["M5", 3.672, 21.250], ["M5", 3.672, 26.650], ["M5", 3.672, 32.050], ["M5", 3.672, 37.450], ["M5", 3.672, 42.850], ["M5", 3.672, 48.250], ["M5", 3.672, 53.650], ["M5", 3.672, 59.050], ["M5", 3.672, 64.450], ["M5", 3.672, 69.850], ["M5", 3.672, 75.250], ["M5", 3.672, 80.650],
  ["M5", 4.776, 5.050], ["M5", 4.776, 10.450], ["M5", 4.776, 15.850], ["M5", 4.776, 21.250], ["M5", 4.776, 26.650], ["M5", 4.776, 32.050], ["M5", 4.776, 37.450], ["M5", 4.776, 42.850], ["M5", 4.776, 48.250], ["M5", 4.776, 53.650], ["M5", 4.776, 59.050], ["M5", 4.776, 64.450], ["M5", 4.776, 69.850], ["M5", 4.776, 75.250], ["M5", 4.776, 80.650],
  ["M5", 5.832, 5.050], ["M5", 5.832, 10.450], ["M5", 5.832, 15.850], ["M5", 5.832, 21.250], ["M5", 5.832, 26.650], ["M5", 5.832, 32.050], ["M5", 5.832, 37.450], ["M5", 5.832, 42.850], ["M5", 5.832, 48.250], ["M5", 5.832, 53.650], ["M5", 5.832, 59.050], ["M5", 5.832, 64.450], ["M5", 5.832, 69.850], ["M5", 5.832, 75.250], ["M5", 5.832, 80.650],
  ["M5", 6.936, 5.050], ["M5", 6.936, 10.450], ["M5", 6.936, 15.850], ["M5", 6.936, 21.250], ["M5", 6.936, 26.650], ["M5", 6.936, 32.050], ["M5", 6.936, 37.450], ["M5", 6.936, 42.850], ["M5", 6.936, 48.250], ["M5", 6.936, 53.650], ["M5", 6.936, 59.050], ["M5", 6.936, 64.450], ["M5", 6.936, 69.850], ["M5", 6.936, 75.250], ["M5", 6.936, 80.650],
  ["M5", 7.992, 5.050], ["M5", 7.992, 10.450], ["M5", 7.992, 15.850], ["M5", 7.992, 21.250], ["M5", 7.992, 26.650], ["M5", 7.992, 32.050], ["M5", 7.992, 37.450], ["M5", 7.992, 42.850], ["M5", 7.992, 48.250], ["M5", 7.992, 53.650], ["M5", 7.992, 59.050], ["M5", 7.992, 64.450], ["M5", 7.992, 69.850], ["M5", 7.992, 75.250], ["M5", 7.992, 80.650],
  ["M5", 10.152, 5.050], ["M5", 10.152, 10.450], ["M5", 10.152, 15.850], ["M5", 10.152, 21.250], ["M5", 10.152, 26.650], ["M5", 10.152, 32.050], ["M5", 10.152, 37.450], ["M5", 10.152, 42.850], ["M5", 10.152, 48.250], ["M5", 10.152, 53.650], ["M5", 10.152, 59.050], ["M5", 10.152, 64.450], ["M5", 10.152, 69.850], ["M5", 10.152, 75.250], ["M5", 10.152, 80.650],
  ["M5", 12.312, 5.050], ["M5", 12.312, 10.450], ["M5", 12.312, 15.850], ["M5", 12.312, 21.250], ["M5", 12.312, 26.650], ["M5", 12.312, 32.050], ["M5", 12.312, 37.450], ["M5", 12.312, 42.850], ["M5", 12.312, 48.250], ["M5", 12.312, 53.650], ["M5", 12.312, 59.050], ["M5", 12.312, 64.450], ["M5", 12.312, 69.850], ["M5", 12.312, 75.250], ["M5", 12.312, 80.650],
  ["M5", 14.472, 5.050], ["M5", 14.472, 10.450], ["M5", 14.472, 15.850], ["M5", 14.472, 21.250], ["M5", 14.472, 26.650], ["M5", 14.472, 32.050], ["M5", 14.472, 37.450], ["M5", 14.472, 42.850], ["M5", 14.472, 48.250], ["M5", 14.472, 53.650], ["M5", 14.472, 59.050], ["M5", 14.472, 64.450], ["M5", 14.472, 69.850], ["M5", 14.472, 75.250], ["M5", 14.472, 80.650],
  ["M5", 16.632, 5.050], ["M5", 16.632, 10.450], ["M5", 16.632, 15.850], ["M5", 16.632, 21.250], ["M5", 16.632, 26.650], ["M5", 16.632, 32.050], ["M5", 16.632, 37.450], ["M5", 16.632, 42.850], ["M5", 16.632, 48.250], ["M5", 16.632, 53.650], ["M5", 16.632, 59.050], ["M5", 16.632, 64.450], ["M5", 16.632, 69.850], ["M5", 16.632, 75.250], ["M5", 16.632, 80.650],
  ["M5", 18.792, 5.050], ["M5", 18.792, 10.450], ["M5", 18.792, 15.850], ["M5", 18.792, 21.250], ["M5", 18.792, 26.650], ["M5", 18.792, 32.050], ["M5", 18.792, 37.450], ["M5", 18.792, 42.850], ["M5", 18.792, 48.250], ["M5", 18.792, 53.650], ["M5", 18.792, 59.050], ["M5", 18.792, 64.450], ["M5", 18.792, 69.850], ["M5", 18.792, 75.250], ["M5", 18.792, 80.650],
  ["M5", 20.952, 5.050], ["M5", 20.952, 10.450], ["M5", 20.952, 15.850], ["M5", 20.952, 21.250], ["M5", 20.952, 26.650], ["M5", 20.952, 32.050], ["M5", 20.952, 37.450], ["M5", 20.952, 42.850], ["M5", 20.952, 48.250], ["M5", 20.952, 53.650], ["M5", 20.952, 59.050], ["M5", 20.952, 64.450], ["M5", 20.952, 69.850], ["M5", 20.952, 75.250], ["M5", 20.952, 80.650],
  ["M5", 23.112, 5.050], ["M5", 23.112, 10.450], ["M5", 23.112, 15.850], ["M5", 23.112, 21.250], ["M5", 23.112, 26.650], ["M5", 23.112, 32.050], ["M5", 23.112, 37.450], ["M5", 23.112, 42.850], ["M5", 23.112, 48.250], ["M5", 23.112, 53.650], ["M5", 23.112, 59.050], ["M5", 23.112, 64.450], ["M5", 23.112, 69.850], ["M5", 23.112, 75.250], ["M5", 23.112, 80.650],
  ["M5", 25.272, 5.050], ["M5", 25.272, 10.450], ["M5", 25.272, 15.850], ["M5", 25.272, 21.250], ["M5", 25.272, 26.650], ["M5", 25.272, 32.050], ["M5", 25.272, 37.450], ["M5", 25.272, 42.850], ["M5", 25.272, 48.250], ["M5", 25.272, 53.650], ["M5", 25.272, 59.050], ["M5", 25.272, 64.450], ["M5", 25.272, 69.850], ["M5", 25.272, 75.250], ["M5", 25.272, 80.650],
  ["M5", 27.432, 5.050], ["M5", 27.432, 10.450], ["M5", 27.432, 15.850], ["M5", 27.432, 21.250], ["M5", 27.432, 26.650], ["M5", 27.432, 32.050], ["M5", 27.432, 37.450], ["M5", 27.432, 42.850], ["M5", 27.432, 48.250], ["M5", 27.432, 53.650], ["M5", 27.432, 59.050], ["M5", 27.432, 64.450], ["M5", 27.432, 69.850], ["M5", 27.432, 75.250], ["M5", 27.432, 80.650],
  ["M5", 29.592, 5.050], ["M5", 29.592, 10.450], ["M5", 29.592, 15.850], ["M5", 29.592, 21.250], ["M5", 29.592, 26.650], ["M5", 29.592, 32.050], ["M5", 29.592, 37.450], ["M5", 29.592, 42.850], ["M5", 29.592, 48.250], ["M5", 29.592, 53.650], ["M5", 29.592, 59.050], ["M5", 29.592, 64.450], ["M5", 29.592, 69.850], ["M5", 29.592, 75.250], ["M5", 29.592, 80.650],
  ["M5", 31.752, 5.050], ["M5", 31.752, 10.450], ["M5", 31.752, 15.850], ["M5", 31.752, 21.250], ["M5", 31.752, 26.650], ["M5", 31.752, 32.050], ["M5", 31.752, 37.450], ["M5", 31.752, 42.850], ["M5", 31.752, 48.250], ["M5", 31.752, 53.650], ["M5", 31.752, 59.050], ["M5", 31.752, 64.450], ["M5", 31.752, 69.850], ["M5", 31.752, 75.250], ["M5", 31.752, 80.650],
  ["M5", 33.912, 5.050], ["M5", 33.912, 10.450], ["M5", 33.912, 15.850], ["M5", 33.912, 21.250], ["M5", 33.912, 26.650], ["M5", 33.912, 32.050], ["M5", 33.912, 37.450], ["M5", 33.912, 42.850], ["M5", 33.912, 48.250], ["M5", 33.912, 53.650], ["M5", 33.912, 59.050], ["M5", 33.912, 64.450], ["M5", 33.912, 69.850], ["M5", 33.912, 75.250], ["M5", 33.912, 80.650],
  ["M5", 36.072, 5.050], ["M5", 36.072, 10.450], ["M5", 36.072, 15.850], ["M5", 36.072, 21.250], ["M5", 36.072, 26.650], ["M5", 36.072, 32.050], ["M5", 36.072, 37.450], ["M5", 36.072, 42.850], ["M5", 36.072, 48.250], ["M5", 36.072, 53.650], ["M5", 36.072, 59.050], ["M5", 36.072, 64.450], ["M5", 36.072, 69.850], ["M5", 36.072, 75.250], ["M5", 36.072, 80.650],
  ["M5", 38.232, 5.050], ["M5", 38.232, 10.450], ["M5", 38.232, 15.850], ["M5", 38.232, 21.250], ["M5", 38.232, 26.650], ["M5", 38.232, 32.050], ["M5", 38.232, 37.450], ["M5", 38.232, 42.850], ["M5", 38.232, 48.250], ["M5", 38.232, 53.650], ["M5", 38.232, 59.050], ["M5", 38.232, 64.450], ["M5", 38.232, 69.850], ["M5", 38.232, 75.250], ["M5", 38.232, 80.650],
  ["M5", 40.392, 5.050], ["M5", 40.392, 10.450], ["M5", 40.392, 15.850], ["M5", 40.392, 21.250], ["M5", 40.392, 26.650], ["M5", 40.392, 32.050], ["M5", 40.392, 37.450], ["M5", 40.392, 42.850], ["M5", 40.392, 48.250], ["M5", 40.392, 53.650], ["M5", 40.392, 59.050], ["M5", 40.392, 64.450], ["M5", 40.392, 69.850], ["M5", 40.392, 75.250], ["M5", 40.392, 80.650],
  ["M5", 42.552, 5.050], ["M5", 42.552, 10.450], ["M5", 42.552, 15.850], ["M5", 42.552, 21.250], ["M5", 42.552, 26.650], ["M5", 42.552, 32.050], ["M5", 42.552, 37.450], ["M5", 42.552, 42.850], ["M5", 42.552, 48.250], ["M5", 42.552, 53.650], ["M5", 42.552, 59.050], ["M5", 42.552, 64.450], ["M5", 42.552, 69.850], ["M5", 42.552, 75.250], ["M5", 42.552, 80.650],
  ["M5", 44.712, 5.050], ["M5", 44.712, 10.450], ["M5", 44.712, 15.850], ["M5", 44.712, 21.250], ["M5", 44.712, 26.650], ["M5", 44.712, 32.050], ["M5", 44.712, 37.450], ["M5", 44.712, 42.850], ["M5", 44.712, 48.250], ["M5", 44.712, 53.650], ["M5", 44.712, 59.050], ["M5", 44.712, 64.450], ["M5", 44.712, 69.850], ["M5", 44.712, 75.250], ["M5", 44.712, 80.650],
  ["M5", 46.872, 5.050], ["M5", 46.872, 10.450], ["M5", 46.872, 15.850], ["M5", 46.872, 21.250], ["M5", 46.872, 26.650], ["M5", 46.872, 32.050], ["M5", 46.872, 37.450], ["M5", 46.872, 42.850], ["M5", 46.872, 48.250], ["M5", 46.872, 53.650], ["M5", 46.872, 59.050], ["M5", 46.872, 64.450], ["M5", 46.872, 69.850], ["M5", 46.872, 75.250], ["M5", 46.872, 80.650],
  ["M5", 49.032, 5.050], ["M5", 49.032, 10.450], ["M5", 49.032, 15.850], ["M5", 49.032, 21.250], ["M5", 49.032, 26.650], ["M5", 49.032, 32.050], ["M5", 49.032, 37.450], ["M5", 49.032, 42.850], ["M5", 49.032, 48.250], ["M5", 49.032, 53.650], ["M5", 49.032, 59.050], ["M5", 49.032, 64.450], ["M5", 49.032, 69.850], ["M5", 49.032, 75.250], ["M5", 49.032, 80.650],
  ["M5", 51.192, 5.050], ["M5", 51.192, 10.450], ["M5", 51.192, 15.850], ["M5", 51.192, 21.250], ["M5", 51.192, 26.650], ["M5", 51.192, 32.050], ["M5", 51.192, 37.450], ["M5", 51.192, 42.850], ["M5", 51.192, 48.250], ["M5", 51.192, 53.650], ["M5", 51.192, 59.050], ["M5", 51.192, 64.450], ["M5", 51.192, 69.850], ["M5", 51.192, 75.250], ["M5", 51.192, 80.650],
  ["M5", 53.352, 5.050], ["M5", 53.352, 10.450], ["M5", 53.352, 15.850], ["M5", 53.352, 21.250], ["M5", 53.352, 26.650], ["M5", 53.352, 32.050], ["M5", 53.352, 37.450], ["M5", 53.352, 42.850], ["M5", 53.352, 48.250], ["M5", 53.352, 53.650], ["M5", 53.352, 59.050], ["M5", 53.352, 64.450], ["M5", 53.352, 69.850], ["M5", 53.352, 75.250], ["M5", 53.352, 80.650],
  ["M5", 55.512, 5.050], ["M5", 55.512, 10.450], ["M5", 55.512, 15.850], ["M5", 55.512, 21.250], ["M5", 55.512, 26.650], ["M5", 55.512, 32.050], ["M5", 55.512, 37.450], ["M5", 55.512, 42.850], ["M5", 55.512, 48.250], ["M5", 55.512, 53.650], ["M5", 55.512, 59.050], ["M5", 55.512, 64.450], ["M5", 55.512, 69.850], ["M5", 55.512, 75.250], ["M5", 55.512, 80.650],
  ["M5", 57.672, 5.050], ["M5", 57.672, 10.450], ["M5", 57.672, 15.850], ["M5", 57.672, 21.250], ["M5", 57.672, 26.650], ["M5", 57.672, 32.050], ["M5", 57.672, 37.450], ["M5", 57.672, 42.850], ["M5", 57.672, 48.250], ["M5", 57.672, 53.650], ["M5", 57.672, 59.050], ["M5", 57.672, 64.450], ["M5", 57.672, 69.850], ["M5", 57.672, 75.250], ["M5", 57.672, 80.650],
  ["M5", 59.832, 5.050], ["M5", 59.832, 10.450], ["M5", 59.832, 15.850], ["M5", 59.832, 21.250], ["M5", 59.832, 26.650], ["M5", 59.832, 32.050], ["M5", 59.832, 37.450], ["M5", 59.832, 42.850], ["M5", 59.832, 48.250], ["M5", 59.832, 53.650], ["M5", 59.832, 59.050], ["M5", 59.832, 64.450], ["M5", 59.832, 69.850], ["M5", 59.832, 75.250], ["M5", 59.832, 80.650],
  ["M5", 61.992, 5.050], ["M5", 61.992, 10.450], ["M5", 61.992, 15.850], ["M5", 61.992, 21.250], ["M5", 61.992, 26.650], ["M5", 61.992, 32.050], ["M5", 61.992, 37.450], ["M5", 61.992, 42.850], ["M5", 61.992, 48.250], ["M5", 61.992, 53.650], ["M5", 61.992, 59.050], ["M5", 61.992, 64.450], ["M5", 61.992, 69.850], ["M5", 61.992, 75.250], ["M5", 61.992, 80.650],
  ["M5", 64.152, 5.050], ["M5", 64.152, 10.450], ["M5", 64.152, 15.850], ["M5", 64.152, 21.250], ["M5", 64.152, 26.650], ["M5", 64.152, 32.050], ["M5", 64.152, 37.450], ["M5", 64.152, 42.850], ["M5", 64.152, 48.250], ["M5", 64.152, 53.650], ["M5", 64.152, 59.050], ["M5", 64.152, 64.450], ["M5", 64.152, 69.850], ["M5", 64.152, 75.250], ["M5", 64.152, 80.650],
  ["M5", 66.312, 5.050], ["M5", 66.312, 10.450], ["M5", 66.312, 15.850], ["M5", 66.312, 21.250], ["M5", 66.312, 26.650], ["M5", 66.312, 32.050], ["M5", 66.312, 37.450], ["M5", 66.312, 42.850], ["M5", 66.312, 48.250], ["M5", 66.312, 53.650], ["M5", 66.312, 59.050], ["M5", 66.312, 64.450], ["M5", 66.312, 69.850], ["M5", 66.312, 75.250], ["M5", 66.312, 80.650],
  ["M5", 68.472, 5.050], ["M5", 68.472, 10.450], ["M5", 68.472, 15.850], ["M5", 68.472, 21.250], ["M5", 68.472, 26.650], ["M5", 68.472, 32.050], ["M5", 68.472, 37.450], ["M5", 68.472, 42.850], ["M5", 68.472, 48.250], ["M5", 68.472, 53.650], ["M5", 68.472, 59.050], ["M5", 68.472, 64.450], ["M5", 68.472, 69.850], ["M5", 68.472, 75.250], ["M5", 68.472, 80.650],
  ["M5", 70.632, 5.050], ["M5", 70.632, 10.450], ["M5", 70.632, 15.850], ["M5", 70.632, 21.250], ["M5", 70.632, 26.650], ["M5", 70.632, 32.050], ["M5", 70.632, 37.450], ["M5", 70.632, 42.850], ["M5", 70.632, 48.250], ["M5", 70.632, 53.650], ["M5", 70.632, 59.050], ["M5", 70.632, 64.450], ["M5", 70.632, 69.850], ["M5", 70.632, 75.250], ["M5", 70.632, 80.650],
  ["M5", 72.792, 5.050], ["M5", 72.792, 10.450], ["M5", 72.792, 15.850], ["M5", 72.792, 21.250], ["M5", 72.792, 26.650], ["M5", 72.792, 32.050], ["M5", 72.792, 37.450], ["M5", 72.792, 42.850], ["M5", 72.792, 48.250], ["M5", 72.792, 53.650], ["M5", 72.792, 59.050], ["M5", 72.792, 64.450], ["M5", 72.792, 69.850], ["M5", 72.792, 75.250], ["M5", 72.792, 80.650],
  ["M5", 74.952, 5.050], ["M5", 74.952, 10.450], ["M5", 74.952, 15.850], ["M5", 74.952, 21.250], ["M5", 74.952, 26.650], ["M5", 74.952, 32.050], ["M5", 74.952, 37.450], ["M5", 74.952, 42.850], ["M5", 74.952, 48.250], ["M5", 74.952, 53.650], ["M5", 74.952, 59.050], ["M5", 74.952, 64.450], ["M5", 74.952, 69.850], ["M5", 74.952, 75.250], ["M5", 74.952, 80.650],
  ["M5", 77.112, 5.050], ["M5", 77.112, 10.450], ["M5", 77.112, 15.850], ["M5", 77.112, 21.250], ["M5", 77.112, 26.650], ["M5", 77.112, 32.050], ["M5", 77.112, 37.450], ["M5", 77.112, 42.850], ["M5", 77.112, 48.250], ["M5", 77.112, 53.650], ["M5", 77.112, 59.050], ["M5", 77.112, 64.450], ["M5", 77.112, 69.850], ["M5", 77.112, 75.250], ["M5", 77.112, 80.650],
]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/siso_lane_g12.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/siso_lane_g12.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"
