# TOP ECO ROUTE FIX
# The ECO's last detailed route can end with a violation that its own
# passes keep (top-eco-4: a Metal5 short between _05520_ and a VSS stripe
# over the upper header SRAM, left by the route after the antenna repair,
# which went on for more than 40 passes at one violation). Each signal net
# that the router's last report names loses its wires and is routed again
# alone, with every other wire kept. The stage fails when a violation or
# an antenna is left, or when the report cannot be read.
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

# OpenROAD reads its main script line by line and refuses a return outside
# a proc, so the clean case is a branch of its own.
if {$violations == 0} {
  puts "top eco route fix: the ECO's route left no violation"
  file copy -force $report $fixed_report
} else {
  # ROUTING
  source $::env(FASTROUTE_TCL)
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
  set antennas [check_antennas]
  if {$antennas} {
    error "top eco route fix: $antennas antenna violations after routing $rerouted again"
  }
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "top eco route fix: no violation left"
}
