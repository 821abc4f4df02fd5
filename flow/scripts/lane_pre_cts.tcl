# ===========================================================================
# lane_pre_cts.tcl
# Clock wire model and SRAM clock pins before the tree
# ===========================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree runs on
# M5 at about 19.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off here and hung on
# the register tree after it is built.
set ::lane_macro_clock_pins {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input" || ![llength [get_property $pin clocks]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    lappend ::lane_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::report "Took [llength $::lane_macro_clock_pins] SRAM clock pins off the clock nets"
