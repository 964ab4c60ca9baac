# TOP ECO
# Timing repair of the routed top on the parasitics that sign-off extracts
# from it, as a stage of its own on 6_final.odb. Cells are sized, paths
# are buffered, nets over the slew or capacitance limit get a buffer at
# their driver, hold misses get delay cells, and only the nets whose pins
# changed are routed again. The stage may run more than once, each pass on
# the last one's result and the SPEFs that sign-off extracts from it;
# ECO_PREFIX names each pass's new cells and renamed nets.
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] ../group/eco_check.tcl]
source [file join [file dirname [info script]] ../common/eco_repair.tcl]
set ::eco_tag "top eco"
set ::eco_prefix $::env(ECO_PREFIX)

# LIBRARIES AND LAYOUT
set corners [dict keys $::env(ECO_SPEFS)]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# WIRES OF CHANGED NETS
# Estimated at 1.35 times the platform's capacitance (eco_repair.tcl).
::eco_scale_wires

# SIGN-OFF PARASITICS
# A SPEF of another layout stops the stage.
dict for {corner spef} $::env(ECO_SPEFS) {
  lassign [eco_spef_mismatch $block $spef] missing unmapped
  if {[llength $missing] || [llength $unmapped]} {
    error "top eco: $spef is not of [file tail $::env(ECO_BASE_ODB)]:\
      [llength $missing] names unknown here, [llength $unmapped] routed nets missing"
  }
}

# CONSTRAINTS
# The flow SDC with the tree built, as after the clock tree. The SPEF is
# read after the SDC as well, since timing the design for the mean clock
# arrival reduces the nets that it has seen by then. The placement
# estimate comes first: it makes placement the source from which the
# repair estimates the nets that it changes. (top-eco-1, without it, read
# -0.189 ns after sizing where sign-off read -0.598 ns on its result; the
# cause of that gap was not settled.)
estimate_parasitics -placement
eco_read_parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
eco_read_parasitics

eco_report before
report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {capacitance slew fanout}

# STATE BEFORE THE EDITS
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getId] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getId] [::eco_net_pins $net]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# SETUP
# Weak-driver buffers and sizing rounds (eco_repair.tcl, SETUP).
::eco_setup_rounds $block $connections

# SLEW AND LOAD
# A net still over either limit gets a strong buffer beside its driver.
# The group pins and the SRAM pins are left to their own cells.
set heavy [dict create]
foreach check {max_slew max_capacitance} {
  sta::redirect_string_begin
  report_check_types -$check -violators -no_line_splits
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "top eco: $check names $name, which is not a pin"
      }
      set net [$pin net]
      if {$net ne "NULL" && $net ne ""} {
        dict set heavy [sta::get_full_name $net] $net
      }
    }
  }
}
set index 0
if {[dict size $heavy]} {
  ::eco_insert_begin
}
dict for {name net} $heavy {
  set driver [lindex [sta::net_driver_pins $net] 0]
  if {$driver eq "" || [$driver is_top_level_port]} {
    puts "top eco: $name has no cell driver, left"
    continue
  }
  set driver_inst [sta::sta_to_db_inst [$driver instance]]
  if {[[$driver_inst getMaster] isBlock] || [[sta::sta_to_db_net $net] isDoNotTouch]} {
    puts "top eco: $name is driven by a macro or is dont_touch, left"
    continue
  }
  lassign [$driver_inst getLocation] x y
  set buffer [insert_buffer -net $net -buffer_cell sg13g2_buf_8 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${::eco_prefix}_load_ -net_name ${::eco_prefix}_load_net_]
  set buffer [sta::sta_to_db_inst $buffer]
  $buffer rename ${::eco_prefix}_load_$index
  [[$buffer findITerm A] getNet] rename ${::eco_prefix}_load_${index}_in
  puts "top eco: buffered $name after [sta::get_full_name $driver]"
  incr index
}

::eco_refresh $block $connections
eco_report buffered

