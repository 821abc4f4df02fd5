# ===========================================================================
# eco.tcl
# Slew and clock-pin slew repair on the routed top
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(ECO_SOURCE_DIR)
read_db  $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW_DIR)/layer_rc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

# Nets within a tenth of the slew limit are buffered too, since the router
# moves neighbouring wires and sign-off extracts afresh.
set slew_limit       [expr {[rsz::default_max_slew] * 1e12}]
set slew_threshold   [expr {0.9 * $slew_limit}]

# Sign-off holds clock pins to 60 ps at the typical corner. The session has
# the slow and fast corners only, and holds the slow one to it.
set clock_slew_limit 60.0

set near_distance    10.0
set data_buffer      BUFx4_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# extract_parasitics drops the router's patches from the wires in memory,
# so it runs only once the routed database has been written.
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  read_parasitics $::env(OBJECTS_DIR)/$name.spef
}

proc cell_input_pins {} {
  set pins {}
  foreach instance [get_cells *] {
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      lappend pins $pin
    }
  }
  return $pins
}

proc slow_pins {pins threshold} {
  set found {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $threshold} {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
}

proc sta_pin {iterm} {
  get_pins [string map {\\ {}} [$iterm getName]]
}

proc report_state {label} {
  puts "ECO $label: input pins over the slew limit [llength [slow_pins [cell_input_pins] $::slew_limit]]"
  set worst [lindex [slow_pins [register_clock_pins] 0] 0]
  puts "ECO $label: worst register clock-pin slew [lindex $worst 1] ps at [lindex $worst 0]"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -violators -digits 1
}

# ---------------------------------------------------------------------------
# Misses on the routed database
# ---------------------------------------------------------------------------

read_parasitics $source_dir/6_final.spef
report_state before

set slow_nets {}
foreach entry [slow_pins [cell_input_pins] $slew_threshold] {
  set net [[sta::sta_to_db_pin [get_pins [lindex $entry 0]]] getNet]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    puts "ECO: [lindex $entry 0] left alone, on [$net getSigType] net [$net getName]"
    continue
  }
  dict set slow_nets [$net getName] $net
}

set slow_clock_pins [slow_pins [register_clock_pins] $clock_slew_limit]

# ---------------------------------------------------------------------------
# Setup margin
# ---------------------------------------------------------------------------

# Sign-off extracts afresh and can time a path some picoseconds slower than
# the flow's parasitics (run G: +3.2 ps here, -5.8 ps there, on the reset
# to the far clip stations). Logic cells on paths within the margin take
# their LVT twin, whose layout differs only in the threshold layer, so no
# wire moves.
set setup_margin 20.0
set swapped [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    if {[catch {sta::sta_to_db_inst [[get_property $point pin] instance]} inst] || $inst eq "NULL"} continue
    set name [[$inst getMaster] getName]
    if {[dict exists $swapped [$inst getName]] || ![string match *_ASAP7_75t_R $name]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    set twin [[ord::get_db] findMaster [string range $name 0 end-1]L]
    if {$on_clock || $twin eq "NULL"} continue
    replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [lindex [get_lib_cells */[$twin getName]] 0]
    dict set swapped [$inst getName] $name
  }
}
puts "ECO: [dict size $swapped] cells on paths within $setup_margin ps of setup took their LVT twin"
report_worst_slack -max -digits 1

# ---------------------------------------------------------------------------
# Buffers
# ---------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Each slow net gets one buffer halfway to its far loads. Loads beside the
# driver stay on it.
set added {}
dict for {name net} $slow_nets {
  set driver [driver $net]
  set far    {}
  lassign [center [$driver getInst]] driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [center [$iterm getInst]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < $near_distance} continue
    lappend far [sta_pin $iterm]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {![llength $far]} {
    puts "ECO: $name has no far load, left alone"
    continue
  }
  set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0}]
  set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0}]
  set buffer [insert_buffer -buffer_cell $data_buffer -load_pins $far \
    -location [list $x $y] -buffer_name eco_slew -net_name eco_slew_net]
  puts "ECO: [get_full_name $buffer] on $name at [format {%.1f %.1f} $x $y] for [llength $far] of [expr {[llength [$net getITerms]] - 1}] loads"
  lappend added $buffer
}

# A register hung on a trunk net gets a buffer of the tree's own kind
# beside it.
foreach entry $slow_clock_pins {
  set pin      [get_pins [lindex $entry 0]]
  set net      [[sta::sta_to_db_pin $pin] getNet]
  set tree_buffer [[[driver $net] getInst] getMaster]
  set location [center [sta::sta_to_db_inst [$pin instance]]]
  set buffer [insert_buffer -buffer_cell [$tree_buffer getName] -load_pins $pin \
    -location $location -buffer_name eco_clock -net_name eco_clock_net]
  puts "ECO: [get_full_name $buffer] ([$tree_buffer getName]) on [$net getName] for [lindex $entry 0]"
  lappend added $buffer
}

# ---------------------------------------------------------------------------
# Legalization and routing
# ---------------------------------------------------------------------------

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "ECO: [llength $added] buffers"

# Only the nets that the buffers cut or created lose their wires and are
# routed again. The first attempt extracted parasitics in this session
# before routing. extract_parasitics takes every patch out of the wires in
# memory (all 30,982 on the routed lane), so detailed routing then saw
# 508,403 violations on nets it had not touched.
set touched [dict create]
foreach buffer $added {
  foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

# Detailed routing starts from the global routes of every net, with no
# wire kept. Run H routed only the touched nets, on top of the flow's
# wires: its second iteration stopped with DRT-1231 (a pin without an
# access point) on a lane-5 clip-station flop far from both buffers, and
# once that net's wires were removed too, on the next flop of the same
# station. Each such round took about 40 minutes, as long as a full
# detailed route of the top, so the ECO routes the whole top from its
# global routes, as the flow's own routing stage does, with the flow's
# arguments.
set end_iteration 64
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[llength $added]} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "ECO: the wires of $cleared nets removed; detailed routing of the whole top on its global routes"
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/6_0_eco_maze.log \
    -droute_end_iter $end_iteration -verbose 1
  if {![design_is_routed]} {
    error "ECO: nets left unrouted after detailed routing"
  }
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

extract 6_0_eco_after
report_state after
