# TOP ECO ROUTE FIX
# The ECO's last detailed route can end with a violation that its own
# passes keep (top-eco-4: a Metal5 short between _05520_ and a VSS stripe
# over the upper header SRAM, left by the route after the antenna repair,
# which went on for more than 40 passes at one violation). Each signal net
# that the router's last report names loses its wires and is routed again
# alone, with every other wire kept, and with no global-route capacity
# on TopMetal1: routed again up to TopMetal1, _05520_ broke TopMetal1
# spacing at sign-off, which the router's own count had missed. (A
# routing range that ends below TopMetal1 stops the detailed router on the
# other nets' guides, DRT-0155.) The layout checker then runs over the
# rerouted nets' pins, 20 um round them. The stage fails when a violation
# or an antenna is left, or when a report cannot be read.
set report $::env(REPORTS_DIR)/eco_route_drc.rpt
set fixed_report $::env(REPORTS_DIR)/eco_route_fix_drc.rpt

# REPORT
# A report of the router: "violation type: NAME", then "srcs: net:A
# net:B", then the box. An empty report is no violation.
proc ::fix_read_report {path} {
  if {![file exists $path]} {
    error "top eco route fix: no router report $path"
  }
  set stream [open $path]
  set violations 0
  set nets [dict create]
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      incr violations
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    } elseif {[regexp {^\s*bbox = } $line] || [string trim $line] eq ""} {
      continue
    } else {
      error "top eco route fix: unknown line in $path: $line"
    }
  }
  close $stream
  return [list $violations [dict keys $nets]]
}

read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
lassign [::fix_read_report $report] violations names
if {$violations == 0} {
  puts "top eco route fix: the ECO's route left no violation"
  file copy -force $report $fixed_report
  return
}

# ROUTING
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment TopMetal1 1.0
global_route -start_incremental
set rerouted {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "top eco route fix: the report names $name, which is no net"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
if {![llength $rerouted]} {
  error "top eco route fix: $violations violations name no signal net"
}
puts "top eco route fix: $violations violations, routing again: $rerouted"
global_route -end_incremental
detailed_route -output_drc $fixed_report -output_maze $::env(RESULTS_DIR)/maze_fix.log -verbose 1

# RESULT
lassign [::fix_read_report $fixed_report] left -
if {$left} {
  error "top eco route fix: $left violations left after routing $rerouted again"
}
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set box {}
foreach name $rerouted {
  set rect [[$block findNet $name] getTermBBox]
  set net_box [list [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
    [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]]
  if {![llength $box]} {
    set box $net_box
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $net_box 0])}] [expr {min([lindex $box 1], [lindex $net_box 1])}] \
      [expr {max([lindex $box 2], [lindex $net_box 2])}] [expr {max([lindex $box 3], [lindex $net_box 3])}]]
  }
}
set checked_report $::env(REPORTS_DIR)/eco_route_fix_check.rpt
drt::check_drc -box $box -output_file $checked_report -marker_name eco_route_fix
lassign [::fix_read_report $checked_report] left -
puts "top eco route fix: the layout checker finds $left violations in $box"
set stream [open $checked_report]
set text [read $stream]
close $stream
foreach name $rerouted {
  if {[regexp "net:[string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$} $name](\\s|\$)" $text]} {
    error "top eco route fix: the layout checker finds violations on $name"
  }
}
set antennas [check_antennas]
if {$antennas} {
  error "top eco route fix: $antennas antenna violations after routing $rerouted again"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "top eco route fix: no violation left"
