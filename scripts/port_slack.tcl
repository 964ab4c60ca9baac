set label $::env(FLAT_LABEL)
set table_file $::env(FLAT_PORT_SLACK)
set instances $::env(FLAT_BOUNDARY)
set trial [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL) eq "1"}]
file delete -force $table_file
set failures 0

proc fail {item detail} {
  global failures label
  puts "FAIL port-slack $label $item: $detail"
  incr failures
}

source [file join [file dirname [info script]] flat_design.tcl]

# Drivers without a wire count only when they have a load, as in
# flat_timing.tcl; an output left open has the net NULL. A trial leaves the
# top without a SPEF, so only the partition's drivers are judged then.
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.(.*)Found (\d+) partially} $annotation -> unannotated listed partial]} {
  fail parasitics "no annotation summary from report_parasitic_annotation"
  set listed ""
  set partial 0
}
set partition_unwired {}
set top_unwired {}
foreach name [regexp -all -inline {\S+} $listed] {
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if {$net eq "NULL" || ([llength $net] && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    continue
  }
  set inside [expr {![llength $instances]}]
  foreach instance $instances {
    if {[string match $instance/* $name]} {
      set inside 1
    }
  }
  lappend [expr {$inside ? "partition_unwired" : "top_unwired"}] $name
}
puts "INFO port-slack $label parasitics: [llength $partition_unwired] loaded drivers without wire in the partition,\
  [llength $top_unwired] in the top, $partial partially annotated"
if {[llength $partition_unwired]} {
  fail parasitics "[llength $partition_unwired] loaded drivers in the partition have no wire ([lrange $partition_unwired 0 4])"
}
if {[llength $top_unwired] && !$trial} {
  fail parasitics "[llength $top_unwired] loaded drivers in the top have no wire ([lrange $top_unwired 0 4])"
}

# CONSTRAINTS
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set checks {setup setup {output setup} setup recovery recovery hold hold {output hold} hold removal removal}

# WORST PATHS
set lines {}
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
      foreach pin $found {
        if {[get_property $pin direction] ne $direction} {
          fail "$name $context" "[get_full_name $pin] is [get_property $pin direction], not $direction"
        }
      }
      lappend pins {*}$found
    }
    if {![llength $pins]} {
      continue
    }

    foreach delay {max min} {
      set worst {}
      foreach end [find_timing_paths -through $pins -path_delay $delay -sort_by_slack \
                     -group_path_count 100000000 -endpoint_path_count 1] {
        set role [$end check_role]
        if {![dict exists $checks $role]} {
          fail "$name $context" "no rebudget rule for a $role check at [get_full_name [$end pin]]"
          continue
        }
        set check [dict get $checks $role]
        if {![dict exists $worst $check]} {
          dict set worst $check $end
        }
      }
      foreach check [lsort [dict keys $worst]] {
        set end [dict get $worst $check]
        set start [[[$end path] start_path] pin]
        lappend lines [list $name $budget $direction $context $check \
          [format %.3f [sta::time_sta_ui [$end slack]]] [get_full_name $start] [get_full_name [$end pin]]]
      }
      if {![dict size $worst]} {
        set all_held 1
        foreach pin $pins {
          if {![held $pin [expr {$instance eq ""}]]} {
            set all_held 0
          }
        }
        lappend lines [list $name $budget $direction $context $delay [expr {$all_held ? "held" : "untimed"}] - -]
      }
    }
  }
}

# TABLE
# Written under a temporary name, so that a failed session leaves no table.
if {!$failures} {
  set table [open $table_file.part w]
  puts $table "# label\t$label"
  puts $table "# sta\t[sta::version]"
  puts $table "# netlists\t$::env(FLAT_NETLISTS)"
  set read {}
  foreach {path spef} $::env(FLAT_SPEFS) {
    lappend read [expr {$path eq "" ? $::env(FLAT_TOP) : $path}]=$spef
  }
  puts $table "# spefs\t[join $read " "]"
  puts $table "# sdc\t$::env(FLAT_SDC)"
  puts $table "# trial\t$trial"
  puts $table [join {group budget direction context check slack startpoint endpoint} \t]
  foreach line $lines {
    puts $table [join $line \t]
  }
  close $table
  file rename -force $table_file.part $table_file
  puts "PORT SLACK DONE $label"
} else {
  puts "PORT SLACK FAILED $label with $failures failures"
  exit 1
}
