read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# BOX 100 UM TALLER
# The notch stays on the SE corner, so the L grows by the full width.
set die [$block getDieArea]
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [ord::microns_to_dbu 100.0]}]
$block setDieArea $taller

write_db $::env(BAD_ODB)
