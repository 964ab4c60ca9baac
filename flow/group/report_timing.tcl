# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# After the tree the stage's own SDC holds the propagated clock and the
# port delays against the mean arrival.
if {[info exists ::env(REPORT_SDC)]} {
  read_sdc $::env(REPORT_SDC)
} else {
  read_sdc $::env(GROUP_SDC)
}
estimate_parasitics -placement

# SUMMARY
# Setup binds at the slow corner and hold at the fast one.
report_worst_slack -max -digits 3
report_tns -max -digits 1
report_worst_slack -min -digits 3
report_tns -min -digits 1

# CLOCK ARRIVALS
if {[info exists ::env(REPORT_SDC)]} {
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 3
  }
}

# WORST ENDPOINTS
# One line for each of the worst setup endpoints at the slow corner, with
# its startpoint and the cells on its path.
set paths [find_timing_paths -path_delay max -scenes slow \
  -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -sort_by_slack]
set registers [dict create]
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}
puts "slack_ns cells buffers startpoint endpoint"
foreach path_end $paths {
  set start ""
  set cells 0
  set buffers 0
  foreach pin [lreverse [[$path_end path] pins]] {
    set port [get_property $pin is_port]
    set output [expr {[get_property $pin direction] eq "output"}]
    if {$start eq ""} {
      if {($port && !$output && ![sta::is_clock_src $pin]) ||
          ($output && !$port && [dict exists $registers [get_full_name [$pin instance]]])} {
        set start [get_full_name $pin]
      }
      continue
    }
    if {$output && !$port} {
      incr cells
      if {[string match *buf* [[[$pin instance] cell] name]]} {
        incr buffers
      }
    }
  }
  set end [get_full_name [$path_end pin]]
  puts [format "%8.3f %3d %3d %s %s" [expr {[$path_end slack] * 1e9}] $cells $buffers $start $end]
}

# WORST PATH IN FULL
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
