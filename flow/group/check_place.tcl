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

# Output of a command, printed and returned.
proc captured {command} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $command} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    append output "\nERROR $message"
  }
  return $output
}

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# CONSTRAINTS AS WRITTEN
# Every object that the flow SDC names must exist in the placed design.
set output [captured {read_sdc $::env(GROUP_SDC)}]
set unmatched [regexp -all -inline -line {^.*(?:not found|ERROR).*$} $output]
verdict sdc_matches [expr {![llength $unmatched]}] \
  "[llength $unmatched] names in $::env(GROUP_SDC) match nothing [lrange $unmatched 0 3]"

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
set output [captured {check_setup -verbose}]
set warnings [regexp -all -inline -line {^.*(?:Warning|unconstrained|ERROR).*$} $output]
verdict constrained [expr {![llength $warnings]}] \
  "check_setup [lrange $warnings 0 3]"

# LEGAL MACROS AND CELLS
set output [captured {check_placement -verbose}]
set violations [regexp -all -inline -line {^.*(?:ERROR|violation|Violation).*$} $output]
verdict placement_legal [expr {![llength $violations]}] "check_placement [lrange $violations 0 3]"

set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
verdict macros_fixed [expr {![llength $bad]}] "SRAMs fixed at R0 or MX [lrange $bad 0 3]"

# SUPPLIES
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {![llength $open]}] "[llength $open] supply pins off VDD and VSS [lrange $open 0 3]"

foreach net {VDD VSS} {
  set output [captured [list check_power_grid -net $net]]
  set faults [regexp -all -inline -line {^.*(?:ERROR|unconnected|Unconnected|floating|Floating).*$} $output]
  verdict grid_$net [expr {![llength $faults]}] "check_power_grid [lrange $faults 0 3]"
}

puts "check_place: $failures rules failed"
exit [expr {$failures ? 1 : 0}]
