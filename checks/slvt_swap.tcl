# ===========================================================================
# slvt_swap.tcl
# Database copy with a share of cells swapped to SLVT
# ===========================================================================

# Reads SWAP_ODB and writes SWAP_COPY with one RVT or LVT cell in
# SWAP_EVERY swapped for its SLVT twin. The SLVT library is read here, since
# a database of RVT and LVT cells holds no SLVT master.

read_db  $::env(SWAP_ODB)
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set db      [ord::get_db]
set every   $::env(SWAP_EVERY)
set count   0
set swapped 0

foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} slvt_name]} {
    continue
  }
  set slvt [$db findMaster $slvt_name]
  if {$slvt eq "NULL"} {
    continue
  }
  if {[incr count] % $every == 0 && [$inst swapMaster $slvt]} {
    incr swapped
  }
}

write_db $::env(SWAP_COPY)
puts "slvt_swap: $swapped of $count cells swapped to SLVT in $::env(SWAP_COPY)"
