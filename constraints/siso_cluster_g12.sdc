# ===========================================================================
# siso_cluster_g12.sdc
# Cluster sign-off constraints of grade g12, func and shift
# ===========================================================================

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "siso_cluster_g12.sdc: set SIGNOFF_MODE to func or shift"
}

set period_ps     [dict get {func 833.0 shift 10000.0} $mode]

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name core_clk -period $period_ps [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ---------------------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------------------

# Both are low in mission mode. Shift leaves them free, so that functional
# and scan paths are timed together at the shift period. A constant 1 on
# either reaches the SE pin of every clock gate in the lanes, and OpenSTA
# then disables the gate's CLK to GCLK arc and leaves the registers behind
# it unclocked.
if {$mode eq "func"} {
  # Scan enable is low in mission mode.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is low in mission mode, so the clock gates follow their
  # own enables.
  set_case_analysis 0 [get_ports test_mode]
}

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The lane views come per corner. The SRAMs have a typical view only and
# appear at this level when the lanes are read flat.
foreach master {fakeram7_64x28 fakeregfile_64x64} {
  set typical_only [get_lib_cells -quiet */$master]
  if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late  1.10 -cell_delay $typical_only
  }
}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

set data_inputs  [get_ports {sym_valid sym_cfg sym_i[*] sym_q[*] rst_n scan_en test_mode scan_in[*]}]
set data_outputs [get_ports {llr_valid llr_data[*] scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

if {$mode eq "func"} {
  set input_max_ps  400
  set output_max_ps 450
} else {
  set input_max_ps  [expr {0.40 * $period_ps}]
  set output_max_ps [expr {0.45 * $period_ps}]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max $input_max_ps  $data_inputs
set_input_delay  {*}$outside -min 0              $data_inputs
set_output_delay {*}$outside -max $output_max_ps $data_outputs
set_output_delay {*}$outside -min 0              $data_outputs

