source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(SRAM_ROW_HALO)]

# ROWS AND RAILS AT THE HEADER SRAMS
# pdngen draws no followpin rail at a height where the rows stop at a header
# SRAM (runs/sde_top_route.rst), so the rows ran under the SRAMs while the
# grid was built. Here the Metal1 rails that cross an SRAM are cut back to
# 1 um from it, as far as the SRAM grid's halo, and the rows are cut round
# the SRAM and its row halo. The grid puts no via stack on a rail over an
# SRAM, and the check below stops the step if one is found there.
set clearance [ord::microns_to_dbu 1.0]
set srams {}
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(HEADER_SRAM)} {
    set box [$inst getBBox]
    lappend srams [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
if {[llength $srams] != 2} {
  error "sram_rows: expected 2 header SRAMs, found [llength $srams]"
}

# RAILS
set metal1 [[ord::get_db_tech] findLayer Metal1]
set removed {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $metal1} {
        continue
      }
      foreach sram $srams {
        lassign $sram x1 y1 x2 y2
        if {[$wire yMax] <= $y1 || [$wire yMin] >= $y2 || [$wire xMax] <= $x1 || [$wire xMin] >= $x2} {
          continue
        }
        set pieces {}
        if {[$wire xMin] < $x1} {
          lappend pieces [list [$wire xMin] $x1]
        }
        if {[$wire xMax] > $x2} {
          lappend pieces [list $x2 [$wire xMax]]
        }
        set bottom [$wire yMin]
        set top [$wire yMax]
        set shape [$wire getWireShapeType]
        lappend removed [list [expr {max([$wire xMin], $x1)}] $bottom [expr {min([$wire xMax], $x2)}] $top]
        odb::dbSBox_destroy $wire
        foreach piece $pieces {
          lassign $piece left right
          odb::dbSBox_create $swire $metal1 $left $bottom $right $top $shape
        }
        break
      }
    }
  }
}

# No via may sit on a part that was cut away.
set stranded 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      if {[$via getBottomLayer] ne $metal1} {
        continue
      }
      foreach span $removed {
        lassign $span x1 y1 x2 y2
        if {[$wire xMax] > $x1 && [$wire xMin] < $x2 && [$wire yMax] > $y1 && [$wire yMin] < $y2} {
          incr stranded
        }
      }
    }
  }
}
if {$stranded} {
  error "sram_rows: $stranded vias stand on Metal1 rails cut back from the header SRAMs"
}

# ROWS
set sites [::cut_rows $block $keepouts]
utl::info FLW 958 "[llength $removed] rails cut back from the header SRAMs, rows cut round them: [llength [$block getRows]] segments, $sites sites"

source [file join [file dirname [info script]] rail_check.tcl]
source [file join [file dirname [info script]] grid_check.tcl]
