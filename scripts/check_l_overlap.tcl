# DESIGN
# The database comes from CHECK_DB, or is the one a flow step has loaded.
if {[info exists ::env(CHECK_DB)]} {
  if {![file exists $::env(CHECK_DB)]} {
    puts "check_l_overlap: FAIL, no database at $::env(CHECK_DB)"
    exit 1
  }
  read_db $::env(CHECK_DB)
}
if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
  puts "check_l_overlap: FAIL, no design loaded and no CHECK_DB given"
  exit 1
}

proc placed_shape {inst x1 y1 x2 y2} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { set shape [list $x1 $y1 $x2 $y2] }
    MX { set shape [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
    MY { set shape [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
    R180 { set shape [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
    default { return -code error "[$inst getName] has orientation [$inst getOrient]" }
  }
  lassign $shape x1 y1 x2 y2
  return [list [expr {$x1 + [$box xMin]}] [expr {$y1 + [$box yMin]}] [expr {$x2 + [$box xMin]}] [expr {$y2 + [$box yMin]}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# INSTANCES AND OUTLINES
# A block with OVERLAP shapes is compared by those shapes, so two groups
# are compared L against L. Every other instance is compared by its box.
set outlines {}
set placed {}
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced $inst
    continue
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set shapes {}
  if {[$master isBlock]} {
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getType] eq "OVERLAP"} {
        lappend shapes [placed_shape $inst [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
      }
    }
  }
  if {$shapes eq ""} {
    set shapes [list $bounds]
  } else {
    lappend outlines [list $inst $shapes $bounds]
  }
  lappend placed [list $inst $bounds $shapes]
}
if {$outlines eq ""} {
  puts "check_l_overlap: FAIL, no placed block with an OVERLAP outline in [$block getName]"
  exit 1
}

# INSTANCES AGAINST OUTLINES
set violations 0
foreach outline $outlines {
  lassign $outline inst shapes bounds
  set inside_box 0
  set inside_outline 0
  foreach entry $placed {
    lassign $entry other other_bounds other_shapes
    if {$other eq $inst || ![overlaps $other_bounds $bounds]} {
      continue
    }
    incr inside_box
    set hit 0
    foreach shape $shapes {
      foreach other_shape $other_shapes {
        if {[overlaps $other_shape $shape]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      incr inside_outline
      if {$inside_outline <= 5} {
        puts "  [$other getName] ([[$other getMaster] getName]) overlaps [$inst getName]"
      }
    }
  }
  puts [format "%-16s %-5s instances in bounding box %6d, on the outline %6d" \
    [$inst getName] [$inst getOrient] $inside_box $inside_outline]
  incr violations $inside_outline
}

# UNPLACED INSTANCES
# An instance without a location cannot be compared, so it fails the check.
foreach inst [lrange $unplaced 0 4] {
  puts "  [$inst getName] ([[$inst getMaster] getName]) is not placed"
}
if {$unplaced ne ""} {
  puts [format "%-22s instances %6d" "not placed" [llength $unplaced]]
}

if {$violations > 0 || $unplaced ne ""} {
  puts "check_l_overlap: FAIL, $violations overlaps with block outlines, [llength $unplaced] instances not placed"
  exit 1
}
puts "check_l_overlap: PASS, [llength $placed] instances clear of [llength $outlines] block outlines"
