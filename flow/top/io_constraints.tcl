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

# CLOCK PIN
# The clock's first wire is wide (0.39 um or more), and Metal3 then wants
# 0.24 um to a neighbour that runs beside it for 1 um or more. The pin
# placer put s_axi_araddr[0] and [1] on the tracks next to clk, 0.22 um
# away, and the detailed router kept these two spacing markers to its last
# iteration (top-route-13, closing-1). The clock pin is placed first, on
# the Metal3 track nearest the middle of the spine, and the tracks within
# 0.6 um of it are kept free of other pins.
set metal3 [[ord::get_db_tech] findLayer Metal3]
set track [ord::dbu_to_microns [$metal3 getPitch]]
set clock_y [format %.2f [expr {round(($spine_bottom + $spine_top) / 2.0 / $track) * $track}]]
place_pin -pin_name clk -layer Metal3 -location [list 0 $clock_y] -pin_size {0.72 0.2} \
  -force_to_die_boundary
set ::env(PLACE_PINS_ARGS) "[expr {[info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : {}}] \
  -exclude left:[format %.2f [expr {$clock_y - 0.6}]]-[format %.2f [expr {$clock_y + 0.6}]]"
utl::info FLW 922 "clk at $clock_y um on the west edge, no other pin within 0.6 um"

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
