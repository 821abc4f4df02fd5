# ===========================================================================
# lane_views.tcl
# Abstract and one-corner timing view of the lane
# ===========================================================================

# Runs with one corner loaded, since a session with several gives every
# view the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage    $::env(LANE_VIEW_STAGE)
set view_dir $::env(LANE_VIEW_DIR)
set corner   $::env(LANE_VIEW_CORNER)

read_db $::env(RESULTS_DIR)/$stage.odb

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Driving cells are left out, since write_timing_model counts an input's
# driving cell into every arc of the view. Port delays are left out too:
# the writer sets them aside, and the correction below sets its own, which
# OpenSTA cannot do over a delay with a reference pin.
set sdc_file [open $::env(RESULTS_DIR)/$stage.sdc]
set sdc_text [string map [list "\\\n" " "] [read $sdc_file]]
close $sdc_file
set kept [lsearch -all -inline -not -regexp [split $sdc_text "\n"] {^\s*set_(driving_cell|input_delay|output_delay)\M}]

set view_sdc $view_dir/siso_lane_$corner.sdc
set filtered [open $view_sdc w]
set view_sdc_text [join $kept "\n"]
puts $filtered $view_sdc_text
close $filtered
read_sdc $view_sdc

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The top's tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set view_lib $view_dir/siso_lane_$corner.lib
write_timing_model -library_name siso_lane_$corner $view_lib

# The writer drops the parasitics of the port nets, so they are read again
# before the correction times the ports.
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# Both change only around shift, whose period leaves their paths ten
# cycles, so their registers are left out of the clock range.
set held_inputs {scan_en test_mode}
# The abstraction's residual at the lane's pins, measured by the views
# check (runs, Liberty views against flat port timing, section 3)
set view_guard_ps 4.0
source [file dirname [info script]]/views_correct.tcl

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/siso_lane.lef
}
utl::report "Lane $corner view from $stage"
