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

# OUTLINES
set outlines {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    if {[$inst isPlaced]} {
      lappend cells $inst
    }
    continue
  }
  set shapes {}
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getType] eq "OVERLAP"} {
      lappend shapes [placed_shape $inst [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    }
  }
  if {$shapes ne ""} {
    set box [$inst getBBox]
    lappend outlines [list $inst $shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
if {$outlines eq ""} {
  puts "check_l_overlap: FAIL, no block with an OVERLAP outline in [$block getName]"
  exit 1
}

# CELLS AGAINST OUTLINES
set violations 0
foreach outline $outlines {
  lassign $outline inst shapes bounds
  set inside_box 0
  set inside_outline 0
  foreach cell $cells {
    set box [$cell getBBox]
    set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![overlaps $cell_box $bounds]} {
      continue
    }
    incr inside_box
    foreach shape $shapes {
      if {[overlaps $cell_box $shape]} {
        incr inside_outline
        if {$inside_outline <= 5} {
          puts "  [$cell getName] ([[$cell getMaster] getName]) overlaps [$inst getName]"
        }
        break
      }
    }
  }
  puts [format "%-16s %-5s cells in bounding box %6d, on the outline %6d" \
    [$inst getName] [$inst getOrient] $inside_box $inside_outline]
  incr violations $inside_outline
}

if {$violations > 0} {
  puts "check_l_overlap: FAIL, $violations cells overlap a block outline"
  exit 1
}
puts "check_l_overlap: PASS, [llength $cells] cells clear of [llength $outlines] block outlines"
