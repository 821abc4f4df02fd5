# ===========================================================================
# lane_views.tcl
# Abstract LEF and one-corner Liberty view of the lane
# ===========================================================================

# Runs in the lane's own flow environment with one corner loaded, since a
# session with several gives every view the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage      $::env(LANE_STAGE)
set view_dir   $::env(LANE_VIEW_DIR)
set view_name  $::env(LANE_VIEW_CORNER)

read_db $::env(RESULTS_DIR)/$stage.odb

# Constraints without driving cells
# write_timing_model counts an input's driving cell into every arc.
set sdc_file [open $::env(RESULTS_DIR)/$stage.sdc]
set sdc_text [string map [list "\\\n" " "] [read $sdc_file]]
close $sdc_file
set kept [lsearch -all -inline -not -regexp [split $sdc_text "\n"] {^\s*set_driving_cell\M}]
file mkdir $view_dir
set filtered [open $view_dir/siso_lane_$view_name.sdc w]
puts $filtered [join $kept "\n"]
close $filtered
read_sdc $view_dir/siso_lane_$view_name.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[regexp {^[4-6]_} $stage]} {
  set_propagated_clock [all_clocks]
}

# The top's tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name siso_lane_$view_name $view_dir/siso_lane_$view_name.lib
if {$view_name eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/siso_lane.lef
}
