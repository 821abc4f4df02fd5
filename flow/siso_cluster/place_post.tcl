# ===========================================================================
# place_post.tcl
# Fences lifted and scan chains stitched after global placement
# ===========================================================================

source $::env(TOP_FLOW_DIR)/unfence_spine.tcl
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
