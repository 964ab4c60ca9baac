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

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc box_of {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# DESIGN
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stage $::env(CHECK_STAGE)
puts "check_floorplan: $::env(CHECK_ODB) at stage $stage"

# OUTLINE
set die [$block getDieArea]
set die_box [box_of $die]
set notch_left [expr {[$die xMax] - [ord::microns_to_dbu $::env(NOTCH_WIDTH)]}]
set notch_top [expr {[$die yMin] + [ord::microns_to_dbu $::env(NOTCH_HEIGHT)]}]
set notch [list $notch_left [$die yMin] [$die xMax] $notch_top]
set halo [ord::microns_to_dbu $::env(SRAM_HALO)]

set srams {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
# Held at global placement, before repair, the tree and hold cells, and
# reported once the design is placed. The placed and routed figures beside
# it do not fail.
source [file join [file dirname [info script]] partition_area.tcl]

proc setting {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

proc utilization_line {label file} {
  if {![file isfile $file] || [catch {open_block $file} layout]} {
    puts "INFO $label: no database at $file"
    return
  }
  set outline [outline_area $layout]
  set figures [layout_figures $layout]
  if {$outline eq ""} {
    puts "INFO $label: no notch in $file"
    return
  }
  set used [expr {[dict get $figures cell_area] + [dict get $figures sram_area]}]
  puts [format "INFO %s: %.1f%% of the L in %s (%s cells of %s um2 and %d SRAMs of %s um2 in %s um2, %s fill cells left out)" \
    $label [expr {100.0 * $used / $outline}] [file tail $file] [grouped [dict get $figures cells]] \
    [grouped [dict get $figures cell_area]] [dict get $figures srams] [grouped [dict get $figures sram_area]] \
    [grouped $outline] [grouped [dict get $figures fill]]]
}

if {$stage eq "place"} {
  set netlist [setting CHECK_NETLIST]
  set placement [setting CHECK_GP_ODB]
  set result [placement_utilization $netlist $placement]
  if {[dict exists $result error]} {
    verdict utilization 0 [dict get $result error]
  } else {
    set figures [dict get $result figures]
    set left_out [format "%s added cells of %s um2 left out" \
      [grouped [dict get $figures added]] [grouped [dict get $figures added_area]]]
    verdict utilization [dict get $result within] \
      [format "%.2f%% of the L at global placement (%s, %s), target %.0f%% within %.0f point" \
        [dict get $result utilization] [dict get $result counted] $left_out \
        $::utilization_target $::utilization_tolerance]
  }
  if {[dict exists $result figures]} {
    set figures [dict get $result figures]
    set synthesized [dict get $figures synthesized]
    set absent_other [dict get $figures absent_other]
    set found "[grouped $synthesized] of them in the database"
    set absent "[grouped [dict get $figures absent]] absent"
    verdict utilization_netlist [expr {$synthesized && ![llength $absent_other]}] \
      "[grouped [dict get $figures netlist]] standard cells in [file tail $netlist], $found, $absent, [llength $absent_other] of those neither buffer nor tie [lrange $absent_other 0 4]"
  }
  utilization_line utilization_placed [setting CHECK_PLACED_ODB]
  utilization_line utilization_routed [setting CHECK_ROUTED_ODB]
}

# NOTCH
set bad {}
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $notch]} {
    lappend bad [$row getName]
  }
}
verdict notch_rows [expr {![llength $bad]}] "[llength $bad] rows in the notch [lrange $bad 0 4]"

# Standard cells have their places from global placement on.
set placed_cells [expr {$stage eq "place" ? $cells : {}}]
set bad {}
set unplaced 0
foreach inst [concat $placed_cells $srams] {
  if {![$inst isPlaced]} {
    incr unplaced
  } elseif {[overlaps [box_of [$inst getBBox]] $notch]} {
    lappend bad [$inst getName]
  }
}
verdict notch_cells [expr {![llength $bad] && !$unplaced}] \
  "[llength $bad] instances in the notch [lrange $bad 0 4], $unplaced unplaced"

set covered 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [box_of [$blockage getBBox]] eq $notch} {
    set covered 1
  }
}
verdict notch_placement_blockage $covered "hard placement blockage over the notch"

