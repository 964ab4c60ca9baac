# ROWS AROUND MACRO OUTLINES
# cut_rows takes every macro as its bounding box, which leaves no rows in the
# partitions' notches, where the hub logic must sit. Rows are cut here by each
# macro's OVERLAP shapes instead, which for a partition is its L outline.
source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set group_halo [ord::microns_to_dbu $::env(GROUP_ROW_HALO)]
set sram_halo [ord::microns_to_dbu $::env(SRAM_ROW_HALO)]

# pdngen draws no followpin rail in a row that a header SRAM splits, so
# rows beside the SRAMs are left out across the whole die.
set partitions [::outline_masters]
set die [$block getDieArea]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set partition [expr {[$inst getMaster] in $partitions}]
  set halo [expr {$partition ? $group_halo : $sram_halo}]
  foreach shape [::outline_shapes $inst] {
    lassign $shape x1 y1 x2 y2
    if {!$partition} {
      set x1 [expr {[$die xMin] + $halo}]
      set x2 [expr {[$die xMax] - $halo}]
    }
    lappend keepouts [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  }
}

set rows_before [llength [$block getRows]]
set sites_after 0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set row_top [expr {$row_y + [$site getHeight]}]
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]

  set cuts {}
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {$y1 < $row_top && $y2 > $row_y && $x1 < $row_end && $x2 > $row_x} {
      lappend cuts [list $x1 $x2]
    }
  }
  if {$cuts eq ""} {
    incr sites_after [$row getSiteCount]
    continue
  }
  odb::dbRow_destroy $row

  set start $row_x
  set segment 0
  foreach cut [concat [lsort -integer -index 0 $cuts] [list [list $row_end $row_end]]] {
    lassign $cut cut_start cut_end
    set first [expr {$row_x + (($start - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set count [expr {(min($cut_start, $row_end) - $first) / $site_width}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_$segment $site $first $row_y $orient HORIZONTAL $count $site_width
      incr sites_after $count
      incr segment
    }
    set start [expr {max($start, $cut_end)}]
  }
}
utl::info FLW 910 "rows cut around [llength $keepouts] macro shapes: $rows_before rows, [llength [$block getRows]] segments, $sites_after sites"
