read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu_per_um [$block getDefUnits]

# NOTCH
# The notch is the largest hard placement blockage that holds a corner of the die.
# Taking it from the database keeps the abstract in step with the partition floorplan.
proc box_coords {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc box_area {coords} {
  lassign $coords x1 y1 x2 y2
  return [expr {double($x2 - $x1) * ($y2 - $y1)}]
}

set die_coords [box_coords $die]
lassign $die_coords die_x1 die_y1 die_x2 die_y2
set notch {}
foreach blockage [$block getBlockages] {
  lassign [box_coords [$blockage getBBox]] x1 y1 x2 y2
  set on_x [expr {$x1 == $die_x1 || $x2 == $die_x2}]
  set on_y [expr {$y1 == $die_y1 || $y2 == $die_y2}]
  if {$on_x && $on_y && ![$blockage isSoft]} {
    if {$notch eq "" || [box_area [list $x1 $y1 $x2 $y2]] > [box_area $notch]} {
      set notch [list $x1 $y1 $x2 $y2]
    }
  }
}
if {$notch eq ""} {
  utl::error FLW 901 "no hard placement blockage on a corner of [$block getName]"
}
lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
if {$notch_x2 - $notch_x1 >= $die_x2 - $die_x1 || $notch_y2 - $notch_y1 >= $die_y2 - $die_y1} {
  utl::error FLW 902 "notch blockage spans the whole die width or height"
}

foreach row [$block getRows] {
  lassign [box_coords [$row getBBox]] x1 y1 x2 y2
  if {$x1 < $notch_x2 && $x2 > $notch_x1 && $y1 < $notch_y2 && $y2 > $notch_y1} {
    utl::error FLW 903 "row [$row getName] reaches into the notch"
  }
}

# L OUTLINE
# The L is written as two rectangles: the full-height column away from the notch
# and the block beside it over the notch.
proc um {value} {
  global dbu_per_um
  return [format %.3f [expr {double($value) / $dbu_per_um}]]
}

if {$notch_y1 == $die_y1} {
  set beside_y [list $notch_y2 $die_y2]
} else {
  set beside_y [list $die_y1 $notch_y1]
}
if {$notch_x1 == $die_x1} {
  set column [list $notch_x2 $die_y1 $die_x2 $die_y2]
  set beside [list $die_x1 [lindex $beside_y 0] $notch_x2 [lindex $beside_y 1]]
} else {
  set column [list $die_x1 $die_y1 $notch_x1 $die_y2]
  set beside [list $notch_x1 [lindex $beside_y 0] $die_x2 [lindex $beside_y 1]]
}
set outline_rects {}
foreach rect [list $column $beside] {
  lappend outline_rects "RECT  [um [lindex $rect 0]] [um [lindex $rect 1]] [um [lindex $rect 2]] [um [lindex $rect 3]] ;"
}
puts "L outline: column [lmap v $column {um $v}], beside [lmap v $beside {um $v}]"

# STOCK ABSTRACT
set stock_lef $::env(ABSTRACT_DIR)/[$block getName].box.lef
write_abstract_lef -bloat_occupied_layers $stock_lef

# OBSTRUCTIONS OVER THE L
# The stock writer obstructs the whole box on every occupied layer. Each layer is cut
# back to the L here, and the OVERLAP layer carries the outline for the placers.
set stream [open $stock_lef r]
set lines [split [read $stream] "\n"]
close $stream

set output {}
set in_obs 0
set obs_layers {}
foreach line $lines {
  if {!$in_obs && [string trim $line] eq "OBS"} {
    set in_obs 1
    continue
  }
  if {$in_obs} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
      lappend obs_layers $layer_name
    } elseif {[string trim $line] eq "END"} {
      set in_obs 0
      lappend output "  OBS"
      foreach layer_name [concat OVERLAP $obs_layers] {
        lappend output "    LAYER $layer_name ;"
        foreach rect $outline_rects {
          lappend output "     $rect"
        }
      }
      lappend output "  END"
    }
    continue
  }
  lappend output $line
}
if {$obs_layers eq ""} {
  utl::error FLW 904 "stock abstract has no obstructions to cut back"
}

set lef_file $::env(ABSTRACT_DIR)/[$block getName].lef
set stream [open $lef_file w]
puts -nonewline $stream [join $output "\n"]
close $stream
file delete $stock_lef
puts "wrote $lef_file with obstructions on [join $obs_layers {, }]"
