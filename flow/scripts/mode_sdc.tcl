# ===========================================================================
# mode_sdc.tcl
# Sign-off constraints of one mode, resolved for hand-off
# ===========================================================================

# The sign-off constraints count port delays from the layout's mean clock
# arrival, which the sign-off command's helper computes. Here they are read
# on the final layout with its parasitics, one corner loaded, and written
# out with every value resolved, so that the hand-off SDC reads without
# the sign-off command. Its port delays name their reference register.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(MODE_SDC_ODB)
read_spef $::env(MODE_SDC_SPEF)

# With the tree marked as built, the clock-arrival helper propagates the
# clocks and refers the port delays to the register nearest the mean.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE_SDC_MODE)
read_sdc $::env(MODE_SDC_SOURCE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(MODE_SDC_OUT)
utl::report "Wrote $::env(MODE_SDC_OUT): mode $::env(MODE_SDC_MODE), corner $::env(CORNER)"