set layers {}
foreach obstruction [$block getObstructions] {
  if {[box_of [$obstruction getBBox]] eq $notch} {
    lappend layers [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $layers} {
    lappend missing $layer
  }
}
verdict notch_routing_blockage [expr {![llength $missing]}] "obstructions over the notch, missing on {$missing}"

# SRAMS
set engines [dict create]
foreach inst $srams {
  if {[regexp {engine\D*(\d+)} [$inst getName] -> engine]} {
    dict set engines $engine $inst
  }
}
verdict sram_count [expr {[lsort [dict keys $engines]] eq {0 1 2 3} && [llength $srams] == 4}] \
  "[llength $srams] macros, engines [lsort [dict keys $engines]]"

set bad {}
foreach inst $srams {
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX}} {
    lappend bad "[$inst getName] $orientation"
  }
}
verdict sram_orientation [expr {![llength $bad]}] "SRAMs at R0 or MX only [lrange $bad 0 3]"

# Engines 0 and 1 in the lower half, 2 and 3 in the upper half, each pair
# with the mirrored SRAM below, all flush with the west edge.
set bad {}
foreach {lower upper} {0 1 2 3} {
  if {![dict exists $engines $lower] || ![dict exists $engines $upper]} {
    continue
  }
  set below [dict get $engines $lower]
  set above [dict get $engines $upper]
  foreach inst [list $below $above] {
    set box [$inst getBBox]
    if {[$box xMin] != [$die xMin] || [$box xMax] > $notch_left} {
      lappend bad "[$inst getName] not flush west in the column"
    }
    if {$lower == 0 && [$box yMax] > $notch_top} {
      lappend bad "[$inst getName] above the lower half"
    }
    if {$lower == 2 && [$box yMin] < $notch_top} {
      lappend bad "[$inst getName] below the upper half"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend bad "[$inst getName] is [$inst getPlacementStatus]"
    }
  }
  if {[$below getOrient] ne "MX" || [$above getOrient] ne "R0" ||
      [[$below getBBox] yMax] > [[$above getBBox] yMin]} {
    lappend bad "engines $lower and $upper are no facing pair"
  }
}
verdict sram_column [expr {![llength $bad]}] "west column, facing pairs [lrange $bad 0 3]"

# KEEP-OUTS
set bad {}
foreach sram $srams {
  lassign [box_of [$sram getBBox]] x1 y1 x2 y2
  set keepout [list [expr {$x1 - $halo + 1}] [expr {$y1 - $halo + 1}] \
    [expr {$x2 + $halo - 1}] [expr {$y2 + $halo - 1}]]
  foreach row [$block getRows] {
    if {[overlaps [box_of [$row getBBox]] $keepout]} {
      lappend bad [$row getName]
    }
  }
  foreach inst $placed_cells {
    if {[overlaps [box_of [$inst getBBox]] $keepout]} {
      lappend bad [$inst getName]
    }
  }
}
verdict sram_keepout [expr {![llength $bad]}] \
  "no row or cell within $::env(SRAM_HALO) um of an SRAM [lrange $bad 0 4]"

# PINS
# Write data on the vertical notch edge, sequencer on the horizontal one,
# clock, reset, test, configuration, credit and status pins on either,
# channels and scan pins on the north edge.
set sides {
  wr_*        vertical
  seq_*       horizontal
  clk         notch
  rst_n       notch
  test_mode   notch
  scan_en     notch
  cfg_*       notch
  cr_return*  notch
  st_error*   notch
  ch_*        north
  scan_in*    north
  scan_out*   north
}
set bad {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern expected} $sides {
    if {[string match $pattern $name]} {
      set side $expected
      break
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || ![llength $pins]} {
    lappend bad "$name unplaced or unknown"
    continue
  }
  incr counted
  set on_vertical 0
  set on_horizontal 0
  set on_north 0
  foreach bpin $pins {
    foreach shape [$bpin getBoxes] {
      lassign [box_of $shape] x1 y1 x2 y2
      set on_vertical [expr {$on_vertical || ($x2 == $notch_left && $y2 <= $notch_top)}]
      set on_horizontal [expr {$on_horizontal || ($y1 == $notch_top && $x1 >= $notch_left)}]
      set on_north [expr {$on_north || $y2 == [$die yMax]}]
    }
  }
  switch $side {
    vertical { set ok $on_vertical }
    horizontal { set ok $on_horizontal }
    notch { set ok [expr {$on_vertical || $on_horizontal}] }
    north { set ok $on_north }
  }
  if {!$ok} {
    lappend bad "$name off the $side edge"
  }
}
verdict pin_sides [expr {![llength $bad]}] "$counted signal pins on their edges [lrange $bad 0 4]"

