# ===========================================================================
# unfence_spine.tcl
# Placement fences lifted after global placement
# ===========================================================================

# Repair and clock buffers join no fence, and legalization would push those
# that land in a fence out of it. The fences have done their work once the
# cells are placed, so they go before any buffer is added.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
utl::report "Fences lifted, [llength [$block getRegions]] regions left"
