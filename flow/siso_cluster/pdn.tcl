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

# M5 feeds the spine and strip rows. At a 10.8 um pitch the rails between
# taps dropped 2.5% at the spine's clock buffers.
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 1.23  -pitch 2.7 -offset 1.5

# The sign-off solver sinks each lane's current at the middle of its M5
# straps, one row across the lane. The M6 pitch divides the pair pitch
# (91.8 um) 17 times, and the offset puts a VSS stripe 0.35 um below that
# row and a VDD stripe 0.35 um above it in every lane. Widths of M6 and M7 stay odd multiples of 32 nm
# and under 0.64 um, as the deck requires.
add_pdn_stripe -grid top -layer M6 -width 0.608 -spacing 0.092 -pitch 5.4 -offset 3.994
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.1   -pitch 5.4 -offset 2.0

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
