set block [ord::get_db_block]
set tech [ord::get_db_tech]

# NOTCH
# The SE quarter of the box faces the hub and belongs to the top. It gets a
# hard placement blockage and an obstruction on every layer that the group
# uses, so that neither cells, signal wires nor straps enter it.
set die [$block getDieArea]
set notch_left [expr {[$die xMax] - [ord::microns_to_dbu $::env(NOTCH_WIDTH)]}]
set notch_top [expr {[$die yMin] + [ord::microns_to_dbu $::env(NOTCH_HEIGHT)]}]
set notch [list $notch_left [$die yMin] [$die xMax] $notch_top]

odb::dbBlockage_create $block {*}$notch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch
}

# PINS AND SCAN CELLS
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_replace.tcl]
