# ===========================================================================
# check_top_floorplan.tcl
# Placed cluster top against its floorplan targets
# ===========================================================================

# Reads TOP_ODB, TOP_PIN_LIST and TOP_SPINE_WIDTH from the environment and
# exits with status 1 if any check fails.

set failures 0

proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

foreach name {TOP_ODB TOP_PIN_LIST TOP_SPINE_WIDTH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
if {![file exists $::env(TOP_ODB)]} {
  puts "FAIL  no database $::env(TOP_ODB)"
  exit 1
}

read_db $::env(TOP_ODB)
source $::env(TOP_PIN_LIST)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set grid  0.06

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "siso_lane"} {
    regexp {(\d+)} [$inst getName] -> lane
    dict set lanes $lane $inst
  }
}
verdict [expr {[lsort -integer [dict keys $lanes]] eq {0 1 2 3 4 5 6 7}}] \
  "eight lanes numbered 0 to 7: [lsort -integer [dict keys $lanes]]"

set spine_target $::env(TOP_SPINE_WIDTH)
set centre       [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set previous_top [microns [$die yMin]]

for {set pair 0} {$pair < 4 && [dict size $lanes] == 8} {incr pair} {
  set west [dict get $lanes [expr {2 * $pair}]]
  set east [dict get $lanes [expr {2 * $pair + 1}]]
  set west_box [$west getBBox]
  set east_box [$east getBBox]

  verdict [expr {[$west getOrient] eq "R0" && [$east getOrient] eq "MY"}] \
    "pair $pair orientations [$west getOrient] west, [$east getOrient] east"
  verdict [expr {[$west getPlacementStatus] eq "FIRM" || [$west getPlacementStatus] eq "LOCKED"}] \
    "pair $pair west lane fixed ([$west getPlacementStatus])"
  verdict [expr {[$east getPlacementStatus] eq "FIRM" || [$east getPlacementStatus] eq "LOCKED"}] \
    "pair $pair east lane fixed ([$east getPlacementStatus])"
  verdict [expr {[$west_box yMin] == [$east_box yMin]}] \
    "pair $pair lanes side by side at y [microns [$west_box yMin]] and [microns [$east_box yMin]]"

  set spine [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
  verdict [expr {abs($spine - $spine_target) <= $grid}] \
    "pair $pair spine width [format %.3f $spine] um, target $spine_target"
  set spine_centre [microns [expr {([$east_box xMin] + [$west_box xMax]) / 2}]]
  verdict [expr {abs($spine_centre - $centre) <= $grid}] \
    "pair $pair spine centred at [format %.3f $spine_centre] um, die centre [format %.3f $centre]"

  set bottom [microns [expr {min([$west_box yMin], [$east_box yMin])}]]
  if {$pair > 0} {
    set channel [expr {$bottom - $previous_top}]
    verdict [expr {$channel > 0 && $channel <= 10.0}] \
      "channel below pair $pair [format %.3f $channel] um, at most 10"
  } else {
    verdict [expr {$bottom > [microns [$die yMin]]}] \
      "pair 0 above the south strip at [format %.3f $bottom] um"
  }
  set previous_top [microns [expr {max([$west_box yMax], [$east_box yMax])}]]
}

# ---------------------------------------------------------------------------
# South-edge pins
# ---------------------------------------------------------------------------

set positions {}
set layers    {}
set off_edge  {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box  [$bterm getBBox]
  if {[$box yMin] != [$die yMin]} {
    lappend off_edge $name
  }
  dict set positions $name [$box xMin]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  dict set layers $name $layer
}
verdict [expr {[llength $off_edge] == 0}] \
  "all [dict size $positions] pins on the south edge ([llength $off_edge] elsewhere: [lrange $off_edge 0 4])"

set listed [lsort $south_pins]
verdict [expr {$listed eq [lsort [dict keys $positions]]}] \
  "pin lists name every port once ([llength $south_pins] listed, [dict size $positions] ports)"

set out_of_order {}
set last -1
foreach pin $south_pins {
  if {![dict exists $positions $pin]} {
    continue
  }
  set x [dict get $positions $pin]
  if {$x <= $last} {
    lappend out_of_order $pin
  }
  set last $x
}
verdict [expr {[llength $out_of_order] == 0}] \
  "pins west to east in list order ([llength $out_of_order] out of order: [lrange $out_of_order 0 4])"

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set high_pins {}
dict for {pin layer} $layers {
  if {$layer ni $signal_layers} {
    lappend high_pins "$pin:$layer"
  }
}
verdict [expr {[llength $high_pins] == 0}] \
  "pins on M1 to M7 ([llength $high_pins] above: [lrange $high_pins 0 4])"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [[$shape getTechLayer] getName]
    if {[$shape isVia] == 0 && $layer ni $signal_layers} {
      incr high_wires
    }
  }
}
verdict [expr {$high_wires == 0}] "no signal wire above M7 ($high_wires found)"

foreach net_name {VDD VSS} {
  set supply_layers {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set supply_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  verdict [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
    "$net_name straps on M8 and M9 (layers [lsort [dict keys $supply_layers]])"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$failures} {
  puts "check_top_floorplan: $failures failed"
  exit 1
}
puts "check_top_floorplan: all passed"
exit 0
