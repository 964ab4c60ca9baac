# OUTER EDGE PORT BUFFERS
# Every outer-edge port of every group (ch_out, ch_shift, ch_first, scan_in,
# scan_out) has the buffer that buffer_ports gave it. Each such buffer is
# made PORT_BUFFER_CELL and fixed in the first row outside the group's row
# halo, centred on the group pin as far as the sites allow, in the row's
# orientation. Every group pin so sees the same cell within about a micron
# of wire (config.mk, STRIPS). The buffer and the net between it and the
# group pin are dont_touch, so no later repair changes that load in one
# context only; the wire between buffer and port is the top's to time.
source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set halo [ord::microns_to_dbu $::env(GROUP_ROW_HALO)]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
if {$buffer_master eq "NULL"} {
  error "port_buffers: no master $::env(PORT_BUFFER_CELL)"
}

# The buffer between a group pin's net and its port, or "" if the net
# reaches the port through anything else.
proc ::port_buffer_of {iterm} {
  set net [$iterm getNet]
  set others {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend others $other
    }
  }
  if {[llength $others] != 1 || [llength [$net getBTerms]] != 0} {
    return ""
  }
  set buffer [[lindex $others 0] getInst]
  if {![[$buffer getMaster] isBlock] && [llength [[$buffer getMaster] getMTerms]] >= 2} {
    foreach other [$buffer getITerms] {
      set far [$other getNet]
      if {$far ne "NULL" && $far ne $net && ![$far isSpecial] && [llength [$far getBTerms]] == 1
          && [llength [$far getITerms]] == 1} {
        return $buffer
      }
    }
  }
  return ""
}

set fixed 0
set kept {}
set offsets [dict create]
foreach iterm [::group_signal_iterms $block] {
  set name [[$iterm getMTerm] getName]
  if {![regexp {^(ch_out|ch_shift|ch_first|scan_in|scan_out)} $name]} {
    continue
  }
  set group [$iterm getInst]
  set buffer [::port_buffer_of $iterm]
  if {$buffer eq ""} {
    error "port_buffers: [$group getName]/$name does not reach its port through one buffer"
  }
  if {[$buffer getMaster] ne $buffer_master} {
    $buffer swapMaster $buffer_master
  }

  # The group's outer edge and the first row beyond its halo.
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set outline [$group getBBox]
  set north [expr {[$pin yMin] > $die_middle}]
  set width [$buffer_master getWidth]
  set best ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    set row_top [expr {$row_y + [[$row getSite] getHeight]}]
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    set x [expr {$row_x + int(round(double($pin_x - $width / 2 - $row_x) / $site_width)) * $site_width}]
    if {$x < $row_x || $x + $width > $row_end} {
      continue
    }
    if {$north} {
      if {$row_y < [$outline yMax] + $halo} {
        continue
      }
      set distance [expr {$row_y - [$outline yMax]}]
    } else {
      if {$row_top > [$outline yMin] - $halo} {
        continue
      }
      set distance [expr {[$outline yMin] - $row_top}]
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $x $row_y]
    }
  }
  if {$best eq ""} {
    error "port_buffers: no row outside the halo of [$group getName] at $name"
  }
  lassign $best distance row x y
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend kept $buffer [$iterm getNet]
  incr fixed

  # The depth of the buffer pin (A or X) on the group pin's net beyond the
  # group edge. It differs between contexts by the rows' phase (config.mk,
  # STRIPS) and their orientation, since e is an odd number of rows.
  set near ""
  foreach other [$buffer getITerms] {
    if {[$other getNet] eq [$iterm getNet]} {
      set near $other
    }
  }
  set box [$near getBBox]
  set buffer_y [expr {$north ? [$box yMin] - [$outline yMax] : [$outline yMin] - [$box yMax]}]
  dict lappend offsets [list [expr {$north ? "north" : "south"}] $distance [[$near getMTerm] getName] $buffer_y] \
    [$group getName]
}
# SUPPLY, THEN DONT_TOUCH
# global_connect skips dont_touch instances (ODB-0383), so the buffers get
# their supply pins first.
global_connect
foreach {buffer net} $kept {
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}

if {$fixed != 4 * (64 + 2 + 8)} {
  error "port_buffers: expected [expr {4 * (64 + 2 + 8)}] outer edge buffers, fixed $fixed"
}
set contexts {}
set depths [dict create]
dict for {key groups} $offsets {
  lassign $key pair distance pin_name depth
  dict lappend depths $pin_name $depth
  lappend contexts "$pair row [ord::dbu_to_microns $distance] um, pin $pin_name [ord::dbu_to_microns $depth] um from the group edge: [llength $groups] buffers of [lsort -unique $groups]"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {pin_name values} $depths {
  if {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] >= $row_height / 2} {
    error "port_buffers: pin $pin_name of the buffers lies more than half a row deeper in one context than in another: [join $contexts {; }]"
  }
}
utl::info FLW 964 "$fixed outer edge port buffers ($::env(PORT_BUFFER_CELL)) fixed at their group pins: [join $contexts {; }]"
