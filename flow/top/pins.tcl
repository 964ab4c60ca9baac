source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]

# OUTER EDGE PORTS
# Every top port that meets a group pin on the group's outer edge (channels
# and the group's scan pins) is put on the die edge right across from that
# pin, on the same layer and with the same width. Every group stands off
# its die edge by a strip (config.mk), and each such port gets its buffer
# in the strip's first row outside the group's halo, at the group pin
# (port_buffers.tcl). A group pin less than the halo and a row from the
# die edge stops the floorplan.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set placed 0
foreach iterm [::group_signal_iterms $block] {
  set net [$iterm getNet]
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    continue
  }
  set name [[$iterm getMTerm] getName]
  if {![regexp {^(ch_out|ch_shift|ch_first|scan_in|scan_out)} $name]} {
    continue
  }

  set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set bounds [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$bounds xMin] + [$bounds xMax]) / 2}]]
  set pin_width [ord::dbu_to_microns [expr {[$bounds xMax] - [$bounds xMin]}]]
  set pin_depth [ord::dbu_to_microns [expr {[$bounds yMax] - [$bounds yMin]}]]
  if {[$bounds yMin] > $die_middle} {
    set gap [ord::dbu_to_microns [expr {[$die yMax] - [$bounds yMax]}]]
  } else {
    set gap [ord::dbu_to_microns [expr {[$bounds yMin] - [$die yMin]}]]
  }
  set strip_least [expr {$row_height + $::env(GROUP_ROW_HALO)}]
  if {$gap < $strip_least} {
    error "pins: group pin [$iterm getName] stands $gap um from the die edge, less than a row and the halo ($strip_least um)"
  }
  if {[$bounds yMin] > $die_middle} {
    set y [expr {[ord::dbu_to_microns [$die yMax]] - $pin_depth / 2}]
  } else {
    set y [expr {[ord::dbu_to_microns [$die yMin]] + $pin_depth / 2}]
  }
  set port [lindex $bterms 0]
  place_pin -pin_name [$port getName] -layer $layer -location [list $x $y] \
    -pin_size [list $pin_width $pin_depth]
  incr placed
}
utl::info FLW 920 "$placed outer edge ports placed across from their group pins"
if {$placed != 4 * (64 + 2 + 8)} {
  error "pins: expected [expr {4 * (64 + 2 + 8)}] outer edge ports, placed $placed"
}
