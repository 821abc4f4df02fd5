# ===========================================================================
# fence_spine.tcl
# South-strip fence for global placement
# ===========================================================================

# Without a fence the placer pulls the scalers up the spine towards the
# pair stations and packs the spine where all bus tracks cross. All spine
# logic but the bus stations is fenced into the south strip, which leaves
# the spine to the stations and their repeaters. The fence holds for global
# placement only.

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# The flow buffers the ports only after this hook, which would leave the
# buffers outside every fence and so out of the strip. Buffers are removed
# and the ports buffered here instead, with DONT_BUFFER_PORTS set. The flow
# also sets its dont-use list only after this hook. Without it the port
# buffers came out as HB3xp67 delay cells.
set_dont_use $::env(DONT_USE_CELLS)
remove_buffers
buffer_ports

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Strip fence
# ---------------------------------------------------------------------------

# The strip spans the core below the lowest lane.
set strip_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "siso_lane"} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}

set region [odb::dbRegion_create $block spine_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $strip_top
set strip [odb::dbGroup_create $region spine_strip]

# The pair and lane stations of each lane stay outside the fence.
set fenced 0
set free   0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  if {[regexp {^siso_(clip_)?station\$} [[$inst getModule] getName]]} {
    incr free
    continue
  }
  $strip addInst $inst
  incr fenced
}
utl::report "Strip fence: $fenced cells, $free station cells outside"