# ROUTING LAYERS
# Signals on Metal1 to Metal5, supplies on TopMetal1.
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set bad {}
if {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] > $top_signal} {
  lappend bad "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {$supply && [$layer getName] ne "TopMetal1"} {
        lappend bad "supply pin [$bterm getName] on [$layer getName]"
      }
      if {!$supply && [$layer getRoutingLevel] > $top_signal} {
        lappend bad "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
      lappend bad "[$net getName] routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}
verdict routing_layers [expr {![llength $bad]}] \
  "signals up to Metal5, supply pins on TopMetal1 [lrange $bad 0 4]"

# SCAN CELLS
# The SRAMs count as registers to the timer and are left out.
set flops {}
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  if {![[$inst getMaster] isBlock]} {
    lappend flops $inst
  }
}
set bad {}
foreach inst $flops {
  set master [$inst getMaster]
  if {[$master findMTerm SCE] eq "NULL" || [$master findMTerm SCD] eq "NULL"} {
    lappend bad "[$inst getName] ([$master getName])"
  }
}
verdict scan_cells [expr {[llength $flops] > 0 && ![llength $bad]}] \
  "[llength $flops] flops, [llength $bad] without scan [lrange $bad 0 4]"

# SCAN CHAINS
# Stitched after global placement. Each chain runs from scan_in[k] through
# buffers and scan flops to scan_out[k], every flop on exactly one chain and
# every scan enable on scan_en.
if {$stage eq "place"} {
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [list inst [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    return {none {}}
  }

  # Buffers and lockup latches pass the chain on. The latches passed are
  # counted in ::latches_passed.
  proc through_buffers {net} {
    set ::latches_passed 0
    while 1 {
      lassign [driver_of $net] kind object
      if {$kind ne "inst"} {
        return [list $kind $object]
      }
      set master [[$object getMaster] getName]
      if {[string match *buf* $master]} {
        set net [[$object findITerm A] getNet]
      } elseif {[string match sg13g2_dllrq* $master]} {
        set net [[$object findITerm D] getNet]
        incr ::latches_passed
      } else {
        return [list $kind $object]
      }
      if {$net eq "NULL"} {
        return {none {}}
      }
    }
  }

  set on_chain [dict create]
  set lengths {}
  set bad {}
  for {set chain 0} {$chain < 4} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend bad "scan_out\[$chain\] missing"
      continue
    }
    set length 0
    set net [$port getNet]
    set later ""
    while 1 {
      lassign [through_buffers $net] kind object
      set latches $::latches_passed
      if {$kind eq "port"} {
        if {$object ne "scan_in\[$chain\]"} {
          lappend bad "chain $chain starts at $object"
        }
        break
      }
      if {$kind ne "inst" || [[$object getMaster] findMTerm SCD] eq "NULL"} {
        lappend bad "chain $chain broken after $length flops"
        break
      }
      if {[dict exists $on_chain [$object getName]]} {
        lappend bad "chain $chain loops at [$object getName]"
        break
      }
      # Before the clock tree, each clock branch is one net.
      if {$later ne "" && !$latches &&
          [[$object findITerm CLK] getNet] ne [[$later findITerm CLK] getNet]} {
        lappend bad "chain $chain changes clock branch after [$object getName] without a lockup latch"
      }
      set later $object
      dict set on_chain [$object getName] $chain
      incr length
      set net [[$object findITerm SCD] getNet]
      if {$net eq "NULL"} {
        lappend bad "chain $chain open at [$object getName]"
        break
      }
    }
    lappend lengths $length
  }
  set missed [expr {[llength $flops] - [dict size $on_chain]}]
  if {$missed} {
    lappend bad "$missed flops on no chain"
  }

  set scan_enable [[$block findBTerm scan_en] getNet]
  set loose 0
  foreach name [dict keys $on_chain] {
    set net [[[$block findInst $name] findITerm SCE] getNet]
    if {$net eq "NULL" || [through_buffers $net] ne {port scan_en}} {
      incr loose
    }
  }
  if {$loose} {
    lappend bad "$loose scan enables not on scan_en"
  }
  verdict scan_chains [expr {![llength $bad]}] "lengths {$lengths} [lrange $bad 0 4]"
}

puts "check_floorplan: $failures rules failed"
exit [expr {$failures ? 1 : 0}]