# USEFUL SKEW
# Sizing and buffering leave the word order's select a few tens of ps
# short, and its capture registers are clocked early: on top-route-13
# value[14][14] at 3.950 ns against 4.644 ns at the launching fresh, 0.385
# ns after the common path's pessimism is removed (slow corner). A flop
# whose D pin is still below the margin on such a path gets a buffer on its
# own clock pin, where the paths from the flop keep 0.4 ns of setup beyond
# the margin and its D pin 0.15 ns of hold. Hold repair follows.
proc ::eco_clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "top eco: [sta::get_full_name $pin] has no clock arrival ($arrival)"
  }
  return $arrival
}
proc ::eco_worst_slack {args} {
  set slack 1e3
  foreach end [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {min($slack, [::eco_path_slack $end])}]
  }
  return $slack
}
proc ::eco_skew_cells {} {
  set flops [dict create]
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                 -slack_max $::env(ECO_SETUP_MARGIN)] {
    set pin [[$end path] pin]
    set start [get_property $end startpoint]
    if {[$pin is_top_level_port] || ![string match */D [sta::get_full_name $pin]]
        || [$start is_top_level_port]} {
      continue
    }
    set launch [sta::find_pin [sta::get_full_name [$start instance]]/CLK]
    set flop [sta::get_full_name [$pin instance]]
    if {$launch ne "" && $launch ne "NULL" && ![dict exists $flops $flop]} {
      dict set flops $flop [list $pin $launch [::eco_path_slack $end]]
    }
  }
  set chosen {}
  dict for {flop entry} $flops {
    lassign $entry pin launch setup
    set clock_pin [sta::find_pin $flop/CLK]
    if {$clock_pin eq "" || $clock_pin eq "NULL"} {
      puts "top eco: no skew cell at $flop, which has no CLK pin"
      continue
    }
    set early [expr {[::eco_clock_arrival $launch] - [::eco_clock_arrival $clock_pin]}]
    set onward [::eco_worst_slack -path_delay max -from $clock_pin]
    set hold [::eco_worst_slack -path_delay min -to $pin]
    set ok [expr {$early > 0.1 && $onward > $::env(ECO_SETUP_MARGIN) + 0.4 && $hold > 0.15
                  && ![[sta::sta_to_db_net [$clock_pin net]] isDoNotTouch]}]
    puts [format "top eco: %s skew cell at %s, setup %.3f ns, clocked %.3f ns before its launch,\
      %.3f ns of setup onward, %.3f ns of hold" [expr {$ok ? "a" : "no"}] \
      [sta::get_full_name $pin] $setup $early $onward $hold]
    if {$ok} {
      lappend chosen $clock_pin
    }
  }
  if {[llength $chosen]} {
    ::eco_insert_begin
  }
  foreach clock_pin $chosen {
    set inst [sta::sta_to_db_inst [$clock_pin instance]]
    lassign [$inst getLocation] x y
    insert_buffer -net [$clock_pin net] -load_pins [list $clock_pin] \
      -buffer_cell sg13g2_buf_2 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${::eco_prefix}_skew_ -net_name ${::eco_prefix}_skew_
  }
  return [llength $chosen]
}
for {set round 1} {$round <= 2 && [::eco_setup_wns] < $::env(ECO_SETUP_MARGIN)} {incr round} {
  set cells [::eco_skew_cells]
  if {!$cells} {
    break
  }
  ::eco_refresh $block $connections
  eco_report "skew round $round ($cells clock pins delayed)"
}

# HOLD
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
::eco_refresh $block $connections
eco_report repaired

