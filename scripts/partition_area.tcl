# SYNTHESIZED NETLIST
# Instance names of 1_2_yosys.v with their masters. Yosys escapes the
# hierarchical names and the database escapes their brackets, so both sides
# are compared without backslashes.
proc plain_name {name} {
  string map {\\ {}} $name
}

proc synthesized_cells {netlist} {
  set cells [dict create]
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*((?:sg13g2|RM_IHPSG13)_\S+)\s+(\S+)\s*\($} $line -> master name]} {
      dict set cells [plain_name $name] $master
    }
  }
  close $channel
  return $cells
}

# A database beside the one that the session has loaded.
proc open_block {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  return [[$database getChip] getBlock]
}

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight]}
}

proc square_microns {block area} {
  expr {$area / double([$block getDbUnitsPerMicron]) ** 2}
}

# L OUTLINE
# The die less the notch, which is the largest hard placement blockage on a
# corner of the die. Empty when no blockage sits on a corner.
proc outline_area {block} {
  set die [$block getDieArea]
  set notch_area 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set on_corner [expr {([$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]) &&
                         ([$box yMin] == [$die yMin] || [$box yMax] == [$die yMax])}]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {$on_corner && ![$blockage isSoft] && $area > $notch_area} {
      set notch_area $area
    }
  }
  if {$notch_area == 0.0} {
    return ""
  }
  square_microns $block [expr {double([$die dx]) * [$die dy] - $notch_area}]
}

# UTILIZATION AT GLOBAL PLACEMENT
# The synthesized cells are those that carry a name of the netlist, at the
# master that the database gives them after scan replacement. The floorplan
# removes the netlist's buffers and replaces its ties, so only those may be
# absent from the database. Every other cell was added by the flow and is
# left out.
proc placement_figures {block cells} {
  set figures [dict create netlist 0 synthesized 0 synthesized_area 0.0 srams 0 sram_area 0.0 \
    added 0 added_area 0.0 absent 0 absent_other {}]
  set present [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [square_microns $block [master_area $master]]
    set name [plain_name [$inst getName]]
    if {[$master isBlock]} {
      dict incr figures srams
      dict set figures sram_area [expr {[dict get $figures sram_area] + $area}]
    } elseif {[dict exists $cells $name]} {
      dict set present $name 1
      dict incr figures synthesized
      dict set figures synthesized_area [expr {[dict get $figures synthesized_area] + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      dict incr figures added
      dict set figures added_area [expr {[dict get $figures added_area] + $area}]
    }
  }
  dict for {name master} $cells {
    if {[string match RM_* $master]} {
      continue
    }
    dict incr figures netlist
    if {[dict exists $present $name]} {
      continue
    }
    dict incr figures absent
    if {![regexp {^sg13g2_(buf_\d+|tiehi|tielo)$} $master]} {
      dict lappend figures absent_other $name
    }
  }
  return $figures
}

# UTILIZATION AT GLOBAL PLACEMENT
# The specification's rule: synthesized standard cells after scan
# replacement and the SRAMs, over the L, at global placement, 52% within one
# point. Returns a dict: error, with the reason, where the figure cannot be
# had; figures, once the placement is read; and utilization, outline,
# counted (the line's text) and within, once the figure stands.
set ::utilization_target 52.0
set ::utilization_tolerance 1.0
proc placement_utilization {netlist placement} {
  set missing {}
  foreach file [list $netlist $placement] {
    if {![file isfile $file]} {
      lappend missing "'$file'"
    }
  }
  if {[llength $missing]} {
    return [dict create error "[join $missing " and "] missing"]
  }
  if {[catch {open_block $placement} block]} {
    return [dict create error "$placement unreadable: $block"]
  }
  set figures [placement_figures $block [synthesized_cells $netlist]]
  set result [dict create figures $figures]
  set outline [outline_area $block]
  set synthesized [dict get $figures synthesized]
  set srams [dict get $figures srams]
  if {$outline eq ""} {
    dict set result error "no notch in $placement, so the L is unknown"
  } elseif {!$synthesized || $srams != 4} {
    dict set result error "$synthesized synthesized cells and $srams SRAMs in $placement, 4 SRAMs expected"
  } else {
    set used [expr {[dict get $figures synthesized_area] + [dict get $figures sram_area]}]
    set utilization [expr {100.0 * $used / $outline}]
    dict set result utilization $utilization
    dict set result outline $outline
    dict set result within [expr {abs($utilization - $::utilization_target) <= $::utilization_tolerance}]
    dict set result counted [format "%s synthesized cells of %s um2 after scan replacement and %d SRAMs of %s um2 in %s um2" \
      [grouped $synthesized] [grouped [dict get $figures synthesized_area]] $srams \
      [grouped [dict get $figures sram_area]] [grouped $outline]]
  }
  return $result
}

# All standard cells but fill, with the SRAMs, as placed or routed.
proc layout_figures {block} {
  set figures [dict create cells 0 cell_area 0.0 srams 0 sram_area 0.0 fill 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [square_microns $block [master_area $master]]
    if {[$master isBlock]} {
      dict incr figures srams
      dict set figures sram_area [expr {[dict get $figures sram_area] + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      dict incr figures fill
    } else {
      dict incr figures cells
      dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    }
  }
  return $figures
}

# Thousands separated by commas, for the report lines.
proc grouped {value} {
  set digits [format %.0f [expr {abs($value)}]]
  while {[regsub {^(\d+)(\d{3})} $digits {\1,\2} digits]} {}
  expr {round($value) < 0 ? "-$digits" : $digits}
}
