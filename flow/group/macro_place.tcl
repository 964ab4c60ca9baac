set block [ord::get_db_block]

# SRAMS BY MASTER
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(GROUP_SRAM)} {
    continue
  }
  if {![regexp {engine\D*(\d+)} [$inst getName] -> engine]} {
    error "macro_place: no engine index in [$inst getName]"
  }
  dict set srams $engine $inst
}
if {[lsort [dict keys $srams]] ne {0 1 2 3}} {
  error "macro_place: expected the SRAMs of engines 0 to 3, found [dict keys $srams]"
}

# WEST COLUMN
# Each pair faces a logic band with its pins, the lower SRAM mirrored so
# that its pins point up. Engines 0 and 1 take the lower half beside the
# write bus, engines 2 and 3 the upper half, flush with the core's edges.
# Engines 1 and 2 meet at the height of the notch with a 3.78 um gap
# between their blank edges.
set master [[dict get $srams 0] getMaster]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set core [$block getCoreArea]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [ord::dbu_to_microns [$core yMax]]
set middle $::env(NOTCH_HEIGHT)
set gap 3.78

set rows [list \
  0 MX $bottom \
  1 R0 [expr {$middle - $gap / 2 - $sram_height}] \
  2 MX [expr {$middle + $gap / 2}] \
  3 R0 [expr {$top - $sram_height}]]
foreach {engine orientation y} $rows {
  set inst [dict get $srams $engine]
  place_macro -macro_name [$inst getName] -location [list 0.0 $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
