# STOCK MACRO PLACER
# Every macro is placed by floorplan.tcl already. The stock macro placer
# would still run and, taking the groups as boxes, find no room for the
# cells, so block masters are typed COVER until the step ends.
set ::hidden_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK"} {
      lappend ::hidden_masters $master
      $master setType COVER
    }
  }
}
