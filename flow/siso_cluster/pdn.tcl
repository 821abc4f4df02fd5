# ===========================================================================
# pdn.tcl
# Top power grid and lane connections
# ===========================================================================

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Top grid
# ---------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 5.28  -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default via arrays break the deck's cut spacing on V6 and V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------------

# The lane's supply pins are its M5 straps, reached from the top's M6.
define_pdn_grid -macro -cells siso_lane -name lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {M5 M6}
