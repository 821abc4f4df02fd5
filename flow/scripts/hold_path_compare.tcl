# ===========================================================================
# hold_path_compare.tcl
# One hold path at FF, clock paths expanded
# ===========================================================================

set platform /opt/orfs/flow/platforms/asap7
set nldm     $platform/lib/NLDM

# ---------------------------------------------------------------------------
# Libraries and layout
# ---------------------------------------------------------------------------

foreach vt {RVT LVT} {
  foreach lib [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
                    OA_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib \
                    SIMPLE_${vt}_FF_nldm_211120.lib.gz] {
    read_liberty $nldm/asap7sc7p5t_$lib
  }
}
read_liberty $::env(HOLD_LANE_LIB)
read_db $::env(HOLD_ODB)

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------

# The SDC places the port delays at the mean clock arrival, which needs the
# wires, so they are read before it and read again after it (the timer
# keeps the reduced nets it built while the SDC ran).
proc load_parasitics {} {
  if {$::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
    return
  }
  source $::platform/setRC.tcl
  # Clock wires on M5, as the tree builder models them
  set_wire_rc -clock -layer M5
  estimate_parasitics -$::env(HOLD_ESTIMATE)
}

load_parasitics
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(HOLD_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
load_parasitics

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

set launch  [get_pins -quiet "$::env(HOLD_FROM)/CLK"]
set capture [get_pins -quiet "$::env(HOLD_TO)/D"]
if {[llength $launch] != 1 || [llength $capture] != 1} {
  error "hold_path_compare: $::env(HOLD_FROM)/CLK or $::env(HOLD_TO)/D not found"
}

set fields {slew cap input_pins fanout}
set out $::env(HOLD_OUT)

report_checks -path_delay min -format full_clock_expanded -fields $fields -digits 4 > $out/worst.rpt
report_checks -path_delay min -from $launch -to $capture -format full_clock_expanded -fields $fields \
  -digits 4 > $out/path.rpt
report_worst_slack -min -digits 4 > $out/worst_slack.rpt
