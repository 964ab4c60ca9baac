# TOPMETAL2 STRIPES
# pdngen repairs a channel that a strap of one net does not cross with a
# stripe of its own width and place, and reports nothing. Every TopMetal2
# stripe must be a strap of the core grid, so the floorplan stops on any
# other.
set block [ord::get_db_block]
set strap_width [ord::microns_to_dbu 2.2]
set straps 0
set others {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$box yMax] - [$box yMin] == $strap_width} {
        incr straps
      } else {
        lappend others [format "%s %.2f to %.2f" [$net getName] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}
if {$straps == 0 || [llength $others]} {
  utl::error FLW 959 "$straps TopMetal2 straps of the grid and [llength $others] other stripes ([lrange $others 0 4])"
}
utl::info FLW 959 "$straps TopMetal2 straps, all of the grid's width"
