# ===========================================================================
# cts_pre.tcl
# Clock wire model and lane trunk before the tree
# ===========================================================================

# The platform estimates clock wires at 51 ohm/um, while the trunk up the
# spine runs on M5 at about 19. The tree builder sizes its buffers and
# balances the lanes' insertion delay with this model.
set_wire_rc -clock -layer M5

source $::env(TOP_FLOW_DIR)/lane_clock.tcl
