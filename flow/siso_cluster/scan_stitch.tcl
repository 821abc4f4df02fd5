# ===========================================================================
# scan_stitch.tcl
# Top scan chains through the lanes and the spine
# ===========================================================================

# Runs after global placement. Chain k starts at scan_in[k], runs through
# chain k of lanes 0 to 7 in order, as the RTL joins them, and then through
# a quarter of the spine flops to scan_out[k]. The RTL ties scan_out low;
# only the chain's end changes here.
#
# From lane 7 each chain takes a quarter of the station flops by x and
# walks them down the spine from the top pair to pair 0, then a quarter of
# the strip flops by x in 4 um columns, so that it ends in the south strip
# beside the scan_out pins. SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc quarter {list index} {
  set size [expr {([llength $list] + 3) / 4}]
  return [lrange $list [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
}

# ---------------------------------------------------------------------------
# Lanes and flops
# ---------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "siso_lane"} {
    regexp {(\d+)} [$inst getName] -> lane
    dict set lanes $lane $inst
  }
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 931 "expected lanes 0 to 7, found [lsort -integer [dict keys $lanes]]"
}
set first_lane [dict get $lanes 0]
set last_lane  [dict get $lanes 7]
set strip_top  [[$first_lane getBBox] yMin]

set strip    {}
set stations {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  if {$y < $strip_top} {
    lappend strip [list $x $y $inst]
  } else {
    lappend stations [list $x $y $inst]
  }
}
set strip    [lsort -integer -index 0 $strip]
set stations [lsort -integer -index 0 $stations]

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

set column     [expr {round(4.0 * $dbu)}]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < 4} {incr chain} {
  set order {}

  # Station quarter down the spine
  foreach entry [lsort -integer -decreasing -index 1 [quarter $stations $chain]] {
    lappend order [lindex $entry 2]
  }

  # Strip quarter in serpentine columns, walked towards the scan_out pin
  # so that the chain ends on the flop nearest to it, low in the strip
  set pin_x [[[$block findBTerm "scan_out\[$chain\]"] getBBox] xMin]
  set slots [dict create]
  foreach entry [quarter $strip $chain] {
    lassign $entry x y inst
    dict lappend slots [expr {$x / $column}] [list $y $inst]
  }
  set walk [lsort -integer [dict keys $slots]]
  if {abs([lindex $walk 0] * $column - $pin_x) < abs([lindex $walk end] * $column - $pin_x)} {
    set walk [lreverse $walk]
  }
  set remaining [llength $walk]
  foreach slot $walk {
    incr remaining -1
    set direction [expr {($remaining % 2) ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 0 [dict get $slots $slot]] {
      lappend order [lindex $entry 1]
    }
  }

  # Head: lane 7's scan_out feeds the first spine flop
  set previous [net_of [$last_lane findITerm "scan_out\[$chain\]"] "lane_scan_out_$chain"]
  if {[llength [$previous getITerms]] != 1 || [llength [$previous getBTerms]] != 0} {
    utl::error FLW 932 "lane 7 scan_out\[$chain\] already drives a load"
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_qn"]
    puts $chain_file "$chain [$inst getName]"
  }

  # Tail: the last strip flop takes over scan_out[k] from the tie cell of
  # the RTL, reached through the port buffer
  set sink [$block findBTerm "scan_out\[$chain\]"]
  set net  [$sink getNet]
  set port $sink
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 933 "scan_out\[$chain\] has no driver"
    }
    set driver_master [[$driver getMaster] getName]
    if {[string match BUF* $driver_master]} {
      set sink [$driver findITerm A]
      set net  [$sink getNet]
    } elseif {[string match TIELO* $driver_master]} {
      break
    } else {
      utl::error FLW 934 "scan_out\[$chain\] is driven by $driver_master, not a tie cell"
    }
  }
  $sink disconnect
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  set tail $previous

  # buffer_ports leaves a tied output alone, so the port gets its buffer
  # here, at the pin.
  if {$sink eq $port} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    set pin    [$port getBBox]
    $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tail
    set tail [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm Y] connect $tail
  }
  $sink connect $tail

  utl::report "Scan chain $chain: lanes 0 to 7, then [llength $order] spine flops"
}
close $chain_file
