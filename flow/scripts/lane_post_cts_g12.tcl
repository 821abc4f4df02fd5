# ===========================================================================
# lane_post_cts_g12.tcl
# Lane post-CTS steps, then hold repair on split loads
# ===========================================================================

source $::env(LANE_SCRIPTS)/lane_post_cts.tcl

# ---------------------------------------------------------------------------
# Hold on shared drivers
# ---------------------------------------------------------------------------

# Hold repair judges a buffer by the setup slack of the driver. At 833 ps
# the rst_n and in_valid port buffers also drive the output gating, whose
# setup slack is near zero, so the repair left rst_q at -73 ps (run g1)
# and in_valid_q at -17 ps (run g2). Each endpoint left below the margin
# gets a buffer of its own before the pin, whose slack is that path's
# alone, and the repair runs again.
# Only endpoints with setup slack to spare are split, since the buffer
# itself adds about 20 ps at SS.
set hold_pins {}
foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
                -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin slack_max] > 100} {
    lappend hold_pins $pin
  }
}
utl::report "Hold endpoints below the margin after repair, with setup slack over 100 ps: [llength $hold_pins]"

# insert_buffer crashes without a name for the new cell.
set split_index 0
foreach pin $hold_pins {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_split_[incr split_index]
}

if {[llength $hold_pins]} {
  repair_timing_helper -hold
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}
