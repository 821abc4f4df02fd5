# ===========================================================================
# lane_pins.tcl
# Lane signal pins on the spine-facing east edge
# ===========================================================================

# Inputs fill the south half of the east edge and outputs the north half,
# each in port order, with the clock between them. The spine's pin lists
# must follow the same order.

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set die       [$block getDieArea]
set die_east  [expr {double([$die xMax]) / $dbu}]
set die_north [expr {double([$die yMax]) / $dbu}]

set inputs  {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs $name
  } else {
    lappend inputs $name
  }
}
set inputs  [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]

# ---------------------------------------------------------------------------
# Pitch
# ---------------------------------------------------------------------------

# Pins sit every few M4 tracks, spaced so that the larger group fills its
# half of the edge with a margin of one pitch.
set track  0.048
set group  [expr {max([llength $inputs], [llength $outputs]) + 1}]
set pitch  [expr {floor($die_north / 2 / $group / $track) * $track}]
set middle [expr {round($die_north / 2 / $track) * $track + 0.012}]

proc place_east_pin {name x y} {
  place_pin -pin_name $name -layer M4 -location [list $x $y] \
    -pin_size {0.240 0.024} -force_to_die_boundary
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

place_east_pin clk $die_east $middle

set y [expr {$middle - $pitch * [llength $inputs]}]
foreach name $inputs {
  place_east_pin $name $die_east $y
  set y [expr {$y + $pitch}]
}

set y [expr {$middle + $pitch}]
foreach name $outputs {
  place_east_pin $name $die_east $y
  set y [expr {$y + $pitch}]
}
