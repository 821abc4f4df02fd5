# ===========================================================================
# top_views.tcl
# Abstract and one-corner timing view of the cluster
# ===========================================================================

# Runs with one corner loaded, since a session with several gives every
# view the slow corner's clock-to-output. The lanes' Liberty views of the
# same corner come in through the flow's library list.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design   $::env(DESIGN_NAME)
set view_dir $::env(TOP_VIEW_DIR)
set corner   $::env(TOP_VIEW_CORNER)

read_db $::env(RESULTS_DIR)/6_final.odb

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Driving cells are left out, since write_timing_model counts an input's
# driving cell into every arc of the view. Port delays are left out too:
# the writer sets them aside, and the correction below sets its own, which
# OpenSTA cannot do over a delay with a reference pin.
set sdc_file [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc_text [string map [list "\\\n" " "] [read $sdc_file]]
close $sdc_file
set kept [lsearch -all -inline -not -regexp [split $sdc_text "\n"] {^\s*set_(driving_cell|input_delay|output_delay)\M}]

set view_sdc $view_dir/${design}_$corner.sdc
set filtered [open $view_sdc w]
set view_sdc_text [join $kept "\n"]
puts $filtered $view_sdc_text
close $filtered
read_sdc $view_sdc

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set view_lib $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view_lib

# The writer drops the parasitics of the port nets, so they are read again
# before the correction times the ports.
read_spef $::env(RESULTS_DIR)/6_final.spef

# Both change only around shift, whose period leaves their paths ten
# cycles, so their registers are left out of the clock range.
set held_inputs {scan_en test_mode}
# The abstraction's residual at the cluster's pins, measured by the views
# check (runs, Liberty views against flat port timing, section 3)
set view_guard_ps 4.0
source [file dirname [info script]]/views_correct.tcl

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
utl::report "Cluster $corner view from the routed ECO layout"
