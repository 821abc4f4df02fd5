# ===========================================================================
# lane_corner_slack.tcl
# Worst setup and hold slack of each corner
# ===========================================================================

foreach corner {slow fast} {
  utl::report [format "Corner %-4s  setup %8.2f ps  tns %9.2f ps  hold %8.2f ps  tns %9.2f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
