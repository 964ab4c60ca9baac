set block [ord::get_db_block]
set die [$block getDieArea]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# The groups stand outside the core rows, where place_macro refuses them, so
# macros are placed on the database. The location is the lower left corner
# of the turned outline.
proc place_fixed {inst orientation x y} {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# GROUPS
# The four copies surround the hub, each turned so that its notch faces the
# middle of the die. The west pair stands around the spine, SW SOUTH_STRIP
# above the south edge and NW NORTH_STRIP below the north edge, and the
# east pair is moved in by EAST_SHIFT.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(GROUP_MASTER)} {
    continue
  }
  if {![regexp {_(nw|ne|sw|se)$} [$inst getName] -> corner]} {
    error "macro_place: no compass corner in [$inst getName]"
  }
  dict set groups $corner $inst
}
if {[lsort [dict keys $groups]] ne {ne nw se sw}} {
  error "macro_place: expected four groups, found [dict keys $groups]"
}

set master [[dict get $groups nw] getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set east [expr {$width + $::env(NORTH_CHANNEL)}]
set lower $::env(SOUTH_STRIP)
set upper [expr {$lower + $height + $::env(WEST_SPINE)}]

set places [list \
  nw R0 0.0 $upper \
  ne MY $east [expr {$upper - $::env(EAST_SHIFT)}] \
  sw MX 0.0 $lower \
  se R180 $east [expr {$lower + $::env(EAST_SHIFT)}]]
foreach {corner orientation x y} $places {
  place_fixed [dict get $groups $corner] $orientation $x $y
}

# HEADER SRAMS
# Both banks are stacked across the middle of the hub, the upper one R0 and
# the lower one mirrored, so that their bottom-edge pins face a shared band.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(HEADER_SRAM)} {
    lappend srams $inst
  }
}
if {[llength $srams] != 2} {
  error "macro_place: expected two header SRAMs, found [llength $srams]"
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set middle_x [expr {[microns [$die xMax]] / 2}]
set middle_y [expr {round(($lower + $height + $::env(WEST_SPINE) / 2) / 0.42) * 0.42}]
set x [expr {round(($middle_x - $sram_width / 2) / 0.48) * 0.48}]
set band_half [expr {$::env(HEADER_BAND) / 2}]

place_fixed [lindex $srams 0] R0 $x [expr {$middle_y + $band_half}]
place_fixed [lindex $srams 1] MX $x [expr {$middle_y - $band_half - $sram_height}]

# PINS
source [file join [file dirname [info script]] pins.tcl]
