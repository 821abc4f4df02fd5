# ===========================================================================
# siso_cluster_g12_flow.sdc
# Cluster flow constraints of grade g12
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name core_clk -period 833.0 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# No case analysis on scan_en or test_mode here: with either held, OpenSTA
# passes no clock through the ICG cells and the flow repairs no shift hold.

# Both are static in mission mode and only switch around shift, so paths
# from them get the shift period of ten cycles. Hold stays on the launch
# edge.
set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
set_multicycle_path 9  -hold  -from [get_ports {scan_en test_mode}]


# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

set data_inputs  [get_ports {sym_valid sym_cfg sym_i[*] sym_q[*] rst_n scan_en test_mode scan_in[*]}]
set data_outputs [get_ports {llr_valid llr_data[*] scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max 400 $data_inputs
set_input_delay  {*}$outside -min 0   $data_inputs
set_output_delay {*}$outside -max 450 $data_outputs
set_output_delay {*}$outside -min 0   $data_outputs
