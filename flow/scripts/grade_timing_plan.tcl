# ===========================================================================
# grade_timing_plan.tcl
# Endpoint slacks of one level at a grade's period
# ===========================================================================

set level   $::env(GRADE_LEVEL)
set corner  $::env(GRADE_CORNER)
set out_dir $::env(GRADE_OUT)
set mode    func
if {[info exists ::env(GRADE_MODE)]} {
  set mode $::env(GRADE_MODE)
}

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

set odb_file  $::env(GRADE_ODB)
set spef_file $::env(GRADE_SPEF)
set sdc_file  $::env(GRADE_SDC)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS fast FF} $corner]

# Kit libraries as the sign-off names them
set kit_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

set liberty_files {}
foreach flavour {RVT LVT} {
  dict for {group stamp} $kit_groups {
    lappend liberty_files $lib_dir/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_$stamp
  }
}
lappend liberty_files $lib_dir/fakeram7_64x28.lib $lib_dir/fakeregfile_64x64.lib
if {$level eq "siso_cluster"} {
  lappend liberty_files $::env(GRADE_LANE_LIB)
}

foreach file [concat $liberty_files $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    stop "missing file $file"
  }
}
file mkdir $out_dir

# Clock gate arcs
# The kit gives the ICG's CLK to GCLK fall arc the condition ENA + !ENA*SE.
# With SE held at 0 by case analysis that condition disables the default
# arc, and the gated registers lose their clock. The condition is removed
# in a copy, as the sign-off does for ASAP7 layouts with clock gates.
proc mended_copy {file out_dir} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    return $file
  }
  file mkdir $out_dir/liberty
  set copy $out_dir/liberty/[file tail $file]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  result mended [file tail $file] $count
  return $copy
}

set liberty_files [lmap file $liberty_files {
  expr {[string match *_SEQ_* $file] ? [mended_copy $file $out_dir] : $file}
}]

# ---------------------------------------------------------------------------
# Database and parasitics
# ---------------------------------------------------------------------------

suppress_message STA 1212
foreach file $liberty_files {
  read_liberty $file
}
read_db $odb_file
set_cmd_units -time ps -capacitance fF -resistance kohm

proc read_parasitics {spef_file} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
  sta::set_path_divider $divider
  read_spef $spef_file
  sta::set_path_divider /
}
read_parasitics $spef_file

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The SDC counts its port delays from the register nearest the mean clock
# arrival, which at_mean_arrival measures only once the tree is built.
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE      $mode
set ::clock_tree_built  1
source $sdc_file

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The mean arrival leaves each net with its reduced model from before the
# SDC's loads, so the parasitics are read again.
read_parasitics $spef_file

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "no parasitic annotation report"
}
result unannotated $unannotated
foreach clock [all_clocks] {
  result clock [get_full_name $clock] [format %.1f [get_property $clock period]]
}

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------

proc pin_owner {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [[[$pin instance] cell] name]
}

foreach {side word} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
  set channel [open $out_dir/$word.tsv w]
  puts $channel "slack_ps\tcheck\tendpoint\tend_cell\tstartpoint\tstart_cell"
  set failing 0
  set total   0.0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack >= 0} break
    set end_pin   [get_property $end endpoint]
    set start_pin [get_property $end startpoint]
    puts $channel [join [list [format %.1f $slack] [$end check_role] \
      [get_full_name $end_pin] [pin_owner $end_pin] [get_full_name $start_pin] [pin_owner $start_pin]] \t]
    incr failing
    set total [expr {$total + $slack}]
  }
  close $channel
  result $word endpoints [llength $ends] failing $failing \
    wns [format %.1f [worst_slack -$side]] tns [format %.1f $total]

  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/$word.rpt
}

if {![info exists ::env(GRADE_ACS_LOOP)] || !$::env(GRADE_ACS_LOOP)} {
  result done
  exit
}

# ---------------------------------------------------------------------------
# ACS loop
# ---------------------------------------------------------------------------

# The loop runs from a state-metric register of one recursion back into
# the same register set, through the start select, the comparison's
# difference and the select. The worst such path over the three
# recursions is taken, and within it the worst register into itself.
set acs_units {u_forward_acs u_warmup_acs u_backward_acs}

proc metric_registers {unit} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match "$unit.metrics\\\[*" [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc loop_end {registers} {
  set clock_pins {}
  set data_pins  {}
  foreach pin [get_pins -of_objects $registers] {
    switch [get_property $pin lib_pin_name] {
      CLK { lappend clock_pins $pin }
      D   { lappend data_pins $pin }
    }
  }
  set ends [find_timing_paths -path_delay max -from $clock_pins -to $data_pins \
    -group_path_count 1 -endpoint_path_count 1]
  return [lindex $ends 0]
}

# The path's points begin at the launch register's output.
proc path_cells {end} {
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
    lappend cells [$pin instance]
  }
  set capture [[get_property $end endpoint] instance]
  return [concat $cells [list $capture]]
}

