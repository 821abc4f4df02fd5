# ===========================================================================
# flat_timing.tcl
# Flat timing of the cluster and its lanes, one corner
# ===========================================================================

set corner      $::env(FLAT_CORNER)
set side        $::env(FLAT_SIDE)
set block       $::env(FLAT_BLOCK)
set results_dir $::env(FLAT_RESULTS)

proc result {args} {
  puts "RESULT [join $args \t]"
}

proc stop {message} {
  puts "CANNOT-RUN $message"
  exit 2
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set liberty_files $::env(FLAT_LIBERTY)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set block_netlist $::env(FLAT_BLOCK_NETLIST)
set block_spef    $::env(FLAT_BLOCK_SPEF)
set instance_spef $::env(FLAT_INSTANCE_SPEF)
set sdc_file      $::env(FLAT_SDC)

foreach file [concat $liberty_files $top_netlist $top_spef $block_netlist $block_spef $sdc_file] {
  if {![file readable $file]} {
    stop "missing file $file"
  }
}
dict for {name file} $instance_spef {
  if {![file readable $file]} {
    stop "missing file $file, the SPEF of $name"
  }
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

suppress_msg 1212
foreach file $liberty_files {
  read_liberty $file
}

read_verilog $block_netlist
read_verilog $top_netlist
if {![link_design $::env(FLAT_TOP)]} {
  stop "link of $::env(FLAT_TOP) failed"
}

set blocks [get_cells -quiet -filter "ref_name == $block" *]
if {![llength $blocks]} {
  stop "no instance of $block in the top netlist"
}
foreach instance $blocks {
  if {![get_property $instance is_hierarchical]} {
    stop "[get_full_name $instance] is not linked to the netlist of $block"
  }
}
result blocks [llength $blocks]

set block_names [lmap instance $blocks { get_full_name $instance }]

proc block_of {object} {
  global block_names
  set name [get_full_name $object]
  foreach block_name $block_names {
    if {[string first $block_name/ $name] == 0} {
      return $block_name
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

read_spef $top_spef
foreach instance $blocks {
  set name [get_full_name $instance]
  set spef $block_spef
  if {[dict exists $instance_spef $name]} {
    set spef [dict get $instance_spef $name]
  }
  read_spef -path $name $spef
  result spef $name $spef
}

# Every driver of a net with a load must carry the wires of that net: a
# driver listed as unannotated that has a load, and every driver listed as
# partially annotated, fails the annotation item. Drivers without a load
# are left out, among them the clock tree's dummy loads, whose outputs
# drive no net. The timing graph's wire edges from a driver reach its
# loads across the hierarchy, so a driver inside a lane whose net leaves
# by a partition pin counts as loaded.
#
# The report lists each unannotated driver on a line indented by one
# space, and each partially annotated driver the same way, followed by
# its unannotated loads indented by two.
proc driver_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {[llength $pin] != 1} {
    stop "annotation report names $name, which is not one pin of the design"
  }
  return $pin
}

proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $listing -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $listing -> partial]} {
  stop "no parasitic annotation report"
}
set section  ""
set listed   {unannotated 0 partial 0}
set loaded   0
set floating 0
set channel [open $results_dir/unannotated.rpt w]
foreach line [split $listing \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partial" && [dict get $listed partial]} {
    puts $channel "           load without parasitics [get_full_name [driver_pin $name]]"
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    set driver [driver_pin $name]
    dict incr listed $section
    if {$section eq "partial"} {
      puts $channel "partial    $name"
    } elseif {[load_count $driver]} {
      incr loaded
      puts $channel "loaded     $name"
    } else {
      incr floating
      puts $channel "no load    $name"
    }
  } else {
    stop "annotation report line not understood: '$line'"
  }
}
close $channel
if {[dict get $listed unannotated] != $unannotated || [dict get $listed partial] != $partial} {
  stop "annotation report lists [dict get $listed unannotated] and [dict get $listed partial] drivers,\
    its counts are $unannotated and $partial"
}
result unannotated $loaded $floating $partial

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The SDC counts its port delays from the register nearest the mean clock
# arrival. Read flat, at_mean_arrival takes that mean over every register of the
# cluster. The top's sign-off reads each lane as a macro, which at_mean_arrival
# leaves out, so there the mean covers the spine's registers alone. A write
# trace on the SDC's variable 'outside' catches the words that
# at_mean_arrival returns and, for the spine reference, swaps the register
# in them. The SDC's port delays are otherwise applied as written.
set reference_set   $::env(FLAT_REFERENCE)
set reference_calls 0

proc picoseconds {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Lane registers and macros are left out, as in the top's sign-off, and the
# rest ranked as at_mean_arrival ranks them.
proc spine_reference {clock pins} {
  set spine {}
  set times {}
  dict for {pin corners} $pins {
    if {[block_of $pin] ne ""} continue
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
    lappend spine $pin
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  if {![llength $spine]} {
    stop "no spine register is clocked by $clock, among [dict size $pins] registers"
  }
  set mean [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]

  set ranked {}
  foreach pin $spine {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    set off 0.0
    dict for {corner time} [dict get $rising $clock] {
      set off [expr {max($off, abs($time - [dict get $mean $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    stop "$clock reaches every one of [llength $spine] spine registers inverted"
  }
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  return [list [lindex [dict values $mean] 0] [llength $spine] $pin]
}

# One corner a session, so each mean holds one value.
proc take_reference {args} {
  global outside reference_set reference_calls
  incr reference_calls
  if {![dict exists $outside -reference_pin]} {
    stop "the SDC's port delays carry no reference pin: $outside"
  }
  lassign [::clock_arrival::measure [dict get $outside -clock]] clock pins means
  result reference cluster [picoseconds [lindex [dict values $means] 0]] [dict size $pins] \
    [get_full_name [dict get $outside -reference_pin]]

  lassign [spine_reference $clock $pins] mean count pin
  result reference spine [picoseconds $mean] $count [get_full_name $pin]
  if {$reference_set eq "spine"} {
    dict set outside -reference_pin $pin
  }
}

# The sign-off SDC measures the mean clock arrival only once the tree is
# built, and it is built in both levels' layouts.
set ::SIGNOFF_MODE      $::env(FLAT_MODE)
set ::clock_tree_built  1
trace add variable ::outside write take_reference
source $sdc_file
trace remove variable ::outside write take_reference
if {$reference_calls != 1} {
  stop "the SDC stored its port reference in 'outside' $reference_calls times, not once"
}
result reference used $reference_set
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Path groups
# ---------------------------------------------------------------------------

# The leaf pins inside the lane on a partition pin's net: its loads for an
# input, its driver for an output.
proc inner_pins {pin} {
  set block_name [block_of $pin]
  set port       [string range [get_full_name $pin] [string length $block_name/] end]
  set direction  [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
  set found {}
  foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $block_name/$port]] {
    if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $direction} {
      lappend found $leaf
    }
  }
  return $found
}

# Clock pins are left out. Their net is part of the tree, not a budget.
set block_inputs  {}
set block_outputs {}
foreach instance $blocks {
  foreach pin [get_pins -of_objects $instance] {
    set leaves [inner_pins $pin]
    if {[get_property $pin direction] eq "output"} {
      lappend block_outputs $pin
    } elseif {[llength $leaves] && ![sta::is_clock [lindex $leaves 0]]} {
      lappend block_inputs $pin
    }
  }
}

set block_cells {}
foreach cell [all_registers -cells] {
  if {[block_of $cell] ne ""} {
    lappend block_cells $cell
  }
}

proc report_group {group args} {
  global side results_dir
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    result path $group none
    return
  }
  set end [lindex $ends 0]
  set start_pin [get_property $end startpoint]
  set end_pin   [get_property $end endpoint]
  result path $group [format %.1f [get_property $end slack]] [get_full_name $start_pin] [get_full_name $end_pin]
  sta::redirect_file_begin $results_dir/$group.rpt
  sta::report_path_end $end
  sta::redirect_file_end
}

sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits  1

report_group from_ports -from [all_inputs -no_clocks]
report_group to_ports   -to [all_outputs]

# The all-register reference is timed for comparison, at the ports only
if {$reference_set eq "cluster"} {
  result done
  exit
}

# Partition pins are hierarchical here, so -through them selects exactly
# the paths that cross the boundary.
report_group all
report_group into_lanes  -through $block_inputs
report_group out_of_lanes -through $block_outputs
report_group inside_lanes -from $block_cells -to $block_cells

set spine_cells {}
foreach cell [all_registers -cells] {
  if {[block_of $cell] eq ""} {
    lappend spine_cells $cell
  }
}
report_group inside_spine -from $spine_cells -to $spine_cells

# Registers left without a clock
set unclocked {lane 0 spine 0}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e20} continue
  dict incr unclocked [expr {[block_of $pin] eq "" ? "spine" : "lane"}]
}
result unclocked [dict get $unclocked lane] [dict get $unclocked spine]

set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
set channel [open $results_dir/failing.tsv w]
foreach end $failing {
  puts $channel [join [list [format %.1f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]] \t]
}
close $channel
result failing_endpoints [llength $failing]

# ---------------------------------------------------------------------------
# Partition pins
# ---------------------------------------------------------------------------

# Times are counted from the mean clock arrival at each lane's registers,
# midway between early and late, as the partition's own budgets are.
# Macros are no sinks of the tree and are left out of the mean.
# Clock pins that the mode leaves without an arrival are not counted.
proc mean_arrival {pins} {
  set sum   0.0
  set count 0
  foreach pin $pins {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} continue
    if {abs($late) > 1e20 || abs($early) > 1e20} continue
    set sum [expr {$sum + ($late + $early) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no clock pin with an arrival among [llength $pins]"
  }
  return [expr {$sum / $count}]
}

set clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set block_name [block_of $pin]
  if {$block_name eq ""} continue
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
  dict lappend clock_pins $block_name $pin
}

# Arrival and required time at the lane's side of each boundary net: its
# loads inside the lane for an input, its driver inside for an output.
proc pin_times {pins} {
  global side
  set arrival  {}
  set required {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set time  [get_property $pin arrival_${side}_$edge]
      set slack [get_property $pin slack_${side}_$edge]
      if {![string is double -strict $time] || ![string is double -strict $slack]} continue
      if {abs($time) > 1e20 || abs($slack) > 1e20} continue
      lappend arrival $time
      lappend required [expr {$side eq "max" ? $time + $slack : $time - $slack}]
    }
  }
  if {![llength $arrival]} {
    return {}
  }
  set pick [expr {$side eq "max" ? "max" : "min"}]
  set need [expr {$side eq "max" ? "min" : "max"}]
  return [list [tcl::mathfunc::$pick {*}$arrival] [tcl::mathfunc::$need {*}$required]]
}

set channel [open $results_dir/boundary.tsv w]
puts $channel [join {lane pin direction clock_mean arrival required slack} \t]
foreach instance $blocks {
  set block_name [get_full_name $instance]
  set clock_mean [mean_arrival [dict get $clock_pins $block_name]]
  foreach pin [concat $block_inputs $block_outputs] {
    if {[block_of $pin] ne $block_name} continue
    set direction [get_property $pin direction]
    set port      [string range [get_full_name $pin] [string length $block_name/] end]
    set times     [pin_times [inner_pins $pin]]
    if {![llength $times]} continue
    lassign $times arrival required
    set slack [expr {$side eq "max" ? $required - $arrival : $arrival - $required}]
    puts $channel [join [list $block_name $port $direction [format %.1f $clock_mean] \
      [format %.1f [expr {$arrival - $clock_mean}]] [format %.1f [expr {$required - $clock_mean}]] [format %.1f $slack]] \t]
  }
}
close $channel
result boundary $results_dir/boundary.tsv
result done
