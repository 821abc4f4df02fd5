# ===========================================================================
# bumps.tcl
# Bump pads as sign-off power sources on M9
# ===========================================================================

# Bumps stand in five columns at the bump pitch: the two SRAM columns at
# the die's west and east edges, the lane logic and the spine. VSS rows sit
# half a pitch above VDD rows. Each pad lands on every M9 strap of its net
# that it covers, so the sign-off gets one source point for each strap
# width along the strap under the pad.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pitch $::env(TOP_BUMP_PITCH)
set pad   $::env(TOP_BUMP_PAD)

set width   [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set height  [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set columns [list 8.0 [expr {$width / 4}] [expr {$width / 2}] [expr {3 * $width / 4}] [expr {$width - 8.0}]]

# M9 straps are the block pins of each supply
proc m9_straps {net_name} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set boxes  {}
  set net    [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes $box
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend boxes $box
        }
      }
    }
  }
  set straps {}
  foreach box $boxes {
    lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                         [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  return [lsort -unique $straps]
}

set half  [expr {$pad / 2.0}]
set lines {"\[power\]"}
foreach net {VDD VSS} start [list [expr {$pitch / 4}] [expr {3 * $pitch / 4}]] {
  set straps [m9_straps $net]
  if {[llength $straps] == 0} {
    utl::error FLW 911 "no M9 straps on $net"
  }
  set sources {}
  foreach column $columns {
    for {set y $start} {$y < $height} {set y [expr {$y + $pitch}]} {
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {$x1 < $column - $half || $x0 > $column + $half} {
          continue
        }
        set strap_width [expr {$x1 - $x0}]
        set x           [expr {($x0 + $x1) / 2}]
        for {set point [expr {$y - $half + $strap_width / 2}]} {$point <= $y + $half - $strap_width / 2 + 1e-6} \
            {set point [expr {$point + $strap_width}]} {
          if {$point - $strap_width / 2 >= $y0 && $point + $strap_width / 2 <= $y1} {
            lappend sources [format {["M9", %.3f, %.3f]} $x $point]
          }
        }
      }
    }
  }
  if {[llength $sources] == 0} {
    utl::error FLW 912 "no bump lands on an M9 strap of $net"
  }
  utl::report "Bumps: [llength $sources] source points on $net"
  lappend lines "sources.$net = \[[join $sources {, }]\]"
}

file mkdir [file dirname $::env(TOP_BUMP_FILE)]
set bump_file [open $::env(TOP_BUMP_FILE) w]
puts $bump_file "# Written by flow/siso_cluster/bumps.tcl from the power grid"
puts $bump_file [join $lines "\n"]
close $bump_file
