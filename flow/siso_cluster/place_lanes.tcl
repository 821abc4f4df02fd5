# ===========================================================================
# place_lanes.tcl
# Lane partitions in mirrored pairs beside the spine
# ===========================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

set edge    $::env(TOP_EDGE)
set spine   $::env(TOP_SPINE_WIDTH)
set channel $::env(TOP_CHANNEL)
set strip   $::env(TOP_STRIP_HEIGHT)

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "siso_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 8} {
  utl::error FLW 901 "expected 8 instances of siso_lane, found [llength $lanes]"
}

# Lane 2k goes west in R0 and lane 2k+1 east in MY, in pair row k.
foreach inst $lanes {
  set name   [$inst getName]
  if {![regexp {(\d+)} $name -> lane]} {
    utl::error FLW 902 "no lane number in $name"
  }
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set pair   [expr {$lane / 2}]
  set y      [expr {$strip + $pair * ($height + $channel)}]
  if {$lane % 2 == 0} {
    set x           [expr {[$die xMin] / double($dbu) + $edge}]
    set orientation R0
  } else {
    set x           [expr {[$die xMin] / double($dbu) + $edge + $width + $spine}]
    set orientation MY
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

