# ===========================================================================
# cts_post.tcl
# Port budgets and repair after the tree
# ===========================================================================

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
