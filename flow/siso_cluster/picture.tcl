# ===========================================================================
# picture.tcl
# DEF of the placed top for the layout picture
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
write_def $::env(PICTURE_DEF)
