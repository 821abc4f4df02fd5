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
# lane's own coordinates. Mirrored copies share the set. Copies in pair
# rows 1 and 3 sit 24 nm higher against the top's straps.
[power]
sources.VDD = [
  ["M5", 2.112, 4.269], ["M5", 2.112, 9.669], ["M5", 2.112, 15.069], ["M5", 2.112, 20.469], ["M5", 2.112, 25.869], ["M5", 2.112, 31.269], ["M5", 2.112, 36.669], ["M5", 2.112, 42.069], ["M5", 2.112, 47.469], ["M5", 2.112, 52.869], ["M5", 2.112, 58.269], ["M5", 2.112, 63.669], ["M5", 2.112, 69.069], ["M5", 2.112, 74.469], ["M5", 2.112, 79.869], ["M5", 2.112, 85.269],
  ["M5", 4.272, 4.269], ["M5", 4.272, 9.669], ["M5", 4.272, 15.069], ["M5", 4.272, 20.469], ["M5", 4.272, 25.869], ["M5", 4.272, 31.269], ["M5", 4.272, 36.669], ["M5", 4.272, 42.069], ["M5", 4.272, 47.469], ["M5", 4.272, 52.869], ["M5", 4.272, 58.269], ["M5", 4.272, 63.669], ["M5", 4.272, 69.069], ["M5", 4.272, 74.469], ["M5", 4.272, 79.869], ["M5", 4.272, 85.269],
  ["M5", 6.432, 4.269], ["M5", 6.432, 9.669], ["M5", 6.432, 15.069], ["M5", 6.432, 20.469], ["M5", 6.432, 25.869], ["M5", 6.432, 31.269], ["M5", 6.432, 36.669], ["M5", 6.432, 42.069], ["M5", 6.432, 47.469], ["M5", 6.432, 52.869], ["M5", 6.432, 58.269], ["M5", 6.432, 63.669], ["M5", 6.432, 69.069], ["M5", 6.432, 74.469], ["M5", 6.432, 79.869], ["M5", 6.432, 85.269],
  ["M5", 8.592, 4.269], ["M5", 8.592, 9.669], ["M5", 8.592, 15.069], ["M5", 8.592, 20.469], ["M5", 8.592, 25.869], ["M5", 8.592, 31.269], ["M5", 8.592, 36.669], ["M5", 8.592, 42.069], ["M5", 8.592, 47.469], ["M5", 8.592, 52.869], ["M5", 8.592, 58.269], ["M5", 8.592, 63.669], ["M5", 8.592, 69.069], ["M5", 8.592, 74.469], ["M5", 8.592, 79.869], ["M5", 8.592, 85.269],
  ["M5", 10.752, 4.269], ["M5", 10.752, 9.669], ["M5", 10.752, 15.069], ["M5", 10.752, 20.469], ["M5", 10.752, 25.869], ["M5", 10.752, 31.269], ["M5", 10.752, 36.669], ["M5", 10.752, 42.069], ["M5", 10.752, 47.469], ["M5", 10.752, 52.869], ["M5", 10.752, 58.269], ["M5", 10.752, 63.669], ["M5", 10.752, 69.069], ["M5", 10.752, 74.469], ["M5", 10.752, 79.869], ["M5", 10.752, 85.269],
  ["M5", 12.912, 4.269], ["M5", 12.912, 9.669], ["M5", 12.912, 15.069], ["M5", 12.912, 20.469], ["M5", 12.912, 25.869], ["M5", 12.912, 31.269], ["M5", 12.912, 36.669], ["M5", 12.912, 42.069], ["M5", 12.912, 47.469], ["M5", 12.912, 52.869], ["M5", 12.912, 58.269], ["M5", 12.912, 63.669], ["M5", 12.912, 69.069], ["M5", 12.912, 74.469], ["M5", 12.912, 79.869], ["M5", 12.912, 85.269],
  ["M5", 15.072, 4.269], ["M5", 15.072, 9.669], ["M5", 15.072, 15.069], ["M5", 15.072, 20.469], ["M5", 15.072, 25.869], ["M5", 15.072, 31.269], ["M5", 15.072, 36.669], ["M5", 15.072, 42.069], ["M5", 15.072, 47.469], ["M5", 15.072, 52.869], ["M5", 15.072, 58.269], ["M5", 15.072, 63.669], ["M5", 15.072, 69.069], ["M5", 15.072, 74.469], ["M5", 15.072, 79.869], ["M5", 15.072, 85.269],
  ["M5", 17.232, 4.269], ["M5", 17.232, 9.669], ["M5", 17.232, 15.069], ["M5", 17.232, 20.469], ["M5", 17.232, 25.869], ["M5", 17.232, 31.269], ["M5", 17.232, 36.669], ["M5", 17.232, 42.069], ["M5", 17.232, 47.469], ["M5", 17.232, 52.869], ["M5", 17.232, 58.269], ["M5", 17.232, 63.669], ["M5", 17.232, 69.069], ["M5", 17.232, 74.469], ["M5", 17.232, 79.869], ["M5", 17.232, 85.269],
  ["M5", 19.392, 4.269], ["M5", 19.392, 9.669], ["M5", 19.392, 15.069], ["M5", 19.392, 20.469], ["M5", 19.392, 25.869], ["M5", 19.392, 31.269], ["M5", 19.392, 36.669], ["M5", 19.392, 42.069], ["M5", 19.392, 47.469], ["M5", 19.392, 52.869], ["M5", 19.392, 58.269], ["M5", 19.392, 63.669], ["M5", 19.392, 69.069], ["M5", 19.392, 74.469], ["M5", 19.392, 79.869], ["M5", 19.392, 85.269],
  ["M5", 21.552, 4.269], ["M5", 21.552, 9.669], ["M5", 21.552, 15.069], ["M5", 21.552, 20.469], ["M5", 21.552, 25.869], ["M5", 21.552, 31.269], ["M5", 21.552, 36.669], ["M5", 21.552, 42.069], ["M5", 21.552, 47.469], ["M5", 21.552, 52.869], ["M5", 21.552, 58.269], ["M5", 21.552, 63.669], ["M5", 21.552, 69.069], ["M5", 21.552, 74.469], ["M5", 21.552, 79.869], ["M5", 21.552, 85.269],
  ["M5", 23.712, 4.269], ["M5", 23.712, 9.669], ["M5", 23.712, 15.069], ["M5", 23.712, 20.469], ["M5", 23.712, 25.869], ["M5", 23.712, 31.269], ["M5", 23.712, 36.669], ["M5", 23.712, 42.069], ["M5", 23.712, 47.469], ["M5", 23.712, 52.869], ["M5", 23.712, 58.269], ["M5", 23.712, 63.669], ["M5", 23.712, 69.069], ["M5", 23.712, 74.469], ["M5", 23.712, 79.869], ["M5", 23.712, 85.269],
  ["M5", 25.872, 4.269], ["M5", 25.872, 9.669], ["M5", 25.872, 15.069], ["M5", 25.872, 20.469], ["M5", 25.872, 25.869], ["M5", 25.872, 31.269], ["M5", 25.872, 36.669], ["M5", 25.872, 42.069], ["M5", 25.872, 47.469], ["M5", 25.872, 52.869], ["M5", 25.872, 58.269], ["M5", 25.872, 63.669], ["M5", 25.872, 69.069], ["M5", 25.872, 74.469], ["M5", 25.872, 79.869], ["M5", 25.872, 85.269],
  ["M5", 28.032, 4.269], ["M5", 28.032, 9.669], ["M5", 28.032, 15.069], ["M5", 28.032, 20.469], ["M5", 28.032, 25.869], ["M5", 28.032, 31.269], ["M5", 28.032, 36.669], ["M5", 28.032, 42.069], ["M5", 28.032, 47.469], ["M5", 28.032, 52.869], ["M5", 28.032, 58.269], ["M5", 28.032, 63.669], ["M5", 28.032, 69.069], ["M5", 28.032, 74.469], ["M5", 28.032, 79.869], ["M5", 28.032, 85.269],
  ["M5", 30.192, 4.269], ["M5", 30.192, 9.669], ["M5", 30.192, 15.069], ["M5", 30.192, 20.469], ["M5", 30.192, 25.869], ["M5", 30.192, 31.269], ["M5", 30.192, 36.669], ["M5", 30.192, 42.069], ["M5", 30.192, 47.469], ["M5", 30.192, 52.869], ["M5", 30.192, 58.269], ["M5", 30.192, 63.669], ["M5", 30.192, 69.069], ["M5", 30.192, 74.469], ["M5", 30.192, 79.869], ["M5", 30.192, 85.269],
  ["M5", 32.352, 4.269], ["M5", 32.352, 9.669], ["M5", 32.352, 15.069], ["M5", 32.352, 20.469], ["M5", 32.352, 25.869], ["M5", 32.352, 31.269], ["M5", 32.352, 36.669], ["M5", 32.352, 42.069], ["M5", 32.352, 47.469], ["M5", 32.352, 52.869], ["M5", 32.352, 58.269], ["M5", 32.352, 63.669], ["M5", 32.352, 69.069], ["M5", 32.352, 74.469], ["M5", 32.352, 79.869], ["M5", 32.352, 85.269],
  ["M5", 34.512, 4.269], ["M5", 34.512, 9.669], ["M5", 34.512, 15.069], ["M5", 34.512, 20.469], ["M5", 34.512, 25.869], ["M5", 34.512, 31.269], ["M5", 34.512, 36.669], ["M5", 34.512, 42.069], ["M5", 34.512, 47.469], ["M5", 34.512, 52.869], ["M5", 34.512, 58.269], ["M5", 34.512, 63.669], ["M5", 34.512, 69.069], ["M5", 34.512, 74.469], ["M5", 34.512, 79.869], ["M5", 34.512, 85.269],
  ["M5", 36.672, 4.269], ["M5", 36.672, 9.669], ["M5", 36.672, 15.069], ["M5", 36.672, 20.469], ["M5", 36.672, 25.869], ["M5", 36.672, 31.269], ["M5", 36.672, 36.669], ["M5", 36.672, 42.069], ["M5", 36.672, 47.469], ["M5", 36.672, 52.869], ["M5", 36.672, 58.269], ["M5", 36.672, 63.669], ["M5", 36.672, 69.069], ["M5", 36.672, 74.469], ["M5", 36.672, 79.869], ["M5", 36.672, 85.269],
  ["M5", 38.832, 4.269], ["M5", 38.832, 9.669], ["M5", 38.832, 15.069], ["M5", 38.832, 20.469], ["M5", 38.832, 25.869], ["M5", 38.832, 31.269], ["M5", 38.832, 36.669], ["M5", 38.832, 42.069], ["M5", 38.832, 47.469], ["M5", 38.832, 52.869], ["M5", 38.832, 58.269], ["M5", 38.832, 63.669], ["M5", 38.832, 69.069], ["M5", 38.832, 74.469], ["M5", 38.832, 79.869], ["M5", 38.832, 85.269],
  ["M5", 40.992, 4.269], ["M5", 40.992, 9.669], ["M5", 40.992, 15.069], ["M5", 40.992, 20.469], ["M5", 40.992, 25.869], ["M5", 40.992, 31.269], ["M5", 40.992, 36.669], ["M5", 40.992, 42.069], ["M5", 40.992, 47.469], ["M5", 40.992, 52.869], ["M5", 40.992, 58.269], ["M5", 40.992, 63.669], ["M5", 40.992, 69.069], ["M5", 40.992, 74.469], ["M5", 40.992, 79.869], ["M5", 40.992, 85.269],
  ["M5", 43.152, 4.269], ["M5", 43.152, 9.669], ["M5", 43.152, 15.069], ["M5", 43.152, 20.469], ["M5", 43.152, 25.869], ["M5", 43.152, 31.269], ["M5", 43.152, 36.669], ["M5", 43.152, 42.069], ["M5", 43.152, 47.469], ["M5", 43.152, 52.869], ["M5", 43.152, 58.269], ["M5", 43.152, 63.669], ["M5", 43.152, 69.069], ["M5", 43.152, 74.469], ["M5", 43.152, 79.869], ["M5", 43.152, 85.269],
  ["M5", 45.312, 4.269], ["M5", 45.312, 9.669], ["M5", 45.312, 15.069], ["M5", 45.312, 20.469], ["M5", 45.312, 25.869], ["M5", 45.312, 31.269], ["M5", 45.312, 36.669], ["M5", 45.312, 42.069], ["M5", 45.312, 47.469], ["M5", 45.312, 52.869], ["M5", 45.312, 58.269], ["M5", 45.312, 63.669], ["M5", 45.312, 69.069], ["M5", 45.312, 74.469], ["M5", 45.312, 79.869], ["M5", 45.312, 85.269],
  ["M5", 47.472, 4.269], ["M5", 47.472, 9.669], ["M5", 47.472, 15.069], ["M5", 47.472, 20.469], ["M5", 47.472, 25.869], ["M5", 47.472, 31.269], ["M5", 47.472, 36.669], ["M5", 47.472, 42.069], ["M5", 47.472, 47.469], ["M5", 47.472, 52.869], ["M5", 47.472, 58.269], ["M5", 47.472, 63.669], ["M5", 47.472, 69.069], ["M5", 47.472, 74.469], ["M5", 47.472, 79.869], ["M5", 47.472, 85.269],
  ["M5", 49.632, 4.269], ["M5", 49.632, 9.669], ["M5", 49.632, 15.069], ["M5", 49.632, 20.469], ["M5", 49.632, 25.869], ["M5", 49.632, 31.269], ["M5", 49.632, 36.669], ["M5", 49.632, 42.069], ["M5", 49.632, 47.469], ["M5", 49.632, 52.869], ["M5", 49.632, 58.269], ["M5", 49.632, 63.669], ["M5", 49.632, 69.069], ["M5", 49.632, 74.469], ["M5", 49.632, 79.869], ["M5", 49.632, 85.269],
  ["M5", 51.792, 4.269], ["M5", 51.792, 9.669], ["M5", 51.792, 15.069], ["M5", 51.792, 20.469], ["M5", 51.792, 25.869], ["M5", 51.792, 31.269], ["M5", 51.792, 36.669], ["M5", 51.792, 42.069], ["M5", 51.792, 47.469], ["M5", 51.792, 52.869], ["M5", 51.792, 58.269], ["M5", 51.792, 63.669], ["M5", 51.792, 69.069], ["M5", 51.792, 74.469], ["M5", 51.792, 79.869], ["M5", 51.792, 85.269],
  ["M5", 53.952, 4.269], ["M5", 53.952, 9.669], ["M5", 53.952, 15.069], ["M5", 53.952, 20.469], ["M5", 53.952, 25.869], ["M5", 53.952, 31.269], ["M5", 53.952, 36.669], ["M5", 53.952, 42.069], ["M5", 53.952, 47.469], ["M5", 53.952, 52.869], ["M5", 53.952, 58.269], ["M5", 53.952, 63.669], ["M5", 53.952, 69.069], ["M5", 53.952, 74.469], ["M5", 53.952, 79.869], ["M5", 53.952, 85.269],
  ["M5", 56.112, 4.269], ["M5", 56.112, 9.669], ["M5", 56.112, 15.069], ["M5", 56.112, 20.469], ["M5", 56.112, 25.869], ["M5", 56.112, 31.269], ["M5", 56.112, 36.669], ["M5", 56.112, 42.069], ["M5", 56.112, 47.469], ["M5", 56.112, 52.869], ["M5", 56.112, 58.269], ["M5", 56.112, 63.669], ["M5", 56.112, 69.069], ["M5", 56.112, 74.469], ["M5", 56.112, 79.869], ["M5", 56.112, 85.269],
  ["M5", 58.272, 4.269], ["M5", 58.272, 9.669], ["M5", 58.272, 15.069], ["M5", 58.272, 20.469], ["M5", 58.272, 25.869], ["M5", 58.272, 31.269], ["M5", 58.272, 36.669], ["M5", 58.272, 42.069], ["M5", 58.272, 47.469], ["M5", 58.272, 52.869], ["M5", 58.272, 58.269], ["M5", 58.272, 63.669], ["M5", 58.272, 69.069], ["M5", 58.272, 74.469], ["M5", 58.272, 79.869], ["M5", 58.272, 85.269],
  ["M5", 60.432, 4.269], ["M5", 60.432, 9.669], ["M5", 60.432, 15.069], ["M5", 60.432, 20.469], ["M5", 60.432, 25.869], ["M5", 60.432, 31.269], ["M5", 60.432, 36.669], ["M5", 60.432, 42.069], ["M5", 60.432, 47.469], ["M5", 60.432, 52.869], ["M5", 60.432, 58.269], ["M5", 60.432, 63.669], ["M5", 60.432, 69.069], ["M5", 60.432, 74.469], ["M5", 60.432, 79.869], ["M5", 60.432, 85.269],
  ["M5", 62.592, 4.269], ["M5", 62.592, 9.669], ["M5", 62.592, 15.069], ["M5", 62.592, 20.469], ["M5", 62.592, 25.869], ["M5", 62.592, 31.269], ["M5", 62.592, 36.669], ["M5", 62.592, 42.069], ["M5", 62.592, 47.469], ["M5", 62.592, 52.869], ["M5", 62.592, 58.269], ["M5", 62.592, 63.669], ["M5", 62.592, 69.069], ["M5", 62.592, 74.469], ["M5", 62.592, 79.869], ["M5", 62.592, 85.269],
  ["M5", 64.752, 4.269], ["M5", 64.752, 9.669], ["M5", 64.752, 15.069], ["M5", 64.752, 20.469], ["M5", 64.752, 25.869], ["M5", 64.752, 31.269], ["M5", 64.752, 36.669], ["M5", 64.752, 42.069], ["M5", 64.752, 47.469], ["M5", 64.752, 52.869], ["M5", 64.752, 58.269], ["M5", 64.752, 63.669], ["M5", 64.752, 69.069], ["M5", 64.752, 74.469], ["M5", 64.752, 79.869], ["M5", 64.752, 85.269],
  ["M5", 66.912, 4.269], ["M5", 66.912, 9.669], ["M5", 66.912, 15.069], ["M5", 66.912, 20.469], ["M5", 66.912, 25.869], ["M5", 66.912, 31.269], ["M5", 66.912, 36.669], ["M5", 66.912, 42.069], ["M5", 66.912, 47.469], ["M5", 66.912, 52.869], ["M5", 66.912, 58.269], ["M5", 66.912, 63.669], ["M5", 66.912, 69.069], ["M5", 66.912, 74.469], ["M5", 66.912, 79.869], ["M5", 66.912, 85.269],
  ["M5", 69.072, 4.269], ["M5", 69.072, 9.669], ["M5", 69.072, 15.069], ["M5", 69.072, 20.469], ["M5", 69.072, 25.869], ["M5", 69.072, 31.269], ["M5", 69.072, 36.669], ["M5", 69.072, 42.069], ["M5", 69.072, 47.469], ["M5", 69.072, 52.869], ["M5", 69.072, 58.269], ["M5", 69.072, 63.669], ["M5", 69.072, 69.069], ["M5", 69.072, 74.469], ["M5", 69.072, 79.869], ["M5", 69.072, 85.269],
  ["M5", 71.232, 4.269], ["M5", 71.232, 9.669], ["M5", 71.232, 15.069], ["M5", 71.232, 20.469], ["M5", 71.232, 25.869], ["M5", 71.232, 31.269], ["M5", 71.232, 36.669], ["M5", 71.232, 42.069], ["M5", 71.232, 47.469], ["M5", 71.232, 52.869], ["M5", 71.232, 58.269], ["M5", 71.232, 63.669], ["M5", 71.232, 69.069], ["M5", 71.232, 74.469], ["M5", 71.232, 79.869], ["M5", 71.232, 85.269],
  ["M5", 73.392, 4.269], ["M5", 73.392, 9.669], ["M5", 73.392, 15.069], ["M5", 73.392, 20.469], ["M5", 73.392, 25.869], ["M5", 73.392, 31.269], ["M5", 73.392, 36.669], ["M5", 73.392, 42.069], ["M5", 73.392, 47.469], ["M5", 73.392, 52.869], ["M5", 73.392, 58.269], ["M5", 73.392, 63.669], ["M5", 73.392, 69.069], ["M5", 73.392, 74.469], ["M5", 73.392, 79.869], ["M5", 73.392, 85.269],
  ["M5", 75.552, 4.269], ["M5", 75.552, 9.669], ["M5", 75.552, 15.069], ["M5", 75.552, 20.469], ["M5", 75.552, 25.869], ["M5", 75.552, 31.269], ["M5", 75.552, 36.669], ["M5", 75.552, 42.069], ["M5", 75.552, 47.469], ["M5", 75.552, 52.869], ["M5", 75.552, 58.269], ["M5", 75.552, 63.669], ["M5", 75.552, 69.069], ["M5", 75.552, 74.469], ["M5", 75.552, 79.869], ["M5", 75.552, 85.269],
]
sources.VSS = [
  ["M5", 1.512, 1.569], ["M5", 1.512, 6.969], ["M5", 1.512, 12.369], ["M5", 1.512, 17.769], ["M5", 1.512, 23.169], ["M5", 1.512, 28.569], ["M5", 1.512, 33.969], ["M5", 1.512, 39.369], ["M5", 1.512, 44.769], ["M5", 1.512, 50.169], ["M5", 1.512, 55.569], ["M5", 1.512, 60.969], ["M5", 1.512, 66.369], ["M5", 1.512, 71.769], ["M5", 1.512, 77.169], ["M5", 1.512, 82.569],
  ["M5", 3.672, 1.569], ["M5", 3.672, 6.969], ["M5", 3.672, 12.369], ["M5", 3.672, 17.769], ["M5", 3.672, 23.169], ["M5", 3.672, 28.569], ["M5", 3.672, 33.969], ["M5", 3.672, 39.369], ["M5", 3.672, 44.769], ["M5", 3.672, 50.169], ["M5", 3.672, 55.569], ["M5", 3.672, 60.969], ["M5", 3.672, 66.369], ["M5", 3.672, 71.769], ["M5", 3.672, 77.169], ["M5", 3.672, 82.569],
  ["M5", 5.832, 1.569], ["M5", 5.832, 6.969], ["M5", 5.832, 12.369], ["M5", 5.832, 17.769], ["M5", 5.832, 23.169], ["M5", 5.832, 28.569], ["M5", 5.832, 33.969], ["M5", 5.832, 39.369], ["M5", 5.832, 44.769], ["M5", 5.832, 50.169], ["M5", 5.832, 55.569], ["M5", 5.832, 60.969], ["M5", 5.832, 66.369], ["M5", 5.832, 71.769], ["M5", 5.832, 77.169], ["M5", 5.832, 82.569],
  ["M5", 7.992, 1.569], ["M5", 7.992, 6.969], ["M5", 7.992, 12.369], ["M5", 7.992, 17.769], ["M5", 7.992, 23.169], ["M5", 7.992, 28.569], ["M5", 7.992, 33.969], ["M5", 7.992, 39.369], ["M5", 7.992, 44.769], ["M5", 7.992, 50.169], ["M5", 7.992, 55.569], ["M5", 7.992, 60.969], ["M5", 7.992, 66.369], ["M5", 7.992, 71.769], ["M5", 7.992, 77.169], ["M5", 7.992, 82.569],
  ["M5", 10.152, 1.569], ["M5", 10.152, 6.969], ["M5", 10.152, 12.369], ["M5", 10.152, 17.769], ["M5", 10.152, 23.169], ["M5", 10.152, 28.569], ["M5", 10.152, 33.969], ["M5", 10.152, 39.369], ["M5", 10.152, 44.769], ["M5", 10.152, 50.169], ["M5", 10.152, 55.569], ["M5", 10.152, 60.969], ["M5", 10.152, 66.369], ["M5", 10.152, 71.769], ["M5", 10.152, 77.169], ["M5", 10.152, 82.569],
  ["M5", 12.312, 1.569], ["M5", 12.312, 6.969], ["M5", 12.312, 12.369], ["M5", 12.312, 17.769], ["M5", 12.312, 23.169], ["M5", 12.312, 28.569], ["M5", 12.312, 33.969], ["M5", 12.312, 39.369], ["M5", 12.312, 44.769], ["M5", 12.312, 50.169], ["M5", 12.312, 55.569], ["M5", 12.312, 60.969], ["M5", 12.312, 66.369], ["M5", 12.312, 71.769], ["M5", 12.312, 77.169], ["M5", 12.312, 82.569],
  ["M5", 14.472, 1.569], ["M5", 14.472, 6.969], ["M5", 14.472, 12.369], ["M5", 14.472, 17.769], ["M5", 14.472, 23.169], ["M5", 14.472, 28.569], ["M5", 14.472, 33.969], ["M5", 14.472, 39.369], ["M5", 14.472, 44.769], ["M5", 14.472, 50.169], ["M5", 14.472, 55.569], ["M5", 14.472, 60.969], ["M5", 14.472, 66.369], ["M5", 14.472, 71.769], ["M5", 14.472, 77.169], ["M5", 14.472, 82.569],
  ["M5", 16.632, 1.569], ["M5", 16.632, 6.969], ["M5", 16.632, 12.369], ["M5", 16.632, 17.769], ["M5", 16.632, 23.169], ["M5", 16.632, 28.569], ["M5", 16.632, 33.969], ["M5", 16.632, 39.369], ["M5", 16.632, 44.769], ["M5", 16.632, 50.169], ["M5", 16.632, 55.569], ["M5", 16.632, 60.969], ["M5", 16.632, 66.369], ["M5", 16.632, 71.769], ["M5", 16.632, 77.169], ["M5", 16.632, 82.569],
  ["M5", 18.792, 1.569], ["M5", 18.792, 6.969], ["M5", 18.792, 12.369], ["M5", 18.792, 17.769], ["M5", 18.792, 23.169], ["M5", 18.792, 28.569], ["M5", 18.792, 33.969], ["M5", 18.792, 39.369], ["M5", 18.792, 44.769], ["M5", 18.792, 50.169], ["M5", 18.792, 55.569], ["M5", 18.792, 60.969], ["M5", 18.792, 66.369], ["M5", 18.792, 71.769], ["M5", 18.792, 77.169], ["M5", 18.792, 82.569],
  ["M5", 20.952, 1.569], ["M5", 20.952, 6.969], ["M5", 20.952, 12.369], ["M5", 20.952, 17.769], ["M5", 20.952, 23.169], ["M5", 20.952, 28.569], ["M5", 20.952, 33.969], ["M5", 20.952, 39.369], ["M5", 20.952, 44.769], ["M5", 20.952, 50.169], ["M5", 20.952, 55.569], ["M5", 20.952, 60.969], ["M5", 20.952, 66.369], ["M5", 20.952, 71.769], ["M5", 20.952, 77.169], ["M5", 20.952, 82.569],
  ["M5", 23.112, 1.569], ["M5", 23.112, 6.969], ["M5", 23.112, 12.369], ["M5", 23.112, 17.769], ["M5", 23.112, 23.169], ["M5", 23.112, 28.569], ["M5", 23.112, 33.969], ["M5", 23.112, 39.369], ["M5", 23.112, 44.769], ["M5", 23.112, 50.169], ["M5", 23.112, 55.569], ["M5", 23.112, 60.969], ["M5", 23.112, 66.369], ["M5", 23.112, 71.769], ["M5", 23.112, 77.169], ["M5", 23.112, 82.569],
  ["M5", 25.272, 1.569], ["M5", 25.272, 6.969], ["M5", 25.272, 12.369], ["M5", 25.272, 17.769], ["M5", 25.272, 23.169], ["M5", 25.272, 28.569], ["M5", 25.272, 33.969], ["M5", 25.272, 39.369], ["M5", 25.272, 44.769], ["M5", 25.272, 50.169], ["M5", 25.272, 55.569], ["M5", 25.272, 60.969], ["M5", 25.272, 66.369], ["M5", 25.272, 71.769], ["M5", 25.272, 77.169], ["M5", 25.272, 82.569],
  ["M5", 27.432, 1.569], ["M5", 27.432, 6.969], ["M5", 27.432, 12.369], ["M5", 27.432, 17.769], ["M5", 27.432, 23.169], ["M5", 27.432, 28.569], ["M5", 27.432, 33.969], ["M5", 27.432, 39.369], ["M5", 27.432, 44.769], ["M5", 27.432, 50.169], ["M5", 27.432, 55.569], ["M5", 27.432, 60.969], ["M5", 27.432, 66.369], ["M5", 27.432, 71.769], ["M5", 27.432, 77.169], ["M5", 27.432, 82.569],
  ["M5", 29.592, 1.569], ["M5", 29.592, 6.969], ["M5", 29.592, 12.369], ["M5", 29.592, 17.769], ["M5", 29.592, 23.169], ["M5", 29.592, 28.569], ["M5", 29.592, 33.969], ["M5", 29.592, 39.369], ["M5", 29.592, 44.769], ["M5", 29.592, 50.169], ["M5", 29.592, 55.569], ["M5", 29.592, 60.969], ["M5", 29.592, 66.369], ["M5", 29.592, 71.769], ["M5", 29.592, 77.169], ["M5", 29.592, 82.569],
  ["M5", 31.752, 1.569], ["M5", 31.752, 6.969], ["M5", 31.752, 12.369], ["M5", 31.752, 17.769], ["M5", 31.752, 23.169], ["M5", 31.752, 28.569], ["M5", 31.752, 33.969], ["M5", 31.752, 39.369], ["M5", 31.752, 44.769], ["M5", 31.752, 50.169], ["M5", 31.752, 55.569], ["M5", 31.752, 60.969], ["M5", 31.752, 66.369], ["M5", 31.752, 71.769], ["M5", 31.752, 77.169], ["M5", 31.752, 82.569],
  ["M5", 33.912, 1.569], ["M5", 33.912, 6.969], ["M5", 33.912, 12.369], ["M5", 33.912, 17.769], ["M5", 33.912, 23.169], ["M5", 33.912, 28.569], ["M5", 33.912, 33.969], ["M5", 33.912, 39.369], ["M5", 33.912, 44.769], ["M5", 33.912, 50.169], ["M5", 33.912, 55.569], ["M5", 33.912, 60.969], ["M5", 33.912, 66.369], ["M5", 33.912, 71.769], ["M5", 33.912, 77.169], ["M5", 33.912, 82.569],
  ["M5", 36.072, 1.569], ["M5", 36.072, 6.969], ["M5", 36.072, 12.369], ["M5", 36.072, 17.769], ["M5", 36.072, 23.169], ["M5", 36.072, 28.569], ["M5", 36.072, 33.969], ["M5", 36.072, 39.369], ["M5", 36.072, 44.769], ["M5", 36.072, 50.169], ["M5", 36.072, 55.569], ["M5", 36.072, 60.969], ["M5", 36.072, 66.369], ["M5", 36.072, 71.769], ["M5", 36.072, 77.169], ["M5", 36.072, 82.569],
  ["M5", 38.232, 1.569], ["M5", 38.232, 6.969], ["M5", 38.232, 12.369], ["M5", 38.232, 17.769], ["M5", 38.232, 23.169], ["M5", 38.232, 28.569], ["M5", 38.232, 33.969], ["M5", 38.232, 39.369], ["M5", 38.232, 44.769], ["M5", 38.232, 50.169], ["M5", 38.232, 55.569], ["M5", 38.232, 60.969], ["M5", 38.232, 66.369], ["M5", 38.232, 71.769], ["M5", 38.232, 77.169], ["M5", 38.232, 82.569],
  ["M5", 40.392, 1.569], ["M5", 40.392, 6.969], ["M5", 40.392, 12.369], ["M5", 40.392, 17.769], ["M5", 40.392, 23.169], ["M5", 40.392, 28.569], ["M5", 40.392, 33.969], ["M5", 40.392, 39.369], ["M5", 40.392, 44.769], ["M5", 40.392, 50.169], ["M5", 40.392, 55.569], ["M5", 40.392, 60.969], ["M5", 40.392, 66.369], ["M5", 40.392, 71.769], ["M5", 40.392, 77.169], ["M5", 40.392, 82.569],
  ["M5", 42.552, 1.569], ["M5", 42.552, 6.969], ["M5", 42.552, 12.369], ["M5", 42.552, 17.769], ["M5", 42.552, 23.169], ["M5", 42.552, 28.569], ["M5", 42.552, 33.969], ["M5", 42.552, 39.369], ["M5", 42.552, 44.769], ["M5", 42.552, 50.169], ["M5", 42.552, 55.569], ["M5", 42.552, 60.969], ["M5", 42.552, 66.369], ["M5", 42.552, 71.769], ["M5", 42.552, 77.169], ["M5", 42.552, 82.569],
  ["M5", 44.712, 1.569], ["M5", 44.712, 6.969], ["M5", 44.712, 12.369], ["M5", 44.712, 17.769], ["M5", 44.712, 23.169], ["M5", 44.712, 28.569], ["M5", 44.712, 33.969], ["M5", 44.712, 39.369], ["M5", 44.712, 44.769], ["M5", 44.712, 50.169], ["M5", 44.712, 55.569], ["M5", 44.712, 60.969], ["M5", 44.712, 66.369], ["M5", 44.712, 71.769], ["M5", 44.712, 77.169], ["M5", 44.712, 82.569],
  ["M5", 46.872, 1.569], ["M5", 46.872, 6.969], ["M5", 46.872, 12.369], ["M5", 46.872, 17.769], ["M5", 46.872, 23.169], ["M5", 46.872, 28.569], ["M5", 46.872, 33.969], ["M5", 46.872, 39.369], ["M5", 46.872, 44.769], ["M5", 46.872, 50.169], ["M5", 46.872, 55.569], ["M5", 46.872, 60.969], ["M5", 46.872, 66.369], ["M5", 46.872, 71.769], ["M5", 46.872, 77.169], ["M5", 46.872, 82.569],
  ["M5", 49.032, 1.569], ["M5", 49.032, 6.969], ["M5", 49.032, 12.369], ["M5", 49.032, 17.769], ["M5", 49.032, 23.169], ["M5", 49.032, 28.569], ["M5", 49.032, 33.969], ["M5", 49.032, 39.369], ["M5", 49.032, 44.769], ["M5", 49.032, 50.169], ["M5", 49.032, 55.569], ["M5", 49.032, 60.969], ["M5", 49.032, 66.369], ["M5", 49.032, 71.769], ["M5", 49.032, 77.169], ["M5", 49.032, 82.569],
  ["M5", 51.192, 1.569], ["M5", 51.192, 6.969], ["M5", 51.192, 12.369], ["M5", 51.192, 17.769], ["M5", 51.192, 23.169], ["M5", 51.192, 28.569], ["M5", 51.192, 33.969], ["M5", 51.192, 39.369], ["M5", 51.192, 44.769], ["M5", 51.192, 50.169], ["M5", 51.192, 55.569], ["M5", 51.192, 60.969], ["M5", 51.192, 66.369], ["M5", 51.192, 71.769], ["M5", 51.192, 77.169], ["M5", 51.192, 82.569],
  ["M5", 53.352, 1.569], ["M5", 53.352, 6.969], ["M5", 53.352, 12.369], ["M5", 53.352, 17.769], ["M5", 53.352, 23.169], ["M5", 53.352, 28.569], ["M5", 53.352, 33.969], ["M5", 53.352, 39.369], ["M5", 53.352, 44.769], ["M5", 53.352, 50.169], ["M5", 53.352, 55.569], ["M5", 53.352, 60.969], ["M5", 53.352, 66.369], ["M5", 53.352, 71.769], ["M5", 53.352, 77.169], ["M5", 53.352, 82.569],
  ["M5", 55.512, 1.569], ["M5", 55.512, 6.969], ["M5", 55.512, 12.369], ["M5", 55.512, 17.769], ["M5", 55.512, 23.169], ["M5", 55.512, 28.569], ["M5", 55.512, 33.969], ["M5", 55.512, 39.369], ["M5", 55.512, 44.769], ["M5", 55.512, 50.169], ["M5", 55.512, 55.569], ["M5", 55.512, 60.969], ["M5", 55.512, 66.369], ["M5", 55.512, 71.769], ["M5", 55.512, 77.169], ["M5", 55.512, 82.569],
  ["M5", 57.672, 1.569], ["M5", 57.672, 6.969], ["M5", 57.672, 12.369], ["M5", 57.672, 17.769], ["M5", 57.672, 23.169], ["M5", 57.672, 28.569], ["M5", 57.672, 33.969], ["M5", 57.672, 39.369], ["M5", 57.672, 44.769], ["M5", 57.672, 50.169], ["M5", 57.672, 55.569], ["M5", 57.672, 60.969], ["M5", 57.672, 66.369], ["M5", 57.672, 71.769], ["M5", 57.672, 77.169], ["M5", 57.672, 82.569],
  ["M5", 59.832, 1.569], ["M5", 59.832, 6.969], ["M5", 59.832, 12.369], ["M5", 59.832, 17.769], ["M5", 59.832, 23.169], ["M5", 59.832, 28.569], ["M5", 59.832, 33.969], ["M5", 59.832, 39.369], ["M5", 59.832, 44.769], ["M5", 59.832, 50.169], ["M5", 59.832, 55.569], ["M5", 59.832, 60.969], ["M5", 59.832, 66.369], ["M5", 59.832, 71.769], ["M5", 59.832, 77.169], ["M5", 59.832, 82.569],
  ["M5", 61.992, 1.569], ["M5", 61.992, 6.969], ["M5", 61.992, 12.369], ["M5", 61.992, 17.769], ["M5", 61.992, 23.169], ["M5", 61.992, 28.569], ["M5", 61.992, 33.969], ["M5", 61.992, 39.369], ["M5", 61.992, 44.769], ["M5", 61.992, 50.169], ["M5", 61.992, 55.569], ["M5", 61.992, 60.969], ["M5", 61.992, 66.369], ["M5", 61.992, 71.769], ["M5", 61.992, 77.169], ["M5", 61.992, 82.569],
  ["M5", 64.152, 1.569], ["M5", 64.152, 6.969], ["M5", 64.152, 12.369], ["M5", 64.152, 17.769], ["M5", 64.152, 23.169], ["M5", 64.152, 28.569], ["M5", 64.152, 33.969], ["M5", 64.152, 39.369], ["M5", 64.152, 44.769], ["M5", 64.152, 50.169], ["M5", 64.152, 55.569], ["M5", 64.152, 60.969], ["M5", 64.152, 66.369], ["M5", 64.152, 71.769], ["M5", 64.152, 77.169], ["M5", 64.152, 82.569],
  ["M5", 66.312, 1.569], ["M5", 66.312, 6.969], ["M5", 66.312, 12.369], ["M5", 66.312, 17.769], ["M5", 66.312, 23.169], ["M5", 66.312, 28.569], ["M5", 66.312, 33.969], ["M5", 66.312, 39.369], ["M5", 66.312, 44.769], ["M5", 66.312, 50.169], ["M5", 66.312, 55.569], ["M5", 66.312, 60.969], ["M5", 66.312, 66.369], ["M5", 66.312, 71.769], ["M5", 66.312, 77.169], ["M5", 66.312, 82.569],
  ["M5", 68.472, 1.569], ["M5", 68.472, 6.969], ["M5", 68.472, 12.369], ["M5", 68.472, 17.769], ["M5", 68.472, 23.169], ["M5", 68.472, 28.569], ["M5", 68.472, 33.969], ["M5", 68.472, 39.369], ["M5", 68.472, 44.769], ["M5", 68.472, 50.169], ["M5", 68.472, 55.569], ["M5", 68.472, 60.969], ["M5", 68.472, 66.369], ["M5", 68.472, 71.769], ["M5", 68.472, 77.169], ["M5", 68.472, 82.569],
  ["M5", 70.632, 1.569], ["M5", 70.632, 6.969], ["M5", 70.632, 12.369], ["M5", 70.632, 17.769], ["M5", 70.632, 23.169], ["M5", 70.632, 28.569], ["M5", 70.632, 33.969], ["M5", 70.632, 39.369], ["M5", 70.632, 44.769], ["M5", 70.632, 50.169], ["M5", 70.632, 55.569], ["M5", 70.632, 60.969], ["M5", 70.632, 66.369], ["M5", 70.632, 71.769], ["M5", 70.632, 77.169], ["M5", 70.632, 82.569],
  ["M5", 72.792, 1.569], ["M5", 72.792, 6.969], ["M5", 72.792, 12.369], ["M5", 72.792, 17.769], ["M5", 72.792, 23.169], ["M5", 72.792, 28.569], ["M5", 72.792, 33.969], ["M5", 72.792, 39.369], ["M5", 72.792, 44.769], ["M5", 72.792, 50.169], ["M5", 72.792, 55.569], ["M5", 72.792, 60.969], ["M5", 72.792, 66.369], ["M5", 72.792, 71.769], ["M5", 72.792, 77.169], ["M5", 72.792, 82.569],
  ["M5", 74.952, 1.569], ["M5", 74.952, 6.969], ["M5", 74.952, 12.369], ["M5", 74.952, 17.769], ["M5", 74.952, 23.169], ["M5", 74.952, 28.569], ["M5", 74.952, 33.969], ["M5", 74.952, 39.369], ["M5", 74.952, 44.769], ["M5", 74.952, 50.169], ["M5", 74.952, 55.569], ["M5", 74.952, 60.969], ["M5", 74.952, 66.369], ["M5", 74.952, 71.769], ["M5", 74.952, 77.169], ["M5", 74.952, 82.569],
  ["M5", 77.112, 1.569], ["M5", 77.112, 6.969], ["M5", 77.112, 12.369], ["M5", 77.112, 17.769], ["M5", 77.112, 23.169], ["M5", 77.112, 28.569], ["M5", 77.112, 33.969], ["M5", 77.112, 39.369], ["M5", 77.112, 44.769], ["M5", 77.112, 50.169], ["M5", 77.112, 55.569], ["M5", 77.112, 60.969], ["M5", 77.112, 66.369], ["M5", 77.112, 71.769], ["M5", 77.112, 77.169], ["M5", 77.112, 82.569],
]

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