# HOLD CELLS
# The resizer's hold repair can leave an endpoint that this view still
# reads below zero: on top-eco-3, link_data[33] into the link FIFO read
# -0.003 ns before and after it, and -0.007 ns at sign-off. Each flop's D
# pin still below zero then gets a delay cell in front of it, where
# its setup slack leaves 1 ns for the cell (sg13g2_dlygate4sd3_1 put
# 0.26 ns into that path at the fast corner).
# The paths of one search are read out before the next search, which
# frees them.
proc ::eco_hold_cells {} {
  set ends {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                 -slack_max 0] {
    lappend ends [list [[$end path] pin] [::eco_path_slack $end]]
  }
  set pins [dict create]
  foreach entry $ends {
    lassign $entry pin slack
    set name [sta::get_full_name $pin]
    if {[$pin is_top_level_port] || ![string match */D $name]
        || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      puts "top eco: hold at $name is left to the resizer"
      continue
    }
    set setup [lindex [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
    if {$setup eq ""} {
      error "top eco: $name has no setup path"
    }
    set setup [::eco_path_slack $setup]
    if {$setup < $::env(ECO_SETUP_MARGIN) + 1.0} {
      puts [format "top eco: no delay cell at %s, setup slack %.3f ns" $name $setup]
      continue
    }
    dict set pins $name [list $pin $slack]
  }
  if {[dict size $pins]} {
    ::eco_insert_begin
  }
  dict for {name entry} $pins {
    lassign $entry pin slack
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    insert_buffer -net [$pin net] -load_pins [list $pin] -buffer_cell sg13g2_dlygate4sd3_1 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${::eco_prefix}_hold_ -net_name ${::eco_prefix}_hold_
    puts [format "top eco: delay cell before %s (hold %.3f ns)" $name $slack]
  }
  return [dict size $pins]
}
if {[::eco_hold_cells]} {
  ::eco_refresh $block $connections
  eco_report "delay cells"
}
puts "top eco: $::eco_renamed nets renamed and [dict size $::eco_skip] port nets left out of the SPEFs\
  to keep the repair's estimate"

# PLACEMENT
# Only new and resized cells may move. The detailed placer honours the L
# outlines itself; check_placement takes each group as its box, so it runs
# with the groups hidden, and the own outline check follows.
set locked {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[dict exists $before $id] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $id] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
hide_outlines
check_placement -verbose
restore_outlines
source [file join [file dirname [info script]] ../../scripts/check_l_overlap.tcl]
global_connect

# CHANGES
set added 0
set resized 0
set touched [dict create]
foreach inst [$block getInsts] {
  set id [$inst getId]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $id]} {
    incr added
  } else {
    lassign [dict get $before $id] old location orient
    if {$old ne $master} {
      incr resized
    } elseif {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getId] $net
    }
  }
}
foreach net [$block getNets] {
  set id [$net getId]
  if {![dict exists $connections $id] || [dict get $connections $id] ne [::eco_net_pins $net]} {
    dict set touched $id $net
  }
}
puts "top eco: $added cells added, $resized resized, [dict size $touched] nets to route again"

# ROUTING
dict for {id net} $touched {
  if {[$net isDoNotTouch]} {
    error "top eco: dont_touch net [$net getName] was changed"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each reroute after a repair found violations on other nets (top-eco-1:
# 17, 3, 5 and 5), so the repair works to a ratio 20% below the limit and
# gets five rounds.
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$route_args
  incr rounds
}

# FILL
# filler_placement itself honours the outlines; the placement check that
# follows runs with the groups hidden, as in the flow's fill step.
filler_placement $::env(FILL_CELLS)
hide_outlines
check_placement -verbose
restore_outlines
source [file join [file dirname [info script]] ../../scripts/check_l_overlap.tcl]
global_connect

# RESULT CHECKS
# A net can come out of the route with no wire at all (clk on top-route-13,
# its only load untouched by the edits). Such nets are marked changed for
# the global router by reconnecting a pin, and routed once more. The
# stage stops if any is still open.
proc ::eco_open_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open $net
    }
  }
  return $open
}
set open [::eco_open_nets $block]
if {[llength $open]} {
  foreach net $open {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName], [$inst getPlacementStatus])"
    }
    puts "top eco: [$net getName] has no wire after the route, touched [dict exists $touched [$net getId]],\
      [llength [$net getGuides]] guides, type [$net getSigType], pins [join $pins {, }]"
  }
  global_route -start_incremental
  foreach net $open {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  set open [::eco_open_nets $block]
}
if {[llength $open]} {
  set names {}
  foreach net [lrange $open 0 9] {
    lappend names [$net getName]
  }
  error "top eco: [llength $open] nets without wires: $names"
}
set violations [check_antennas]
puts "top eco: $violations antenna violations after $rounds repairs"

# RESULT
::eco_check_names $block
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill.sdc 6_final.sdc} {
  file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/$name
}

# TIMING OF THE RESULT
# Extracted and timed again as sign-off does (eco_repair.tcl).
::eco_routed_timing
