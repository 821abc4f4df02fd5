# ===========================================================================
# lane_clock.tcl
# Balanced clock trunk to the lanes' clock pins
# ===========================================================================

# The tree builder gives the eight lanes one H-tree level whose two
# buffers each drive four lanes, one pair beside the buffer and one pair
# 100 um away, so lane clock pins differed by 90 ps at FF. Here each pair
# gets a leaf buffer in the spine at its row, and the leaves hang on a
# binary trunk up the spine whose branches are equal: a root at the
# middle of the four rows, two branch buffers one pair pitch below and
# above it, and the leaves half a pitch from those. The clock tree step
# then leaves these nets alone (clock_tree_synthesis -clk_nets).

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set ::lane_clock_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]

set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "siso_lane"} {
    regexp {(\d+)} [$inst getName] -> lane
    dict set lanes $lane $inst
  }
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 941 "expected lanes 0 to 7, found [lsort -integer [dict keys $lanes]]"
}

set west_edge [[[dict get $lanes 0] getBBox] xMax]
set east_edge [[[dict get $lanes 1] getBBox] xMin]
set spine_x   [expr {($west_edge + $east_edge) / 2}]

proc pair_row {lanes pair} {
  set box [[dict get $lanes [expr {2 * $pair}]] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc trunk_buffer {name x y} {
  set inst  [odb::dbInst_create [ord::get_db_block] $::lane_clock_master $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net never takes the name of a buffer, since both share one name space
# in the written netlist.
proc drive {inst net_name loads} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

# ---------------------------------------------------------------------------
# Leaves, branches and root
# ---------------------------------------------------------------------------

set root_net [[[dict get $lanes 0] findITerm clk] getNet]
set rows     [lmap pair {0 1 2 3} {pair_row $lanes $pair}]
set root_y   [expr {([lindex $rows 0] + [lindex $rows 3]) / 2}]

set leaves {}
foreach pair {0 1 2 3} {
  set leaf [trunk_buffer lane_clock_leaf_$pair $spine_x [lindex $rows $pair]]
  drive $leaf lane_clock_pair_$pair [list [[dict get $lanes [expr {2 * $pair}]] findITerm clk] \
                                          [[dict get $lanes [expr {2 * $pair + 1}]] findITerm clk]]
  lappend leaves $leaf
}

set branches {}
foreach side {0 1} {
  set y      [expr {([lindex $rows [expr {2 * $side}]] + [lindex $rows [expr {2 * $side + 1}]]) / 2}]
  set branch [trunk_buffer lane_clock_branch_$side $spine_x $y]
  drive $branch lane_clock_trunk_$side [list [[lindex $leaves [expr {2 * $side}]] findITerm A] \
                                              [[lindex $leaves [expr {2 * $side + 1}]] findITerm A]]
  lappend branches $branch
}

set root [trunk_buffer lane_clock_root $spine_x $root_y]
drive $root lane_clock_trunk_root [list [[lindex $branches 0] findITerm A] [[lindex $branches 1] findITerm A]]
[$root findITerm A] connect $root_net

# ---------------------------------------------------------------------------
# Station roots
# ---------------------------------------------------------------------------

# The spine's registers of each pair row hang on that pair's leaf through a
# root of their own, so that they follow the pair's lanes and not the die's
# other rows. A chain of delay buffers ahead of the root makes up for the
# lanes' own insertion delay. The south strip stays on clk.
set strip_top [[[dict get $lanes 0] getBBox] yMin]
set pitch     [expr {[lindex $rows 1] - [lindex $rows 0]}]
set delay     $::env(TOP_STATION_CLOCK_DELAY)

set ::station_clock_nets {}
foreach pair {0 1 2 3} {
  set low   [expr {max($strip_top, [lindex $rows $pair] - $pitch / 2)}]
  set high  [expr {[lindex $rows $pair] + $pitch / 2}]
  set sinks {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] ne $root_net} {
      continue
    }
    set box [$inst getBBox]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $low && $y < $high} {
      lappend sinks $clock
    }
  }
  set driver [[lindex $leaves $pair] findITerm Y]
  for {set stage 0} {$stage <= $delay} {incr stage} {
    set name [expr {$stage < $delay ? "station_clock_delay_${pair}_$stage" : "station_clock_root_$pair"}]
    set cell [trunk_buffer $name $spine_x [expr {[lindex $rows $pair] + ($stage + 1) * 1.08 * $dbu}]]
    [$cell findITerm A] connect [$driver getNet]
    set driver [$cell findITerm Y]
    if {$stage < $delay} {
      drive $cell ${name}_net {}
    }
  }
  lappend ::station_clock_nets [[drive [$driver getInst] station_clock_pair_$pair $sinks] getName]
  utl::report "Pair $pair: [llength $sinks] spine registers on their own root, $delay delay buffers ahead of it"
}
utl::report "Lane clock trunk: root at y [format %.1f [expr {$root_y / double($dbu)}]] um, leaves at the four pair rows"
