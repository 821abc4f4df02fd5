# ===========================================================================
# siso_lane_g12_flow.sdc
# Lane flow constraints of grade g12
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock core_clk
# ---------------------------------------------------------------------------

create_clock -name core_clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM views
# The macros have only a typical view, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# scan_en and test_mode stay free here, unlike the sign-off modes. Case
# analysis on them stops the clock through the ICG cells in OpenSTA, which
# would leave gated registers untimed and shift hold unrepaired.

# Both change only between shift cycles, whose period is ten functional
# ones, so their setup to the scan flops and clock gates gets ten cycles.
set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
# Their hold check stays on the launching edge.
set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set lane_outside [at_mean_arrival core_clk]
# The spine gets 52% of the period here, 17 ps more than in sign-off. The
# 60% of grade g10 left the port registers, which the tree clocks about
# 60 ps after the mean, too little setup slack for the hold buffers that
# their inputs need (lane runs g1 to g3).
set lane_budget  [expr {0.52 * [get_property [get_clocks core_clk] period]}]

# The minimums are 10 ps beyond the sign-off budgets (inputs -20 ps,
# outputs -20 ps), so that hold repair leaves margin at both edges.
set lane_min_in  -30
set lane_min_out -30

# Symbol inputs and reset
set lane_symbol_inputs [get_ports {in_* rst_n}]
set_input_delay {*}$lane_outside -max $lane_budget $lane_symbol_inputs
set_input_delay {*}$lane_outside -min $lane_min_in  $lane_symbol_inputs

# LLR outputs
set lane_llr_outputs [get_ports out_*]
set_output_delay {*}$lane_outside -max $lane_budget $lane_llr_outputs
set_output_delay {*}$lane_outside -min $lane_min_out $lane_llr_outputs

# Test inputs
set lane_test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$lane_outside -max $lane_budget $lane_test_inputs
set_input_delay {*}$lane_outside -min $lane_min_in  $lane_test_inputs

# Scan outputs
set lane_test_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$lane_outside -max $lane_budget $lane_test_outputs
set_output_delay {*}$lane_outside -min $lane_min_out $lane_test_outputs
