set label $::env(FLAT_LABEL)
set report [open $::env(FLAT_REPORT) w]
set failures 0

proc record {args} {
  global report
  puts $report [join $args \t]
}

proc fail {item detail} {
  global failures label
  puts "FAIL flat-timing $label $item: $detail"
  incr failures
}

record label $label
source [file join [file dirname [info script]] flat_design.tcl]

# PARASITICS
# A driver without any wire in the SPEF counts only when it has a load, since
# unused inputs and the tree's dummy loads have no wire. An open output, whose
# net is NULL, has no load. Partial annotation fails in the report. It means
# that the netlist lacks cells that the SPEF names, such as the antenna
# diodes that the flow's 6_final.v leaves out, and the loads past them then
# have no wire to their driver.
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
set listing [open $::env(FLAT_REPORT).annotation w]
puts $listing $annotation
close $listing
if {![regexp {Found (\d+) unannotated drivers.(.*)Found (\d+) partially} $annotation -> unannotated listed partial]} {
  fail parasitics "no annotation summary from report_parasitic_annotation"
} else {
  set loaded {}
  foreach name [regexp -all -inline {\S+} $listed] {
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {$net ne "NULL" && (![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
      lappend loaded $name
    }
  }
  record parasitics [llength $loaded] [expr {$unannotated - [llength $loaded]}] $partial [lrange $loaded 0 4]
}

# CONSTRAINTS
# The trees are built, so the SDC's port budgets count from the mean
# arrival of propagated clocks. The analysis settings are sign-off's.
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# CLOCKS
# Every constrained endpoint once, by check and capture clock. Recovery and
# removal are kept apart from setup and hold.
set kinds {setup setup {output setup} setup recovery recovery hold hold {output hold} hold removal removal}
set totals {}
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set clock [expr {[$path target_clk] eq "NULL" ? "unclocked" : [sta::get_name [$path target_clk]]}]
    set role [$path check_role]
    set key [list [expr {[dict exists $kinds $role] ? [dict get $kinds $role] : $role}] $clock]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $totals $key]} {
      dict set totals $key [list $slack 0.0 0 0]
    }
    lassign [dict get $totals $key] worst total failing endpoints
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set totals $key [list [expr {min($worst, $slack)}] $total $failing [incr endpoints]]
  }
}
foreach key [lsort [dict keys $totals]] {
  lassign [dict get $totals $key] worst total failing endpoints
  record clock {*}$key [format %.3f $worst] [format %.3f $total] $failing $endpoints
}

# PARTITION BOUNDARY
# The worst path through each port group of the partition in each of its
# instances, or through the ports when the partition stands alone. A group
# without a timed path is held or untimed.
set instances $::env(FLAT_BOUNDARY)
foreach {name budget direction patterns} $port_groups {
  foreach instance [expr {[llength $instances] ? $instances : {{}}}] {
    set context [expr {$instance eq "" ? "ports" : $instance}]
    set pins {}
    foreach pattern $patterns {
      # OpenSTA stops with "stoi" on a bus pattern such as foo[*] when no
      # bus foo exists. Take that as no match.
      if {$instance eq ""} {
        set command [list get_ports -quiet $pattern]
      } else {
        set command [list get_pins -quiet $instance/$pattern]
      }
      if {[catch $command found]} {
        set found {}
      }
      if {![llength $found]} {
        fail "$name $context" "$pattern matches no pin"
      }
      lappend pins {*}$found
    }
    if {![llength $pins]} {
      continue
    }

    foreach {side delay} {setup max hold min} {
      set ends [find_timing_paths -through $pins -path_delay $delay -sort_by_slack -group_path_count 1]
      if {[llength $ends]} {
        set end [lindex $ends 0]
        record port $name $direction $context $side [$end check_role] [format %.3f [sta::time_sta_ui [$end slack]]] \
          [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]
        continue
      }
      set all_held 1
      foreach pin $pins {
        if {![held $pin [expr {$instance eq ""}]]} {
          set all_held 0
        }
      }
      record port $name $direction $context $side - [expr {$all_held ? "held" : "untimed"}] - -
    }
  }
}

# WORST PATHS
set paths $::env(FLAT_REPORT).paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $paths

record done $label
close $report
puts "FLAT DONE $label with $failures failures"
