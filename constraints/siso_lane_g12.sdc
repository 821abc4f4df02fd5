# ===========================================================================
# siso_lane_g12.sdc
# Lane sign-off constraints of grade g12, func and shift
# ===========================================================================

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

set lane_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set lane_mode $::env(SIGNOFF_MODE)
}

if {$lane_mode eq "func"} {
  set lane_period 833
} elseif {$lane_mode eq "shift"} {
  set lane_period 10000
} else {
  error "siso_lane_g12.sdc: unknown mode $lane_mode"
}

# ---------------------------------------------------------------------------
# Clock core_clk
# ---------------------------------------------------------------------------

create_clock -name core_clk -period $lane_period [get_ports clk]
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

# Shift mode leaves scan_en and test_mode free, so that functional and
# scan paths are timed together at the shift period. A constant 1 on
# either reaches the SE pin of every clock gate, and OpenSTA then disables
# the gate's CLK to GCLK arc and leaves the registers behind it unclocked.
if {$lane_mode eq "func"} {
  # Functional mode runs with scan shift off and the clock gates under
  # their own enables.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is off in functional operation.
  set_case_analysis 0 [get_ports test_mode]
}

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Rebudgeted once from flat timing of both levels: the spine gets 50% of
# the period from the mean clock arrival. Outputs must hold 20 ps after
# the mean clock at the lane's registers, because the top's clock reaches
# the clip stations before the lanes' registers.
source /opt/signoff/sdc.tcl
set lane_outside    [at_mean_arrival core_clk]
set lane_budget     [expr {0.5 * $lane_period}]
set lane_input_min  -20
set lane_output_min -20

# Symbol inputs and reset
set lane_symbol_inputs [get_ports {in_* rst_n}]
set_input_delay {*}$lane_outside -max $lane_budget    $lane_symbol_inputs
set_input_delay {*}$lane_outside -min $lane_input_min $lane_symbol_inputs

# LLR outputs
set lane_llr_outputs [get_ports out_*]
set_output_delay {*}$lane_outside -max $lane_budget     $lane_llr_outputs
set_output_delay {*}$lane_outside -min $lane_output_min $lane_llr_outputs

# Test inputs
set lane_test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$lane_outside -max $lane_budget    $lane_test_inputs
set_input_delay {*}$lane_outside -min $lane_input_min $lane_test_inputs

# Scan outputs
set lane_test_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$lane_outside -max $lane_budget     $lane_test_outputs
set_output_delay {*}$lane_outside -min $lane_output_min $lane_test_outputs
