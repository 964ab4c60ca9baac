set failures 0
set label $::env(FLAT_LABEL)
set report [open $::env(FLAT_REPORT) w]
file delete -force $::env(FLAT_REPORT).paths

proc verdict {item ok detail} {
  global failures label report
  set line "[expr {$ok ? "PASS" : "FAIL"}] flat-timing $label $item: $detail"
  puts $line
  puts $report $line
  if {!$ok} {
    incr failures
  }
}

proc slack_of {paths} {
  if {![llength $paths]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

source [file join [file dirname [info script]] flat_design.tcl]

# A driver without any wire in the SPEF counts only when it has a load, since
# unused inputs and the tree's dummy loads have no wire. Partial annotation is
# counted and not judged, because the final netlist leaves out the antenna
# diodes that the SPEF still names on those nets.
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
puts $report $annotation
if {![regexp {Found (\d+) unannotated drivers.(.*)Found (\d+) partially} $annotation -> unannotated listed partial]} {
  verdict parasitics 0 "no annotation summary from report_parasitic_annotation"
} else {
  set loaded {}
  foreach name [regexp -all -inline {\S+} $listed] {
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  verdict parasitics [expr {![llength $loaded]}] \
    "[llength $loaded] drivers with loads and no wire[expr {[llength $loaded] ? " ([lrange $loaded 0 4])" : ""}], [expr {$unannotated - [llength $loaded]}] without loads or wire, $partial partially annotated"
}

# CONSTRAINTS
# The trees are built, so the SDC's port budgets count from the mean
# arrival of propagated clocks.
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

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
if {![dict size $totals]} {
  verdict clocks 0 "no constrained endpoint"
}
foreach key [lsort [dict keys $totals]] {
  lassign [dict get $totals $key] worst total failing endpoints
  verdict [join $key " "] [expr {$worst >= 0}] \
    [format "WNS %.3f ns, TNS %.3f ns, %d of %d endpoints failing" $worst $total $failing $endpoints]
}

# PARTITION BOUNDARY
# Worst slack of every path through a port group of the partition, over all
# its instances, or through the ports when the partition stands alone.
set instances $::env(FLAT_BOUNDARY)
foreach prefix {wr_ cr_ seq_ cfg_ st_ ch_ scan_} {
  foreach {check delay} {setup max hold min} {
    set worst ""
    set where ""
    set found 0
    foreach instance [expr {[llength $instances] ? $instances : {{}}}] {
      if {$instance eq ""} {
        set pins [get_ports -quiet ${prefix}*]
      } else {
        set pins [get_pins -quiet $instance/${prefix}*]
      }
      incr found [llength $pins]
      if {![llength $pins]} {
        continue
      }
      set slack [slack_of [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]]
      puts $report "$prefix $check [expr {$instance eq "" ? "ports" : $instance}]: [expr {$slack eq "" ? "no timed path" : $slack}]"
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
        set where [expr {$instance eq "" ? "ports" : $instance}]
      }
    }
    if {!$found} {
      verdict "$check ${prefix}*" 0 "no pins match ${prefix}* on [expr {[llength $instances] ? $instances : "the ports"}]"
    } elseif {$worst eq ""} {
      verdict "$check ${prefix}*" 0 "no timed path through $found pins"
    } else {
      verdict "$check ${prefix}*" [expr {$worst >= 0}] [format "worst slack %.3f ns at %s" $worst $where]
    }
  }
}

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $::env(FLAT_REPORT).paths
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} >> $::env(FLAT_REPORT).paths

close $report
puts "FLAT DONE $label with $failures failures"
