# ===========================================================================
# report_hops.tcl
# Placed top timing and the longest spine bus hops
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_hops.rpt w]

proc registers_of {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Worst slack by corner
foreach corner $::env(CORNERS) {
  puts $report [format "%-6s setup %8.1f ps  hold %8.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# Bus hops by lane
# S2 is the second scaling stage in the south strip, S3 the inbound pair
# station; O2 is the outbound pair station, O3 the alignment stage.
puts $report [format "\n%-5s %24s %24s" lane "S2-S3 arrival, slack" "O2-O3 arrival, slack"]
for {set lane 0} {$lane < 8} {incr lane} {
  set row [format "%-5d" $lane]
  foreach from "*g_lane?$lane?.u_scaler/out_* *g_lane?$lane?.u_pair_out/out_*" \
          to   "*g_lane?$lane?.u_pair_in/out_* *g_lane?$lane?.u_align/out_*" {
    set path [lindex [find_timing_paths -from [registers_of $from] -to [registers_of $to] -corner slow -path_delay max] 0]
    if {$path eq ""} {
      append row [format " %24s" none]
      continue
    }
    append row [format " %10.1f ps %8.1f ps" [sta::time_sta_ui [$path data_arrival_time]] [sta::time_sta_ui [$path slack]]]
  }
  puts $report $row
}

# Station positions by lane
puts $report [format "\n%-5s %-16s %-16s %-16s %-16s" lane S3 S4 O1 O2]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
for {set lane 0} {$lane < 8} {incr lane} {
  set row [format "%-5d" $lane]
  foreach station {u_pair_in u_lane_in u_clip_station u_pair_out} {
    set xs {}
    set ys {}
    foreach cell [registers_of "*g_lane?$lane?.$station/*"] {
      set inst [sta::sta_to_db_inst $cell]
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    append row [format " %6.1f, %6.1f  " \
      [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
      [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
  }
  puts $report $row
}
close $report

# Worst hop paths in full
foreach from {*u_scaler/out_* *u_pair_out/out_*} to {*u_pair_in/out_* *u_align/out_*} {
  report_checks -from [registers_of $from] -to [registers_of $to] -corner slow \
    -path_delay max -fields {fanout capacitance slew} -digits 1 >> $::env(REPORTS_DIR)/3_hops.rpt
}
