set failures 0

proc verdict {rule ok detail} {
  global failures
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr failures
  }
}

proc microns {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

# DESIGN
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set halo [ord::microns_to_dbu $::env(GROUP_ROW_HALO)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
puts "check_floorplan_top: $::env(CHECK_DB), die [microns [$die xMax]] x [microns [$die yMax]] um"

set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(GROUP_MASTER) && [regexp {_(nw|ne|sw|se)$} [$inst getName] -> corner]} {
    dict set groups $corner $inst
  }
}
verdict groups [expr {[lsort [dict keys $groups]] eq {ne nw se sw}}] "[dict size $groups] copies of $::env(GROUP_MASTER)"
if {[dict size $groups] != 4} {
  puts "check_floorplan_top: $failures rules failed"
  exit 1
}
foreach corner {nw ne sw se} {
  set box($corner) [[dict get $groups $corner] getBBox]
}

# CHANNELS
set north_channel [expr {[$box(ne) xMin] - [$box(nw) xMax]}]
set south_channel [expr {[$box(se) xMin] - [$box(sw) xMax]}]
set spine [expr {[$box(nw) yMin] - [$box(sw) yMax]}]
set east_channel [expr {[$box(ne) yMin] - [$box(se) yMax]}]
set channel_limit [ord::microns_to_dbu $::env(CHANNEL_LIMIT)]
set spine_least [ord::microns_to_dbu $::env(WEST_SPINE)]
verdict channel/north [expr {$north_channel > 0 && $north_channel <= $channel_limit}] \
  "NW to NE [microns $north_channel] um, at most $::env(CHANNEL_LIMIT)"
verdict channel/south [expr {$south_channel > 0 && $south_channel <= $channel_limit}] \
  "SW to SE [microns $south_channel] um, at most $::env(CHANNEL_LIMIT)"
verdict channel/east [expr {$east_channel > 0 && $east_channel <= $channel_limit}] \
  "SE to NE [microns $east_channel] um, at most $::env(CHANNEL_LIMIT)"
verdict channel/spine [expr {$spine >= $spine_least}] \
  "SW to NW [microns $spine] um, at least $::env(WEST_SPINE)"

# STRIPS
# Every group's outer edge stands off its die edge by the row halo and at
# least one whole row.
foreach corner {nw ne} {
  set strip [expr {[$die yMax] - [$box($corner) yMax]}]
  verdict strip/$corner [expr {$strip >= $halo + $row_height}] \
    "[microns $strip] um to the north edge, at least [microns [expr {$halo + $row_height}]]"
}
foreach corner {sw se} {
  set strip [expr {[$box($corner) yMin] - [$die yMin]}]
  verdict strip/$corner [expr {$strip >= $halo + $row_height}] \
    "[microns $strip] um to the south edge, at least [microns [expr {$halo + $row_height}]]"
}

# OUTER EDGE PORTS AND THEIR BUFFERS
set ports 0
set side_misses {}
set buffer_misses {}
set geometry [dict create]
foreach corner {nw ne sw se} {
  set group [dict get $groups $corner]
  set north [expr {$corner in {nw ne}}]
  foreach iterm [$group getITerms] {
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![regexp {^(ch_out|ch_shift|ch_first|scan_in|scan_out)} $name]} {
      continue
    }
    incr ports
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]

    # The buffer on the pin's net and the port on the buffer's far net.
    set buffer ""
    set port ""
    set others {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend others $other
      }
    }
    if {[llength $others] == 1 && [llength [$net getBTerms]] == 0} {
      set buffer [[lindex $others 0] getInst]
      foreach other [$buffer getITerms] {
        set far [$other getNet]
        if {$far ne "NULL" && $far ne $net && ![$far isSpecial] && [llength [$far getBTerms]] == 1} {
          set port [lindex [$far getBTerms] 0]
        }
      }
    }
    if {$port eq ""} {
      lappend buffer_misses "[$group getName]/$name has no single buffer to a port"
      continue
    }

    # Port on the die edge across from the pin, on the pin's layer.
    set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set on_edge [expr {$north ? [$port_box yMax] == [$die yMax] : [$port_box yMin] == [$die yMin]}]
    set pin_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {!$on_edge || $port_x != $pin_x || [$port_box getTechLayer] ne $pin_layer} {
      lappend side_misses "[$port getName] at ([microns $port_x], [microns [$port_box yMin]]) for [$group getName]/$name at [microns $pin_x]"
    }

    # Buffer fixed and kept in the first row outside the halo, at the pin.
    set cell [$buffer getBBox]
    set gap [expr {$north ? [$cell yMin] - [$box($corner) yMax] : [$box($corner) yMin] - [$cell yMax]}]
    set cell_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set reach [expr {([$cell xMax] - [$cell xMin]) / 2}]
    set problems {}
    if {[[$buffer getMaster] getName] ne $::env(PORT_BUFFER_CELL)} {
      lappend problems "master [[$buffer getMaster] getName]"
    }
    if {[$buffer getPlacementStatus] ne "FIRM" || ![$buffer isDoNotTouch] || ![$net isDoNotTouch]} {
      lappend problems "not fixed and dont_touch"
    }
    foreach supply [$buffer getITerms] {
      if {[$supply getSigType] in {POWER GROUND} && [$supply getNet] eq "NULL"} {
        lappend problems "[[$supply getMTerm] getName] unconnected"
      }
    }
    if {$gap < $halo || $gap >= $halo + $row_height} {
      lappend problems "row [microns $gap] um from the group edge"
    }
    if {abs($cell_x - $pin_x) > $reach} {
      lappend problems "[microns [expr {abs($cell_x - $pin_x)}]] um beside the pin"
    }
    if {$problems ne ""} {
      lappend buffer_misses "[$buffer getName] at [$group getName]/$name: [join $problems {, }]"
      continue
    }
    dict lappend geometry [list [[$buffer getMaster] getName] [expr {$north ? "north" : "south"}] $gap] $corner
  }
}
set expected [expr {4 * (64 + 2 + 8)}]
verdict ports/count [expr {$ports == $expected}] "$ports outer edge group pins with a net, expected $expected"
verdict ports/side [expr {$side_misses eq ""}] \
  "[expr {$ports - [llength $side_misses]}] of $ports ports on the die edge across from their group pins[expr {$side_misses eq "" ? "" : ", first miss [lindex $side_misses 0]"}]"
verdict ports/buffers [expr {$buffer_misses eq ""}] \
  "[expr {$ports - [llength $buffer_misses]}] of $ports ports buffered at the pin[expr {$buffer_misses eq "" ? "" : ", first miss [lindex $buffer_misses 0]"}]"
# One buffer cell and one row gap for each pair; the pairs' gaps differ by
# less than a row.
set contexts {}
set gaps {}
set pairs_even 1
dict for {key corners} $geometry {
  lassign $key master pair gap
  lappend gaps $gap
  if {[llength [lsort -unique $corners]] != 2} {
    set pairs_even 0
  }
  lappend contexts "$master [microns $gap] um from the edge in [lsort -unique $corners]"
}
set spread [expr {$gaps eq "" ? $row_height : [tcl::mathfunc::max {*}$gaps] - [tcl::mathfunc::min {*}$gaps]}]
verdict ports/contexts [expr {[dict size $geometry] == 2 && $pairs_even && $spread < $row_height}] \
  "[join $contexts {; }]"

puts "check_floorplan_top: $failures rules failed"
exit [expr {$failures > 0}]
