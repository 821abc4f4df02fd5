# ===========================================================================
# outline_stretch.tcl
# Database copy with a wider die
# ===========================================================================

# Reads STRETCH_ODB and writes STRETCH_COPY with the die STRETCH_UM wider.

read_db $::env(STRETCH_ODB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set extra [expr {round($::env(STRETCH_UM) * [$block getDbUnitsPerMicron])}]

$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $extra}] [$die yMax]]
write_db $::env(STRETCH_COPY)
puts "outline_stretch: die widened by $::env(STRETCH_UM) um in $::env(STRETCH_COPY)"
