# ===========================================================================
# lane_pdn_g12.tcl
# Lane power grid of the 1.2 GHz grade
# ===========================================================================

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The M5 straps are the partition's supply pins. The top lands its via
# stacks on them from M6, so they run the full height. Their pitch is set
# by the SRAMs, whose current reaches the straps along thin M4 rails: at
# 4.32 um the symbol banks dropped 0.9% of the supply, against the
# partition's share of 0.8%. At an offset of 1.08 um the VSS strap
# overhung the east ends of the 64x28 macros' rails, and the vias there
# left 0.218 x 0.096 um islands of M4 that break rule M4.W.3, since the
# macros have no layout under them. At 0.936 um the strap ends inside.
define_pdn_grid -name lane -voltage_domains CORE -pins M5

add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.312 -spacing 0.288 -pitch 2.16 -offset 0.936

# Three more strap pairs halve the pitch over the west half of the macro
# column, because most of the symbol banks' drop built up on their M4 rails.
# They lie wholly within the rails of both macros and west of x = 7.5 um,
# clear of the M5 tracks that the signals use from 8.7 um on.
add_pdn_stripe -grid lane -layer M5 -width 0.312 -spacing 0.216 -pitch 2.16 -offset 2.04 \
  -number_of_straps 3

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------

# The macros' supply rails are M4 stripes across their full width. The core
# straps pass over them and drop vias onto every rail they cross.
define_pdn_grid -name sram -macro -cells {fakeram7_64x28 fakeregfile_64x64} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}
