# ===========================================================================
# lane_macros.tcl
# Symbol and metric store macros in the west column
# ===========================================================================

# The six macros stand in one column flush with the west edge, away from
# the spine. Their pins lie on the master's west edge, so each is mirrored
# (MY) to face the logic. The metric banks carry three 64-bit buses each,
# so they take the middle of the column, nearest the backward and LLR
# units, and the symbol bank pairs take its two ends.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set symbol_banks {}
set metric_banks {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    fakeram7_64x28*    { lappend symbol_banks $inst }
    fakeregfile_64x64* { lappend metric_banks $inst }
  }
}

proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}
set symbol_banks [lsort -command by_name $symbol_banks]
set metric_banks [lsort -command by_name $metric_banks]

if {[llength $symbol_banks] != 4 || [llength $metric_banks] != 2} {
  utl::error FLW 9001 "Expected 4 symbol banks and 2 metric banks, found\
    [llength $symbol_banks] and [llength $metric_banks]"
}

set column [concat [lrange $symbol_banks 0 1] $metric_banks [lrange $symbol_banks 2 3]]

# ---------------------------------------------------------------------------
# Column
# ---------------------------------------------------------------------------

# Neighbours stand a row pair apart, and the column is centred on the
# core's height.
set gap [expr {round($::env(LANE_MACRO_GAP) * $dbu)}]

set height 0
foreach inst $column {
  incr height [[$inst getMaster] getHeight]
}
incr height [expr {$gap * ([llength $column] - 1)}]

# Each macro's origin sits on the M4 track pitch, so that its pins stay
# on track in the mirrored lanes too. The column stands on the die edge,
# just west of the core, so place_macro, which keeps to the core, is not
# used.
set pitch [expr {round(0.048 * $dbu)}]
set core  [$block getCoreArea]
set y     [expr {([$core yMin] + [$core yMax] - $height) / 2}]

set halo    [expr {round($::env(LANE_MACRO_HALO) * $dbu)}]
set channel [expr {round($::env(LANE_MACRO_CHANNEL) * $dbu)}]

foreach inst $column {
  set y [expr {$y - $y % $pitch}]
  $inst setOrient MY
  $inst setLocation [[$block getDieArea] xMin] $y
  $inst setPlacementStatus FIRM

  # Keep-out with a pin channel on the east side. odb keeps a halo's sides
  # in order, so the channel is given on both, and the west one lies beyond
  # the die edge.
  $inst setHalo $channel $halo $channel $halo 0

  set box [$inst getBBox]
  utl::report [format "Macro %s at (%.3f %.3f) (%.3f %.3f), MY" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]

  incr y [expr {[[$inst getMaster] getHeight] + $gap}]
}
