source [file join [file dirname [info script]] partition_area.tcl]

# INPUTS
set failures 0
foreach name {GROWTH_NETLIST GROWTH_FLOORPLAN GROWTH_ODB} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "FAIL area_growth: $name missing"
    incr failures
  }
}
if {$failures} {
  exit 1
}
set run [expr {[info exists ::env(GROWTH_RUN)] ? $::env(GROWTH_RUN) : [file tail $::env(GROWTH_ODB)]}]

# DESIGNS
set netlist [synthesized_cells $::env(GROWTH_NETLIST)]
set floorplan [open_block $::env(GROWTH_FLOORPLAN)]
read_db $::env(GROWTH_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc area_of {block master} {
  square_microns $block [master_area $master]
}

# CLASSES
set classes {
  synthesized   "synthesized standard cells (1_2_yosys.v)"
  removed       "synthesis buffers and ties removed at the floorplan"
  scan          "scan replacement of the flops"
  sizing        "sizing of synthesized cells"
  dropped       "synthesized cells removed by repair"
  ties          "tie cells added by the flow"
  ports         "port buffers"
  repair        "repair buffers"
  clock         "clock tree buffers, dummy loads and clock gates"
  hold_sram     "hold delay cells at the SRAM inputs"
  hold_other    "hold delay cells elsewhere"
  lockup        "scan lockup latches"
  taps          "tap cells"
  antenna       "antenna diodes"
  other         "other cells"
}
foreach {class label} $classes {
  set count($class) 0
  set area($class) 0.0
}

proc add {class cells square} {
  global count area
  incr count($class) $cells
  set area($class) [expr {$area($class) + $square}]
}

# SYNTHESIZED CELLS
set floorplan_master [dict create]
foreach inst [$floorplan getInsts] {
  dict set floorplan_master [plain_name [$inst getName]] [[$inst getMaster] getName]
}
set routed_master [dict create]
foreach inst [$block getInsts] {
  dict set routed_master [plain_name [$inst getName]] [$inst getMaster]
}

dict for {name master} $netlist {
  set synthesized [$db findMaster $master]
  if {[$synthesized isBlock]} {
    continue
  }
  set start [area_of $block $synthesized]
  add synthesized 1 $start
  if {![dict exists $floorplan_master $name]} {
    add removed -1 [expr {-$start}]
    continue
  }
  set replaced [$db findMaster [dict get $floorplan_master $name]]
  set after_scan [area_of $block $replaced]
  if {[$replaced getName] ne $master} {
    add scan 1 [expr {$after_scan - $start}]
  }
  if {![dict exists $routed_master $name]} {
    add dropped -1 [expr {-$after_scan}]
    continue
  }
  set final [dict get $routed_master $name]
  if {[$final getName] ne [$replaced getName]} {
    add sizing 1 [expr {[area_of $block $final] - $after_scan}]
  }
}

# CELLS THAT THE FLOW ADDED
# A hold cell counts at the SRAM inputs when an SRAM input lies in its fanout
# before any register. The staging registers reach the SRAM data inputs
# through a 4:1 multiplexer, and the repair put hold cells on either side
# of it.
proc is_hold {inst} {
  expr {[string match sg13g2_dlygate* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}
}

proc is_register {master} {
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc feeds_sram {inst} {
  set front [list $inst]
  set seen [dict create]
  for {set level 0} {$level < 8 && [llength $front]} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set sink [$load getInst]
          if {![$load isInputSignal] || [dict exists $seen [$sink getName]]} {
            continue
          }
          dict set seen [$sink getName] 1
          if {[[$sink getMaster] isBlock]} {
            return 1
          }
          if {![is_register [$sink getMaster]]} {
            lappend next $sink
          }
        }
      }
    }
    set front $next
  }
  return 0
}

set fill 0
set routed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name [$inst getName]]
  set type [$master getType]
  set cell [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {$type eq "CORE_SPACER"} {
    incr fill
    continue
  }
  set square [area_of $block $master]
  set routed_area [expr {$routed_area + $square}]
  if {[dict exists $netlist $name]} {
    continue
  }
  if {[is_hold $inst]} {
    set class [expr {[feeds_sram $inst] ? "hold_sram" : "hold_other"}]
  } elseif {$type eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* $cell]} {
    set class antenna
  } elseif {$type eq "CORE_WELLTAP" || [string match -nocase tap* $name]} {
    set class taps
  } elseif {[string match sg13g2_dllrq* $cell]} {
    set class lockup
  } elseif {$cell in {sg13g2_tiehi sg13g2_tielo}} {
    set class ties
  } elseif {[regexp {^(clkbuf|clkload|delaybuf|cts)} $name] || [string match sg13g2_slgcp* $cell]} {
    set class clock
  } elseif {[regexp {^(input|output|scan_in|scan_out)} $name]} {
    set class ports
  } elseif {[regexp {^(gain|wire|max_cap|load_slew|rebuffer|split|half_buf|eco_slew)} $name]} {
    set class repair
  } else {
    set class other
    puts "other cell: $name ($cell)"
  }
  add $class 1 $square
}

# TABLE
puts "area growth of $run, standard cells from synthesis to route, fill left out"
puts [format "%-55s %8s %12s" class cells "area (um2)"]
set total 0.0
foreach {class label} $classes {
  set total [expr {$total + $area($class)}]
  puts [format "%-55s %8s %12s" $label [grouped $count($class)] [grouped $area($class)]]
}
puts [format "%-55s %8s %12s" "sum" "" [grouped $total]]
puts [format "%-55s %8s %12s" "routed standard cells ($fill fill cells left out)" "" [grouped $routed_area]]

# SRAM INPUTS
# Hold cells counted back from each SRAM input through buffers and other
# hold cells, by pin group.
set pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    regsub {\[\d+\]$} [[$iterm getMTerm] getName] {} group
    set cells 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || !([is_hold $driver] || [string match sg13g2_buf_* [[$driver getMaster] getName]])} {
        break
      }
      incr cells [is_hold $driver]
      set net [[$driver findITerm A] getNet]
    }
    dict update pins $group entry {
      lassign [expr {[info exists entry] ? $entry : {0 0 0 0}}] inputs held cell_sum longest
      set entry [list [incr inputs] [expr {$held + ($cells > 0)}] [expr {$cell_sum + $cells}] \
        [expr {max($longest, $cells)}]]
    }
  }
}
puts [format "%-12s %6s %10s %10s %8s" "SRAM pins" pins "with hold" "hold cells" longest]
foreach group [lsort [dict keys $pins]] {
  lassign [dict get $pins $group] inputs held cell_sum longest
  if {$held} {
    puts [format "%-12s %6d %10d %10d %8d" $group $inputs $held $cell_sum $longest]
  }
}

set error [expr {abs($total - $routed_area) / $routed_area}]
if {$error > 0.001} {
  puts [format "FAIL area_growth: the classes sum to %s um2 against %s um2 routed (%.2f%%)" \
    [grouped $total] [grouped $routed_area] [expr {100.0 * $error}]]
  exit 1
}
puts [format "PASS area_growth: the classes sum to the routed standard cells within %.4f%%" [expr {100.0 * $error}]]
