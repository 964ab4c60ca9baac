read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set notch_left [expr {[$die xMax] - [ord::microns_to_dbu $::env(NOTCH_WIDTH)]}]
set notch_top [ord::microns_to_dbu $::env(NOTCH_HEIGHT)]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

# SRAM OF ENGINE 0 OFF THE WEST EDGE
set sram [lindex $srams 0]
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
$sram setLocation [expr {$x + [ord::microns_to_dbu 20.0]}] $y

# SRAM OF ENGINE 2 ROTATED
set sram [lindex $srams 2]
$sram setPlacementStatus PLACED
$sram setOrient R90

# ROW IN THE NOTCH AND ROW AGAINST AN SRAM
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block NOTCH_ROW $site [expr {$notch_left + 10000}] 37800 R0 HORIZONTAL 100 [$site getWidth]
set box [[lindex $srams 3] getBBox]
odb::dbRow_create $block HALO_ROW $site [expr {[$box xMax] + 480}] [$box yMin] R0 HORIZONTAL 10 [$site getWidth]

# NOTCH OPEN ON METAL3
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal3"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# WRITE DATA PIN ON THE NORTH EDGE
place_pin -pin_name {wr_data[0]} -layer Metal4 \
  -location [list [expr {[ord::dbu_to_microns $notch_left] + 100.08}] [expr {[ord::dbu_to_microns [$die yMax]] - 0.5}]] \
  -pin_size {0.2 1.0}

# PLAIN FLOP
set plain [[ord::get_db] findMaster sg13g2_dfrbpq_1]
odb::dbInst_create $block $plain plain_flop

write_db $::env(BAD_ODB)
