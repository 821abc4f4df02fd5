# ===========================================================================
# lane_place_repair.tcl
# Setup repair on the placed lane before legalization
# ===========================================================================

# The stock flow repairs setup only after the clock tree. A first pass here,
# with ideal clocks, lets the tree start from a placement near its period.
repair_timing_helper -setup -skip_last_gasp
report_worst_slack -max
report_tns
