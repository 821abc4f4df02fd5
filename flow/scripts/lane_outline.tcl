# ===========================================================================
# lane_outline.tcl
# Lane outline from the synthesized area
# ===========================================================================

# The outline is sized for the netlist after the scan swap, so each plain
# flop counts at the area of its scan twin.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------

set scan_growth [expr {[master_area [$db findMaster SDFHx1_ASAP7_75t_R]] \
                       - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_R]]}]

set cell_area     0.0
set macro_area    0.0
set flop_count    0
set macro_heights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macro_heights [expr {double([$master getHeight]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flop_count
    }
  }
}
set cell_area [expr {$cell_area + $flop_count * $scan_growth}]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The macro column sets the least height: the macros, the gaps between
# neighbours and a halo at each end.
set row_height    0.27
set column_height [expr {[tcl::mathop::+ {*}$macro_heights] \
                         + $::env(LANE_MACRO_GAP) * ([llength $macro_heights] - 1) \
                         + 2 * $::env(LANE_MACRO_HALO)}]

# The core stands back from the die so that no rail reaches its edge and
# becomes a supply pin beside the signal pins.
set core_margin   [expr {2 * $row_height}]
set core_margin_x 0.432
set target_area   [expr {($cell_area + $macro_area) / ($::env(LANE_UTILIZATION) / 100.0)}]
set core_height   [expr {max(sqrt($target_area), $column_height)}]

# Height on the row and M4 grids, width on the site and M5 grids
set height [expr {ceil(($core_height + 2 * $core_margin) / 2.16) * 2.16}]
set width  [expr {max($target_area / ($height - 2 * $core_margin) + 2 * $core_margin_x, 0.9 * $height)}]
set width  [expr {ceil($width / 0.432) * 0.432}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin_x $core_margin \
  [expr {$width - $core_margin_x}] [expr {$height - $core_margin}]]

utl::report [format "Lane outline: cells %.1f um2 (%d flops), macros %.1f um2, column %.1f um" \
  $cell_area $flop_count $macro_area $column_height]
utl::report [format "Lane outline: %.3f x %.3f um, utilization %.1f%%" $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / (($width - 2 * $core_margin_x) * ($height - 2 * $core_margin))}]]
