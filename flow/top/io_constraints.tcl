# WEST EDGE
# The link, AXI4-Lite, clock, reset, test and the top's own scan ports enter
# through the spine between the west groups. place_pins orders them there
# after the first global placement.
set block [ord::get_db_block]
set group_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(GROUP_MASTER)} {
    set group_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    break
  }
}
set spine_bottom [expr {$::env(SOUTH_STRIP) + $group_height + 1.0}]
set spine_top [expr {$::env(SOUTH_STRIP) + $group_height + $::env(WEST_SPINE) - 1.0}]

set west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend west [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $west -region left:$spine_bottom-$spine_top
utl::info FLW 921 "[llength $west] ports held to the spine, $spine_bottom to $spine_top um"
