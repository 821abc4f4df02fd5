# ===========================================================================
# lane_post_cts_g12.tcl
# Reset input split, then the lane's post-CTS steps
# ===========================================================================

# The rst_n port buffer drives rst_q's D pin and the input gating of
# in_valid_q and output_live. Hold repair judges a buffer by the setup
# slack of the driver, which the output gating holds near zero at 833 ps,
# so it could not delay the 70 ps that rst_q needs (run g1). A buffer of
# its own gives rst_q's D pin a driver with the slack of that path alone.
set reset_d_pin [get_pins {rst_q$_DFF_P_/D}]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $reset_d_pin -buffer_name rst_q_split

source $::env(LANE_SCRIPTS)/lane_post_cts.tcl
