set failures 0

proc verdict {item ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] targets $item: $detail"
  if {!$ok} {
    incr failures
  }
}

source [file join [file dirname [info script]] partition_area.tcl]

proc setting {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# PARTITION UTILIZATION
# The rule of the floorplan check: synthesized cells after scan replacement
# and SRAMs over the L at global placement, 52% within one point. The routed
# figure is reported beside it and does not fail.
set target 52.0
set tolerance 1.0
set netlist [setting TARGETS_NETLIST]
set placement [setting TARGETS_GP_DB]
set missing {}
foreach file [list $netlist $placement] {
  if {![file isfile $file]} {
    lappend missing "'$file'"
  }
}
if {[llength $missing]} {
  verdict utilization 0 "[join $missing " and "] missing"
} elseif {[catch {open_block $placement} block]} {
  verdict utilization 0 "$placement unreadable: $block"
} else {
  set figures [placement_figures $block [synthesized_cells $netlist]]
  set outline [outline_area $block]
  set used [expr {[dict get $figures synthesized_area] + [dict get $figures sram_area]}]
  if {$outline eq ""} {
    verdict utilization 0 "no notch in $placement, so the L is unknown"
  } elseif {![dict get $figures synthesized] || [dict get $figures srams] != 4} {
    verdict utilization 0 "[dict get $figures synthesized] synthesized cells and [dict get $figures srams] SRAMs in $placement, 4 SRAMs expected"
  } else {
    set utilization [expr {100.0 * $used / $outline}]
    set absent [llength [dict get $figures absent_other]]
    set counted [format "%s synthesized cells of %s um2 and %d SRAMs of %s um2" \
      [grouped [dict get $figures synthesized]] [grouped [dict get $figures synthesized_area]] \
      [dict get $figures srams] [grouped [dict get $figures sram_area]]]
    verdict utilization [expr {abs($utilization - $target) <= $tolerance && !$absent}] \
      [format "%.2f%% of the L at global placement (%s in %s um2, %d synthesized cells absent that are neither buffer nor tie), target %.0f%% within %.0f point" \
        $utilization $counted [grouped $outline] $absent $target $tolerance]
  }
}

set routed [setting TARGETS_DB]
if {![file isfile $routed] || [catch {open_block $routed} block] || [set outline [outline_area $block]] eq ""} {
  puts "INFO targets utilization_routed: no routed database with a notch at '$routed'"
} else {
  set figures [layout_figures $block]
  puts [format "INFO targets utilization_routed: %.1f%% of the L (%s um2 of cells and %s um2 of SRAM in %s um2, %s fill cells left out)" \
    [expr {100.0 * ([dict get $figures cell_area] + [dict get $figures sram_area]) / $outline}] \
    [grouped [dict get $figures cell_area]] [grouped [dict get $figures sram_area]] [grouped $outline] \
    [grouped [dict get $figures fill]]]
}

puts "TARGETS DONE utilization with $failures failures"
