# ===========================================================================
# bumps.tcl
# Bump sources on the M9 straps for the sign-off
# ===========================================================================

# Bumps sit on the M9 straps at the bump pitch along five columns: the two
# SRAM columns at the die's west and east edges, the lane logic and the
# spine. VSS rows are offset by half a pitch from VDD rows.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set pitch   $::env(TOP_BUMP_PITCH)
set width   [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set height  [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set columns [list 8.0 [expr {$width / 4}] [expr {$width / 2}] [expr {3 * $width / 4}] [expr {$width - 8.0}]]

proc strap_centres {net_name layer_name} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  return [lsort -real -unique $centres]
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

set lines {"\[power\]"}
foreach net {VDD VSS} start [list [expr {$pitch / 4}] [expr {3 * $pitch / 4}]] {
  set straps  [strap_centres $net M9]
  set sources {}
  foreach column $columns {
    set nearest [nearest $straps $column]
    for {set y $start} {$y < $height} {set y [expr {$y + $pitch}]} {
      lappend sources [format {["M9", %.3f, %.3f]} $nearest $y]
    }
  }
  lappend lines "sources.$net = \[[join $sources {, }]\]"
}
file mkdir [file dirname $::env(TOP_BUMP_FILE)]
set bump_file [open $::env(TOP_BUMP_FILE) w]
puts $bump_file "# Written by flow/siso_cluster/bumps.tcl from the power grid"
puts $bump_file [join $lines "\n"]
close $bump_file
