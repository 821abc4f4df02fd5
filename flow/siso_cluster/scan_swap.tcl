# ===========================================================================
# scan_swap.tcl
# Spine flops swapped for scan flops
# ===========================================================================

# Synthesis maps every spine flop to DFFHQN, whose scan twin SDFH has the
# extra pins SE and SI, so swapMaster refuses it. Each flop is rebuilt under
# its own name with the same drive. SE goes to scan_en, SI is stitched after
# global placement.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster "SDFH${drive}_$flavor"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "no scan flop SDFH${drive}_$flavor for [$inst getName]"
  }

  set name    [$inst getName]
  set module  [$inst getModule]
  set scan_ff [odb::dbInst_create $block $scan_master "${name}_scan" 0 $module]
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

# Any other flop would break a chain
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master]} {
    utl::error FLW 922 "[$inst getName] ($master) has no scan twin"
  }
}

utl::report "Swapped $swapped spine flops for scan flops"
