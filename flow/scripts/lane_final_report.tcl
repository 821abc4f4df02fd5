# ===========================================================================
# lane_final_report.tcl
# Final slack of each corner from its own parasitics
# ===========================================================================

# The stock report reads the SPEF once, which left hold at the fast corner
# a few picoseconds off sign-off. Read here for each corner on its own.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(LANE_SCRIPTS)/lane_corner_slack.tcl
report_design_area
