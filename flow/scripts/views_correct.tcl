# ===========================================================================
# views_correct.tcl
# Derates, port clock range and loads of a written view
# ===========================================================================

# Sourced right after write_timing_model and a second reading of the
# parasitics, in the session that wrote view_lib, with the port delays of
# view_sdc left out. The writer drops the parasitics of the port nets:
# after it, llr_data[95] at SS lost its 4.2 fF and 15.6 ps of wire, and
# its table was 20 ps early. held_inputs names
# the inputs that switch only around shift, whose registers stay out of
# the clock range.
#
# write_timing_model sets the SDC's derates aside while it builds the
# model, so its check arcs lack the 5% early and late derates. They are
# timed here again with the derates and replaced. Its delay arcs keep
# their nominal values, because the level above derates every cell arc,
# the view's included. The writer's clock-to-output tables do not always
# meet the delay timed at the SDC's port load, so each table is moved to
# that delay. The timer reads a table at the external load plus the
# output pin's capacitance, which the writer sets to the wire inside the
# view, so the table is moved to meet the delay at that sum.
#
# The writer's clock tree paths are the earliest and latest of all clock
# sinks, macros and clock gates included, ranked with a macro's own tree
# but written without it, so the minimum can lie above the maximum. They
# are replaced by the derated early and late arrival range of the
# registers on port paths. With ideal clocks OpenSTA takes the minimum off
# the setup arcs and the maximum off the hold arcs, which then pair with
# the derated clock delays inside those arcs. Pin arrivals read in ps,
# path times in seconds.
#
# The writer times every arc with ideal transitions at the view's pins,
# and the level above does not: in run G its tree reached the lanes' clock
# pins at 36 ps (SS) and a top buffer drove a lane's scan input at 129 ps,
# which left the scalar arcs up to 37 ps optimistic. So the check arcs
# become tables over the clock pin's transition (related pin) and the
# data pin's (constrained pin), the clock-to-output tables gain the clock
# pin's transition as a first axis, and the clock tree paths become
# tables over it, each point timed again here with that transition set at
# the view's ports.

# What the abstraction leaves out: the view's input pin is one lumped
# capacitance where the layout has the wire behind the pin, and the
# tables are read between their points. Against flat timing of lane r11
# and run G this left the lane's arcs up to 3.6 ps optimistic at SS. So
# every check arc is made view_guard_ps more demanding and every
# clock-to-output arc that much later for setup and earlier for hold.
# The caller sets it for its level, and the views check measures what
# is left.
if {![info exists view_guard_ps] || ![string is double -strict $view_guard_ps] || $view_guard_ps < 0} {
  error "views_correct: view_guard_ps is not set to a delay in ps"
}

set view_clock [lindex [all_clocks] 0]
set ps         1e12

# ---------------------------------------------------------------------------
# Written view
# ---------------------------------------------------------------------------

set channel [open $view_lib]
set written [split [read $channel] \n]
close $channel
if {[lsearch -regexp $written {^\s*time_unit\s*:\s*"1ps"}] < 0
    || [lsearch -regexp $written {^\s*capacitive_load_unit\s*\(1,\s*fF\)}] < 0} {
  error "views_correct: $view_lib is not in ps and fF"
}

# The writer names a template for each set of axes it meets, so the
# clock-to-output tables of one view can lie on several templates. Those
# whose one variable is the output load are taken; any other fails.
set load_templates {}
set template ""
foreach line $written {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    dict set load_templates $template {}
  } elseif {$template ne "" && [regexp {^\s*(variable_\d)\s*:\s*(\w+)\s*;} $line -> variable quantity]} {
    dict lappend load_templates $template "$variable $quantity"
  } elseif {[regexp {\}} $line]} {
    set template ""
  }
}
dict for {template variables} $load_templates {
  if {$variables ne {{variable_1 total_output_net_capacitance}}} {
    dict unset load_templates $template
  }
}

set uncorrected_dir [file dirname $view_lib]/uncorrected
file mkdir $uncorrected_dir
file copy -force $view_lib $uncorrected_dir/[file tail $view_lib]

# ---------------------------------------------------------------------------
# Port paths
# ---------------------------------------------------------------------------

set clock_ports [lmap source [get_property $view_clock sources] { get_full_name $source }]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs [get_full_name $port]
  }
}
set outputs [lmap port [all_outputs] { get_full_name $port }]

