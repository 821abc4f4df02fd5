# ===========================================================================
# scan_stitch.tcl
# Top scan chains through the spine and the lanes
# ===========================================================================

# Runs after global placement. Chain k starts at scan_in[k], runs through a
# quarter of the spine flops and then through chain k of lanes 0 to 7 in
# order, and ends on scan_out[k]. The RTL joins the lanes' chains already,
# feeds lane 0 from scan_in and ties scan_out low; only the ends change here.
#
# Each chain takes a quarter of the strip flops by x and walks it in 4 um
# columns, then a quarter of the station flops by x, which it walks down
# the spine from the top pair to pair 0, so that it ends beside lane 0.
# SDFH has only QN, so every stage inverts.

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

  # Strip quarter in serpentine columns
  set keyed {}
  foreach entry [quarter $strip $chain] {
    lassign $entry x y inst
    set slot [expr {$x / $column}]
    lappend keyed [list $slot [expr {($slot % 2) ? -$y : $y}] $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }

  # Station quarter down the spine
  foreach entry [lsort -integer -decreasing -index 1 [quarter $stations $chain]] {
    lappend order [lindex $entry 2]
  }

  # Head: the buffered scan_in net leaves lane 0 for the first flop
  set lane_in  [$first_lane findITerm "scan_in\[$chain\]"]
  set previous [$lane_in getNet]
  if {$previous eq "NULL" || [llength [$previous getBTerms]] + [llength [$previous getITerms]] < 2} {
    utl::error FLW 932 "lane 0 scan_in\[$chain\] is not fed from scan_in\[$chain\]"
  }
  $lane_in disconnect
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_qn"]
    puts $chain_file "$chain [$inst getName]"
  }
  $lane_in connect $previous

  # Tail: lane 7 takes over scan_out[k] from the tie cell of the RTL,
  # reached through the port buffer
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
  set tail [net_of [$last_lane findITerm "scan_out\[$chain\]"] "lane_scan_out_$chain"]

  # buffer_ports leaves a tied output alone, so the port gets its buffer
  # here, at the pin, and no lane drives the port's load.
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

  puts $chain_file "$chain [$last_lane getName]"
  utl::report "Scan chain $chain: [llength $order] spine flops, then lanes 0 to 7"
}
close $chain_file
