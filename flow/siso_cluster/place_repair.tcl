# ===========================================================================
# place_repair.tcl
# Setup repair on the placed top before legalization
# ===========================================================================

# Placement here is not timing driven, and the stock flow repairs setup only
# after the tree. A first pass with ideal clocks lets the tree start from a
# placement near its period.
repair_timing_helper -setup -skip_last_gasp
report_worst_slack -max
report_tns
