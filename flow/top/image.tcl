source [file join [file dirname [info script]] outline.tcl]
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

# BOXES FOR THE PICTURE
# One line per shape, in um: the die, the groups' L outlines, the SRAMs and
# every standard cell.
set stream [open $::env(IMAGE_BOXES) w]
proc write_box {stream kind box} {
  puts $stream "$kind [lmap value $box {ord::dbu_to_microns $value}]"
}

set die [$block getDieArea]
write_box $stream die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set partitions [::outline_masters]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {$master in $partitions ? "group" : "sram"}]
    foreach shape [::outline_shapes $inst] {
      write_box $stream $kind $shape
    }
  } else {
    set box [$inst getBBox]
    write_box $stream cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $stream
