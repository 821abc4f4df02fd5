# ===========================================================================
# siso_cluster_pins.tcl
# South-edge pin order of the cluster, west to east
# ===========================================================================

# Input bus, lane-major in port bit order
set south_input_pins {sym_valid sym_cfg}
for {set lane 0} {$lane < 8} {incr lane} {
  foreach port {sym_i sym_q} {
    for {set bit 0} {$bit < 10} {incr bit} {
      lappend south_input_pins "$port\[[expr {10 * $lane + $bit}]\]"
    }
  }
}

# Clock, reset and test, centred under the spine
set south_control_pins {rst_n scan_en test_mode scan_in[0] scan_in[1] clk scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# Output bus, lane-major in port bit order
set south_output_pins {llr_valid}
for {set bit 0} {$bit < 144} {incr bit} {
  lappend south_output_pins "llr_data\[$bit\]"
}

set south_pins [concat $south_input_pins $south_control_pins $south_output_pins]
