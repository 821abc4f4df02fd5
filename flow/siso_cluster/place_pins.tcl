# ===========================================================================
# place_pins.tcl
# Signal pins on the south edge in the order of the pin lists
# ===========================================================================

source $::env(TOP_PIN_LIST)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pitch $::env(TOP_PIN_PITCH)

# Every port has one place in the lists
set listed [lsort $south_pins]
set ports  [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {$listed ne $ports} {
  utl::error FLW 911 "pin lists and ports differ: [llength $listed] listed, [llength $ports] ports"
}

# The control group is centred under the spine, the buses lie either side,
# every pin on an M5 track.
set centre  [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set control [expr {[llength $south_control_pins] * $pitch}]
set start   [expr {$centre - $control / 2.0 - [llength $south_input_pins] * $pitch}]
set start   [expr {round(($start - 0.012) / 0.048) * 0.048 + 0.012}]

set x $start
foreach pin $south_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
