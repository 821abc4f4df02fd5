# ===========================================================================
# place_repair.tcl
# Setup repair on the placed top before legalization
# ===========================================================================

# Placement here is not timing driven, and the stock flow repairs setup only
# after the tree. A first pass with ideal clocks lets the tree start from a
# placement near its period.
# Long nets get buffers before timing repair. A net that runs more than a
# pair pitch up the spine (one AND2x4 drove a flop 178 um away) is left
# to the router otherwise, and came out of it over the slew limit.
repair_design -max_wire_length 120 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

repair_timing_helper -setup -skip_last_gasp
report_worst_slack -max
report_tns
