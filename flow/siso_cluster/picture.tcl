# ===========================================================================
# picture.tcl
# DEF of one stage of the top for the layout picture
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PICTURE_STAGE).odb $::env(PICTURE_STAGE).sdc
write_def $::env(PICTURE_DEF)
