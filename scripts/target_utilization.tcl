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
set result [placement_utilization [setting TARGETS_NETLIST] [setting TARGETS_GP_DB]]
if {[dict exists $result error]} {
  verdict utilization 0 [dict get $result error]
} else {
  set absent [llength [dict get $result figures absent_other]]
  verdict utilization [expr {[dict get $result within] && !$absent}] \
    [format "%.2f%% of the L at global placement (%s, %d synthesized cells absent that are neither buffer nor tie), target %.0f%% within %.0f point" \
      [dict get $result utilization] [dict get $result counted] $absent \
      $::utilization_target $::utilization_tolerance]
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
