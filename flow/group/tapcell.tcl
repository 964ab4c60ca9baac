set block [ord::get_db_block]
set die [$block getDieArea]
set notch_left [expr {[$die xMax] - [ord::microns_to_dbu $::env(NOTCH_WIDTH)]}]
set notch_top [expr {[$die yMin] + [ord::microns_to_dbu $::env(NOTCH_HEIGHT)]}]

# ROWS OUT OF THE NOTCH
# Rows below the notch's top edge are rebuilt to end at its west edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $notch_top || [$box xMax] <= $notch_left} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  set sites [expr {($notch_left - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL \
    $sites [$site getWidth]
}

# KEEP-OUTS
# No row within SRAM_HALO of an SRAM, so that its pins keep clear access.
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)
