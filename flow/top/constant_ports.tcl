# CONSTANT OUTPUT PORTS
# An output port that the RTL ties (s_axi_bresp[0] and s_axi_rresp[0],
# whose OKAY and SLVERR codes share a low bit of 0) is driven by a tie cell
# and the buffer that synthesis gives it. No timed path holds these cells,
# so the global placer leaves them where the density puts them. On
# closing-2 it put the pair for s_axi_bresp[0] over the SW group, the
# detailed placer moved it below the group's lower arm, and the net then
# crossed the arm, where no track is free (GRT-0116, overflow 113). Each
# such cell is put at its port's pin here, so that the detailed placer
# legalizes it in the spine beside the pin.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc ::constant_tie {inst} {
  string match sg13g2_tie* [[$inst getMaster] getName]
}

# The cells that drive a port net from constants only: a tie cell, or a
# cell whose every input net is driven by tie cells alone, with those ties.
proc ::constant_cells {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    return {}
  }
  set driver [lindex $drivers 0]
  if {[::constant_tie $driver]} {
    return [list $driver]
  }
  if {[[$driver getMaster] isBlock]} {
    return {}
  }
  set cells [list $driver]
  set inputs 0
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set input [$iterm getNet]
    if {$input eq "NULL"} {
      continue
    }
    incr inputs
    foreach other [$input getITerms] {
      if {[$other isOutputSignal]} {
        if {![::constant_tie [$other getInst]]} {
          return {}
        }
        lappend cells [$other getInst]
      }
    }
    if {[llength [$input getBTerms]]} {
      return {}
    }
  }
  if {$inputs == 0} {
    return {}
  }
  return [lsort -unique $cells]
}

set moved 0
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set cells [::constant_cells [$bterm getNet]]
  if {![llength $cells]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    $cell setLocation [expr {min($x, [$core xMax] - $width)}] [expr {min($y, [$core yMax] - $height)}]
    $cell setPlacementStatus PLACED
    incr moved
  }
  lappend ports [$bterm getName]
}
utl::info FLW 966 "$moved tie and buffer cells of [llength $ports] constant output ports put at their pins: [join $ports {, }]"
