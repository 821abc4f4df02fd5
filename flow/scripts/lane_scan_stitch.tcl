# ===========================================================================
# lane_scan_stitch.tcl
# Scan chains stitched by placed location
# ===========================================================================

# Runs after global placement. The flops are cut into one horizontal band
# per chain, south to north. Each chain runs west through the lower half
# of its band and back east through the upper half, so that it starts and
# ends near the pins on the east edge. SDFH has only QN, so every stage
# inverts, and the scan outputs, tied low in the RTL, are taken over by
# the last flop of each chain.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc center_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Port buffers stand at the pin, on the row below it, so that the scan
# ports are buffered like the others and no flop drives the port's load.
proc port_buffer {name bterm} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(LANE_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  set row    [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
  set pin_y  [[$bterm getBBox] yMin]
  set core   [$block getCoreArea]
  $buffer setLocation [expr {[$core xMax] - [$master getWidth]}] \
    [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row * $row}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ---------------------------------------------------------------------------
# Flops and ports
# ---------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    utl::error FLW 9011 "[$inst getName] ($master) is not a scan flop"
  }
  if {[string match SDFH* $master]} {
    lappend flops [list [center_y $inst] [center_x $inst] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]

set chain_count $::env(LANE_SCAN_CHAINS)
set column      [expr {round(4.0 * $dbu)}]
set per_chain   [expr {([llength $flops] + $chain_count - 1) / $chain_count}]

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band  [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half  [expr {[llength $band] / 2}]
  set order {}

  # Lower half westward, upper half eastward, serpentine in 4 um columns
  foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] \
          direction {-1 1} {
    set keyed {}
    foreach entry $part {
      lassign $entry y x inst
      set slot [expr {$direction * ($x / $column)}]
      set rise [expr {($slot % 2) ? -$y : $y}]
      lappend keyed [list $slot $rise $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }

  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 9012 "Scan ports of chain $chain are missing"
  }

  set buffer   [port_buffer "scan_in_buffer_$chain" $scan_in]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect [port_net $scan_in]
  [$buffer findITerm Y] connect $previous

  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
    puts $chain_file "$chain [$inst getName]"
  }

  # The scan output's driver in the RTL is a tie cell, reached through
  # any port buffer. The tie goes, and the last flop takes its place.
  set sink $scan_out
  set net  [$scan_out getNet]
  set tie  {}
  while {$tie eq ""} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 9013 "scan_out\[$chain\] has no driver"
    }
    set driver_master [[$driver getMaster] getName]
    if {[string match BUF* $driver_master]} {
      set sink [$driver findITerm A]
      set net  [$sink getNet]
    } elseif {[string match TIELO* $driver_master]} {
      set tie $driver
    } else {
      utl::error FLW 9014 "scan_out\[$chain\] is driven by $driver_master, not a tie cell"
    }
  }
  $sink disconnect
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }

  if {$sink eq $scan_out} {
    set buffer [port_buffer "scan_out_buffer_$chain" $scan_out]
    set output [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    $scan_out connect $output
  } else {
    $sink connect $previous
  }

  utl::report "Scan chain $chain: [llength $order] flops"
}

close $chain_file
