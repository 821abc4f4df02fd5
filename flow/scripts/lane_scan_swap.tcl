# ===========================================================================
# lane_scan_swap.tcl
# Plain flops swapped for scan flops
# ===========================================================================

# odb's swapMaster refuses a master with other pins, so each DFFHQN is
# rebuilt as the SDFH of the same drive. The scan enable is tied to scan_en
# here, and the scan inputs are stitched after global placement.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive flavor]} continue

  set scan_master [$db findMaster "SDFH${drive}_$flavor"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 9021 "No scan twin SDFH${drive}_$flavor for [$inst getName]"
  }

  set name     [$inst getName]
  set scan_ff  [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_ff findITerm $pin] connect $net
    }
  }
  [$scan_ff findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan_ff rename $name
  incr swapped
}

utl::report "Swapped $swapped flops for scan flops"