# Clock arrivals, uncertainty, pessimism and setup time come from the
# path report, since a path end gives none of them as a property.
proc loop_figures {label end} {
  set start_pin [get_full_name [get_property $end startpoint]]
  set end_pin   [get_full_name [get_property $end endpoint]]
  set launch_clock_pin  [file dirname $start_pin]/CLK
  set capture_clock_pin [file dirname $end_pin]/CLK
  set cells [path_cells $end]
  set logic [lrange $cells 1 end-1]

  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 3
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set channel [open $::out_dir/acs_$label.rpt w]
  puts $channel $text
  close $channel

  set launch  ""
  set capture ""
  set values  {}
  foreach line [split $text \n] {
    set words [regexp -inline -all {\S+} $line]
    set edge  [lsearch -regexp $words {^[v^]$}]
    if {$edge > 0} {
      set pin [lindex $words $edge+1]
      if {$pin eq $launch_clock_pin && $launch eq ""} {
        set launch [lindex $words $edge-1]
      } elseif {$pin eq $capture_clock_pin && $launch ne ""} {
        set capture [lindex $words $edge-1]
      }
      continue
    }
    foreach key {{data arrival time} {data required time} {clock uncertainty}
                 {clock reconvergence pessimism} {library setup time}} {
      if {[string match "*$key" [string trim $line]] && ![dict exists $values $key]} {
        dict set values $key [lindex $words 0]
      }
    }
  }
  foreach key {{data arrival time} {data required time} {library setup time} {clock uncertainty}} {
    if {![dict exists $values $key]} {
      stop "no '$key' in the report of the $label loop path"
    }
  }
  if {$launch eq "" || $capture eq ""} {
    stop "no launch or capture clock arrival in the report of the $label loop path"
  }
  set pessimism [expr {[dict exists $values {clock reconvergence pessimism}] ? [dict get $values {clock reconvergence pessimism}] : 0.0}]
  set arrival  [dict get $values {data arrival time}]
  set required [dict get $values {data required time}]

  result acs $label start $start_pin end $end_pin
  result acs $label launch_clock [format %.1f $launch] capture_clock [format %.1f $capture] \
    data_path [format %.1f [expr {$arrival - $launch}]] \
    setup [format %.1f [expr {-[dict get $values {library setup time}]}]] \
    uncertainty [format %.1f [expr {-[dict get $values {clock uncertainty}]}]] \
    pessimism [format %.1f $pessimism] \
    available [format %.1f [expr {$required - $launch}]] \
    slack [format %.1f [get_property $end slack]] levels [llength $logic]
  result acs $label cells {*}[lmap cell $cells { format "%s:%s" [get_full_name $cell] [[$cell cell] name] }]
}

# The timer frees a path end at its next search, so only names and
# numbers are kept from one search to the next.
set acs_worst_slack ""
foreach unit $acs_units {
  set registers [metric_registers $unit]
  if {![llength $registers]} {
    stop "no state-metric register in $unit"
  }
  set slack [get_property [loop_end $registers] slack]
  result acs_unit $unit registers [llength $registers] slack [format %.1f $slack]
  if {$acs_worst_slack eq "" || $slack < $acs_worst_slack} {
    set acs_worst_slack $slack
    set acs_worst_unit  $unit
  }
}
set acs_registers [metric_registers $acs_worst_unit]

# Worst register into itself
set self_worst_slack ""
foreach register $acs_registers {
  set end [loop_end [list $register]]
  if {$end eq ""} continue
  set slack [get_property $end slack]
  if {$self_worst_slack eq "" || $slack < $self_worst_slack} {
    set self_worst_slack $slack
    set self_worst [get_full_name $register]
  }
}

set end [loop_end $acs_registers]
set loop_start   [get_full_name [get_property $end startpoint]]
set loop_end_pin [get_full_name [get_property $end endpoint]]
set swap_cells   [lmap cell [path_cells $end] { get_full_name $cell }]
set loop_pins    [lmap point [lrange [get_property $end points] 1 end-1] { get_full_name [get_property $point pin] }]
loop_figures as_laid_out $end
if {$self_worst_slack ne ""} {
  loop_figures self_as_laid_out [loop_end [get_cells $self_worst]]
}

# SLVT swap
# Every cell of the worst loop path, registers included, takes its SLVT
# twin in this session only. The database on disk is left as it is.
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
dict for {group stamp} $kit_groups {
  set file $lib_dir/asap7sc7p5t_${group}_SLVT_${kit_corner}_nldm_$stamp
  if {![file readable $file]} {
    stop "missing file $file"
  }
  read_liberty [expr {$group eq "SEQ" ? [mended_copy $file $out_dir] : $file}]
}

set db [ord::get_db]
set swapped 0
foreach name [lsort -unique $swap_cells] {
  set cell   [get_cells $name]
  set inst   [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} {
    stop "[get_full_name $cell] ($master) has no RVT or LVT name"
  }
  set slvt [$db findMaster $twin]
  if {$slvt eq "NULL" || ![$inst swapMaster $slvt]} {
    stop "[get_full_name $cell] could not take $twin"
  }
  incr swapped
}
result acs swapped $swapped

# The same pins as laid out, so that the figures compare one path. The
# worst loop after the swap is timed too, since the registers' other
# paths keep their cells.
set through {}
foreach pin $loop_pins {
  lappend through -through [get_pins $pin]
}
set end [lindex [find_timing_paths -path_delay max -from [get_pins $loop_start] -to [get_pins $loop_end_pin] \
  {*}$through -group_path_count 1 -endpoint_path_count 1] 0]
if {$end eq ""} {
  stop "the swapped loop path is not found again"
}
loop_figures slvt_same_path $end
loop_figures slvt_worst_loop [loop_end $acs_registers]

result done