# The SDC's port loads. The writer sets them aside and leaves the outputs
# unloaded after it, so they are set again here before any output is
# timed. A bus bit is written in braces, and its name holds brackets.
set output_load [dict create]
foreach line [split $view_sdc_text \n] {
  if {[regexp {^\s*set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+(?:\{([^\}]+)\}|([^\s\]]+))\]\s*$} $line -> load braced bare]} {
    dict set output_load [string trim "$braced$bare"] $load
  }
}
foreach port $outputs {
  if {![dict exists $output_load $port]} {
    error "views_correct: no set_load for output $port in $view_sdc"
  }
  set_load -pin_load [dict get $output_load $port] [get_ports $port]
}

set_input_delay  0 -clock $view_clock [get_ports $inputs]
set_output_delay 0 -clock $view_clock [get_ports $outputs]

# The writer's margin of one input and edge: the data delay from the port
# less the capture clock's delay plus the check, the worst of all ends,
# with the data and clock delays of that end. Each end's capture clock pin
# is kept for the clock range.
proc port_margin {port edge side count} {
  set worst ""
  set worst_data ""
  set worst_clock ""
  set clock_pins {}
  foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                      -group_path_count $count -endpoint_path_count 1] {
    if {![$path_end is_check]} continue
    set data  [$path_end data_arrival_time]
    set clock [$path_end target_clk_delay]
    set check [$path_end margin]
    set margin [expr {$side eq "max" ? $data - $clock + $check : $clock - $data + $check}]
    if {$worst eq "" || $margin > $worst} {
      set worst       $margin
      set worst_data  $data
      set worst_clock $clock
    }
    lappend clock_pins [[$path_end target_clk_path] pin]
  }
  return [list $worst $clock_pins $worst_data $worst_clock]
}

# Latest or earliest arrival at an output, from the launching register's
# clock edge. The inputs carry delays on the same clock, so a path from an
# input would be taken for a clocked one and is refused.
proc output_delay {port edge side} {
  set path_end [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side] 0]
  if {$path_end eq ""} {
    return [list "" ""]
  }
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port]} {
    error "views_correct: $port is reached from input [get_full_name $start]"
  }
  return [list [$path_end data_arrival_time] $start]
}

set derated       [dict create]
set derated_paths [dict create]
set sink_pins     {}
set output_starts {}
foreach port $inputs {
  set count [expr {$port in $held_inputs ? 20 : 100000}]
  foreach edge {rise fall} {
    foreach side {max min} {
      lassign [port_margin $port $edge $side $count] margin clock_pins data clock
      dict set derated $port $edge $side $margin
      dict set derated_paths $port $edge $side [list $data $clock]
      if {$port ni $held_inputs} {
        lappend sink_pins {*}$clock_pins
      }
    }
  }
}
foreach port $outputs {
  foreach edge {rise fall} {
    foreach side {max min} {
      lassign [output_delay $port $edge $side] delay start
      if {$start ne ""} {
        lappend output_starts $start
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Clock range
# ---------------------------------------------------------------------------

# Registers launching an output are found by their output pin. Sinks on
# macros are left out, since their arrival leaves out the macro's own tree,
# and so are the clock gates, whose enable checks sit ahead of the tree's
# last stages.
foreach start $output_starts {
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $pin is_register_clock]} {
      lappend sink_pins $pin
    }
  }
}

# The earliest and latest derated arrival at the registers among the
# sinks, from the clock edge, and the number of registers counted
proc clock_range_of {sink_pins} {
  global view_clock ps
  set sinks 0
  set range [dict create]
  set seen [dict create]
  foreach pin $sink_pins {
    if {[dict exists $seen [get_full_name $pin]]} continue
    dict set seen [get_full_name $pin] 1
    if {![get_property $pin is_register_clock]} continue
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    incr sinks
    foreach edge {rise fall} {
      set edge_time [expr {[$view_clock time $edge] * $ps}]
      set early [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
      set late  [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
      if {![dict exists $range min $edge] || $early < [dict get $range min $edge]} {
        dict set range min $edge $early
      }
      if {![dict exists $range max $edge] || $late > [dict get $range max $edge]} {
        dict set range max $edge $late
      }
    }
  }
  return [list $range $sinks]
}

lassign [clock_range_of $sink_pins] clock_range sinks
if {!$sinks} {
  error "views_correct: no register on a port path"
}

# ---------------------------------------------------------------------------
# Transitions at the view's pins
# ---------------------------------------------------------------------------

# The axes span what a level above gives: its clock trees reach a pin at
# 10 to 40 ps, and its data pins see up to about 150 ps at SS. The timer
# extrapolates beyond the last point. Values in ps.
set clock_axis {5 20 50}
set data_axis  {5 20 50 100 200}

# Slack and margin rank the ends alike, since every end has the same
# capture clock, so the worst margin lies among the first ends. The
# sweep takes 50 a point, and is first held to the full count at the
# writer's ideal transitions.
set sweep_count 50
foreach port $inputs {
  set count [expr {$port in $held_inputs ? 20 : $sweep_count}]
  foreach edge {rise fall} {
    foreach side {max min} {
      set again [lindex [port_margin $port $edge $side $count] 0]
      set full  [dict get $derated $port $edge $side]
      if {($again eq "") != ($full eq "") || ($full ne "" && abs($again - $full) * $ps > 0.05)} {
        error "views_correct: $port $edge $side margin is $full with all ends and $again with $count"
      }
    }
  }
}

set clock_port_objects [get_ports $clock_ports]
set input_objects      [get_ports $inputs]
set check_tables [dict create]
set clock_tables [dict create]
foreach clock_slew $clock_axis {
  set_input_transition $clock_slew $clock_port_objects
  lassign [clock_range_of $sink_pins] range counted
  if {$counted != $sinks} {
    error "views_correct: $counted port registers clocked at a clock transition of $clock_slew ps, $sinks at none"
  }
  foreach range_side {min max} {
    foreach edge {rise fall} {
      dict lappend clock_tables "$range_side $edge" [dict get $range $range_side $edge]
    }
  }
  set rows [dict create]
  foreach data_slew $data_axis {
    set_input_transition $data_slew $input_objects
    foreach port $inputs {
      set count [expr {$port in $held_inputs ? 20 : $sweep_count}]
      foreach edge {rise fall} {
        foreach side {max min} {
          set margin [lindex [port_margin $port $edge $side $count] 0]
          if {($margin eq "") != ([dict get $derated $port $edge $side] eq "")} {
            error "views_correct: $port $edge $side is timed at some transitions only"
          }
          if {$margin ne ""} {
            dict lappend rows "$port $edge $side" [expr {$margin * $ps + $view_guard_ps}]
          }
        }
      }
    }
  }
  dict for {key row} $rows {
    dict lappend check_tables $key $row
  }
}
set_input_transition 0 $input_objects
set_input_transition 0 $clock_port_objects

# ---------------------------------------------------------------------------
# Nominal timing
# ---------------------------------------------------------------------------

# Timed once more without derates, as the writer timed. The writer's
# values are kept beside the new ones in the record but are not the
# reference: it times without the wires of the port nets, which the
# caller reads again after it.
unset_timing_derate

set nominal [dict create]
foreach port $inputs {
  set count [expr {$port in $held_inputs ? 20 : 100000}]
  foreach edge {rise fall} {
    foreach side {max min} {
      dict set nominal $port $edge $side [lindex [port_margin $port $edge $side $count] 0]
    }
  }
}

set output_nominal [dict create]
foreach port $outputs {
  foreach edge {rise fall} {
    foreach side {max min} {
      dict set output_nominal $port $edge $side [lindex [output_delay $port $edge $side] 0]
    }
  }
}

# The same delays at each clock transition of the tables
set output_tables [dict create]
foreach clock_slew $clock_axis {
  set_input_transition $clock_slew $clock_port_objects
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach side {max min} {
        set delay [lindex [output_delay $port $edge $side] 0]
        if {($delay eq "") != ([dict get $output_nominal $port $edge $side] eq "")} {
          error "views_correct: $port $edge $side is reached at some clock transitions only"
        }
        dict lappend output_tables "$port $edge $side" [expr {$delay eq "" ? "" : $delay * $ps}]
      }
    }
  }
}
set_input_transition 0 $clock_port_objects


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

proc axis_values {line} {
  regexp {\("([^"]*)"\)} $line -> text
  return [lmap value [split $text ,] { string trim $value }]
}

# Linear between the two load points around the load, as the timer reads it
proc table_value {axis values load} {
  set last [expr {[llength $axis] - 1}]
  set index 0
  while {$index < $last - 1 && $load > [lindex $axis [expr {$index + 1}]]} {
    incr index
  }
  set x0 [lindex $axis $index]
  set x1 [lindex $axis [expr {$index + 1}]]
  set y0 [lindex $values $index]
  set y1 [lindex $values [expr {$index + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc axis_text {values} {
  return "(\"[join [lmap value $values { format %.5f $value }] {, }]\")"
}

proc table_text {rows} {
  return "(\"[join [lmap row $rows { join [lmap value $row { format %.5f $value }] , }] {", "}]\")"
}

# One timing group with its values replaced. A clock-to-output group is
# given once with the late delays and once with the early ones, so that
# the timer takes the later for setup and the earlier for hold. The early
# group carries an sdf_cond of its own, because OpenSTA keeps only one of
# the timing groups that match in pins, type and conditions. The check,
# clock-to-output and clock tree tables take the templates of the
# transition axes.
proc patch_group {lines side} {
  global load_templates pin pin_capacitance nominal derated derated_paths output_nominal output_load clock_range record ps
  global clock_axis data_axis check_tables clock_tables output_tables view_guard_ps
  set type  ""
  set table ""
  set axis  {}
  set patched {}
  foreach line $lines {
    if {[regexp {^(\s*)timing_type\s*:\s*(\w+);} $line -> indent type]} {
      if {$type eq "rising_edge" && $side eq "min"} {
        lappend patched $line
        set line "${indent}sdf_cond : \"early\";"
      }
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge tail]} {
      set table constraint
      if {$type in {setup_rising hold_rising}} {
        lappend patched "${indent}${edge}_constraint(views_check_template)$tail"
        lappend patched "${indent}  index_1[axis_text $clock_axis];"
        set line "${indent}  index_2[axis_text $data_axis];"
      }
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(} $line -> indent edge]} {
      set table constraint
      if {$type in {setup_rising hold_rising}} {
        error "views_correct: $pin $type $edge is not a scalar: $line"
      }
    } elseif {[regexp {^(\s*)cell_(rise|fall)\((\w+)\)(.*)$} $line -> indent edge template tail]} {
      set table delay
      if {$type eq "rising_edge"} {
        if {![dict exists $load_templates $template]} {
          error "views_correct: $pin clock-to-output table on $template, not on loads"
        }
        set line "${indent}cell_${edge}(views_delay_template)$tail"
      } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
        if {$template ne "scalar"} {
          error "views_correct: $pin $type is not a scalar: $line"
        }
        lappend patched "${indent}cell_${edge}(views_clock_template)$tail"
        set line "${indent}  index_1[axis_text $clock_axis];"
      }
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table transition
    } elseif {[regexp {^(\s*)index_1\(} $line -> indent]} {
      set axis [axis_values $line]
      if {$table eq "delay" && $type eq "rising_edge"} {
        lappend patched "${indent}index_1[axis_text $clock_axis];"
        set line "${indent}index_2[axis_text $axis];"
      }
    } elseif {[regexp {^(\s*values)(\("[^"]*"\))(;.*)$} $line -> head quoted tail]} {
      regexp {^\("([^"]*)"\)$} $quoted -> text
      if {$table eq "constraint" && $type in {setup_rising hold_rising}} {
        set check_side [expr {$type eq "setup_rising" ? "max" : "min"}]
        set old [string trim $text]
        if {![dict exists $nominal $pin]} {
          error "views_correct: $pin has a $type arc but is no input"
        }
        set again [dict get $nominal $pin $edge $check_side]
        if {$again eq ""} {
          error "views_correct: $pin $type $edge is $old ps in the view, and no path was timed again"
        }
        set new [expr {[dict get $derated $pin $edge $check_side] * $ps}]
        set rows [dict get $check_tables "$pin $edge $check_side"]
        set line "$head[table_text $rows]$tail"
        lassign [dict get $derated_paths $pin $edge $check_side] data clock
        set values [concat {*}$rows]
        lappend record [list $pin $type $edge [format %.3f $old] [format %.3f $new] \
                          [format %.3f [expr {$data * $ps}]] [format %.3f [expr {$clock * $ps}]] \
                          [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f [tcl::mathfunc::max {*}$values]]]
      } elseif {$table eq "delay" && $type eq "rising_edge"} {
        set values [axis_values $line]
        if {$pin_capacitance eq ""} {
          error "views_correct: output $pin has no capacitance ahead of its timing groups"
        }
        set load   [expr {[dict get $output_load $pin] + $pin_capacitance}]
        set delay  [dict get $output_nominal $pin $edge $side]
        if {$delay eq ""} {
          error "views_correct: $pin has a clock-to-output arc but no path was timed to it"
        }
        set old  [table_value $axis $values $load]
        set rows {}
        foreach swept [dict get $output_tables "$pin $edge $side"] {
          set shift [expr {$swept - $old + ($side eq "max" ? $view_guard_ps : -$view_guard_ps)}]
          lappend rows [lmap value $values { expr {$value + $shift} }]
        }
        set line "$head[table_text $rows]$tail"
        set swept [dict get $output_tables "$pin $edge $side"]
        lappend record [list $pin "rising_edge $side" $edge [format %.3f $old] [format %.3f [expr {$delay * $ps}]] {} {} \
                          [format %.3f [tcl::mathfunc::min {*}$swept]] [format %.3f [tcl::mathfunc::max {*}$swept]]]
      } elseif {$table eq "delay" && $type in {min_clock_tree_path max_clock_tree_path}} {
        set range_side [string range $type 0 2]
        set new  [dict get $clock_range $range_side $edge]
        set rows [list [dict get $clock_tables "$range_side $edge"]]
        set line "$head[table_text $rows]$tail"
        lappend record [list $pin $type $edge [format %.3f [string trim $text]] [format %.3f $new] {} {} \
                          [format %.3f [tcl::mathfunc::min {*}[lindex $rows 0]]] [format %.3f [tcl::mathfunc::max {*}[lindex $rows 0]]]]
      }
    }
    lappend patched $line
  }
  if {$type eq "rising_edge" && $side eq "max"} {
    return [concat $patched [patch_group $lines min]]
  }
  return $patched
}

# The loads of the writer's clock-to-output tables
set load_axis ""
foreach line $written {
  if {[regexp {^\s*index_1\(} $line] && $load_axis eq ""} {
    set load_axis [axis_values $line]
  }
  if {[regexp {^\s*lu_table_template\(views_} $line]} {
    error "views_correct: $view_lib already holds the transition templates"
  }
}

proc template_lines {} {
  global clock_axis data_axis load_axis
  return [list \
    "  lu_table_template(views_check_template) \{" \
    "    variable_1 : related_pin_transition;" \
    "    variable_2 : constrained_pin_transition;" \
    "    index_1[axis_text $clock_axis];" \
    "    index_2[axis_text $data_axis];" \
    "  \}" \
    "  lu_table_template(views_delay_template) \{" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1[axis_text $clock_axis];" \
    "    index_2[axis_text $load_axis];" \
    "  \}" \
    "  lu_table_template(views_clock_template) \{" \
    "    variable_1 : input_net_transition;" \
    "    index_1[axis_text $clock_axis];" \
    "  \}"]
}

set record    {}
set corrected {}
set templates_written 0
set pin_capacitance ""
set pin   ""
set group {}
set depth 0
foreach line $written {
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      lappend corrected {*}[patch_group $group max]
    }
    continue
  }
  if {!$templates_written && [regexp {^\s*(type|cell)\s*\(} $line]} {
    lappend corrected {*}[template_lines]
    set templates_written 1
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set pin_capacitance ""
  } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> pin_capacitance]} {
  } elseif {[regexp {^\s*comment\s*:} $line]} {
    set line "  comment : \"write_timing_model, corrected by views_correct.tcl\";"
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  lappend corrected $line
}

set checked [llength [lsearch -all -index 1 -regexp $record {_rising$}]]
set tables  [llength [lsearch -all -index 1 $record {rising_edge max}]]
set expected 0
dict for {port edges} $nominal {
  dict for {edge sides} $edges {
    dict for {side margin} $sides {
      if {$margin ne ""} {
        incr expected
      }
    }
  }
}
if {$checked != $expected} {
  error "views_correct: $checked check arcs replaced, $expected timed"
}
set written_pins   [llength [lsearch -all -regexp $written {^\s*pin\(}]]
set corrected_pins [llength [lsearch -all -regexp $corrected {^\s*pin\(}]]
if {$written_pins != $corrected_pins} {
  error "views_correct: $corrected_pins pins left of $written_pins"
}

set channel [open $view_lib w]
puts -nonewline $channel [join $corrected \n]
close $channel

set channel [open [file rootname $view_lib]_corrections.tsv w]
puts $channel [join {pin arc edge written corrected data clock table_min table_max} \t]
foreach row $record {
  puts $channel [join $row \t]
}
close $channel
utl::report "Corrected $checked check arcs, $tables output tables given early and late\
  and the clock tree paths from $sinks port registers, with a guard of $view_guard_ps ps"
