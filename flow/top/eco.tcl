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
# A net that the repair creates, or whose pins it changes, has no extracted
# wire and is estimated from placement, which takes the platform's signal
# wire values. On top-route-10 the extracted wire capacitance of the nets
# above 20 fF was 1.29 times that estimate (median; 1.41 at the 75th
# percentile), so the estimate here takes 1.35 times the capacitance, as
# the partition's repair at global route does.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $stream]
close $stream
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance]} {
  error "top eco: setRC.tcl sets no signal wire values"
}
set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * 1.35}]

# SIGN-OFF PARASITICS
# A SPEF of another layout stops the stage.
dict for {corner spef} $::env(ECO_SPEFS) {
  lassign [eco_spef_mismatch $block $spef] missing unmapped
  if {[llength $missing] || [llength $unmapped]} {
    error "top eco: $spef is not of [file tail $::env(ECO_BASE_ODB)]:\
      [llength $missing] names unknown here, [llength $unmapped] routed nets missing"
  }
}
# A port net keeps its name. Once its pins change (a hold buffer after an
# input port), its extraction is left out of the SPEFs that are read.
# Each read_spef replaces a corner's placement estimate whole, so such a
# net, and every net that the repair creates or renames, would be read as
# bare pins. The copy of each SPEF therefore takes their placement
# estimate in its place, from the estimate's kohm and pF into the SPEF's
# own units.
set ::eco_skip [dict create]
proc ::eco_filtered_spef {spef estimate out} {
  set in [open $spef]
  set copy [open $out w]
  fconfigure $in -buffersize 1048576
  fconfigure $copy -buffersize 1048576
  set names [dict create]
  set named [dict create]
  set ids [dict create]
  set drop 0
  while {[gets $in line] >= 0} {
    if {$drop} {
      if {[string match {\*END*} $line]} {
        set drop 0
      }
      continue
    }
    regexp {^\*C_UNIT (\S+) PF} $line -> farads
    regexp {^\*R_UNIT (\S+) OHM} $line -> ohms
    if {[regexp {^\*D_NET (\S+)} $line -> id]} {
      if {[dict exists $ids $id]} {
        set drop 1
        continue
      }
      dict set named [expr {[dict exists $names $id] ? [dict get $names $id] : [string map {\\ {}} $id]}] 1
    }
    if {[regexp {^(\*[0-9]+) (.*)$} $line -> id name]} {
      set name [string map {\\ {}} $name]
      dict set names $id $name
      if {[dict exists $::eco_skip $name]} {
        dict set ids $id 1
      }
    }
    puts $copy $line
  }
  close $in
  if {[dict size $ids] != [dict size $::eco_skip]} {
    error "top eco: $spef names [dict size $ids] of the [dict size $::eco_skip] port nets to leave out"
  }

  # ESTIMATED NETS
  set in [open $estimate]
  fconfigure $in -buffersize 1048576
  set keep 0
  set section ""
  set added 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)} $line -> name total]} {
      set keep [expr {![dict exists $named [string map {\\ {}} $name]]}]
      if {$keep} {
        puts $copy "*D_NET $name [expr {$total / $farads}]"
        incr added
      }
    } elseif {[regexp {^\*([CR]_UNIT) (.*)$} $line -> key unit]
              && $unit ne [dict get {C_UNIT {1 PF} R_UNIT {1 KOHM}} $key]} {
      error "top eco: $estimate gives $key $unit"
    } elseif {!$keep} {
      continue
    } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
      puts $copy $line
    } elseif {$section eq "CAP" && [regexp {^(\S+) (\S+) (\S+)$} $line -> index node value]} {
      puts $copy "$index $node [expr {$value / $farads}]"
    } elseif {$section eq "RES" && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> index from to value]} {
      puts $copy "$index $from $to [expr {$value * 1000 / $ohms}]"
    } else {
      puts $copy $line
    }
  }
  close $in
  close $copy
  return $added
}
# estimate_parasitics writes one file a corner, named after the corner.
proc ::eco_read_parasitics {} {
  set estimate [file join $::env(RESULTS_DIR) eco_estimate.spef]
  estimate_parasitics -placement -spef_file $estimate
  dict for {corner spef} $::env(ECO_SPEFS) {
    set copy [file join $::env(RESULTS_DIR) eco_$corner.spef]
    set added [::eco_filtered_spef $spef [file rootname $estimate]_$corner.spef $copy]
    read_spef -corner $corner $copy
  }
  puts "top eco: $added nets take their placement estimate"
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

proc ::eco_report {tag} {
  foreach corner [dict keys $::env(ECO_SPEFS)] {
    set scene [sta::find_scene $corner]
    puts [format "top eco %s: %s setup %.3f ns, hold %.3f ns" $tag $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  puts "top eco $tag: [sta::endpoint_violation_count max] setup and\
    [sta::endpoint_violation_count min] hold endpoints below zero,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
eco_report before
report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {capacitance slew fanout}

# STATE BEFORE THE EDITS
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getId] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc ::eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getId]:[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getId] [::eco_net_pins $net]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# EXTRACTED WIRES AFTER EACH REPAIR
# After each edit a net whose pins changed (a buffer at its driver or
# loads, swapped pins) is renamed, every net is estimated from placement,
# and the SPEFs are read again. A resized cell's nets so get their
# extracted wires back, and a changed net takes its placement estimate,
# since no extraction names it any more. Port nets keep their names and
# are left out of the SPEFs instead.
set ::eco_prefix $::env(ECO_PREFIX)
set ::eco_renamed 0
set ::eco_round_names {}
set ::eco_round_skips {}
proc ::eco_refresh {block connections} {
  foreach net [$block getNets] {
    set id [$net getId]
    if {![dict exists $connections $id] || [string match ${::eco_prefix}_* [$net getName]]
        || [dict get $connections $id] eq [::eco_net_pins $net]} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      set name [string map {\\ {}} [$net getName]]
      if {![dict exists $::eco_skip $name]} {
        lappend ::eco_round_skips $name
      }
      dict set ::eco_skip $name 1
    } else {
      lappend ::eco_round_names [list $net [$net getName]]
      $net rename ${::eco_prefix}_net_$::eco_renamed
      incr ::eco_renamed
    }
  }
  eco_read_parasitics
}

# A buffer is inserted only with every net estimated: with extracted
# parasitics read on top of the estimate, insert_buffer stops with EST-0104
# (inconsistent parasitics state). The caller times the result only after
# eco_refresh.
proc ::eco_insert_begin {} {
  estimate_parasitics -placement
}

# WEAK DRIVERS
# A logic cell of drive 1 or 2 with no stronger variant in the library
# (o21ai_1, nand3b_1, a22oi_1, a21oi_2 and others) cannot be sized up.
# Where one drives 20 fF of wire or more on a failing path, a buffer goes
# beside it (buf_8 from 60 fF). On top-eco-1 three such cells put 1.9 ns
# into the worst path, and an o21ai_1 on 96 fF put 1.15 ns into the
# header FIFO's. The five worst paths to each endpoint below the setup
# margin are read, and the pass repeats after each sizing round, since the
# worst path then moves to another bit of the same logic.
proc ::eco_path_slack {end} {
  expr {[$end slack] * 1e9}
}
proc ::eco_strongest {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base size]} {
    return 1
  }
  foreach cell [get_lib_cells -quiet */${base}_*] {
    if {[regexp {_([0-9]+)$} [get_name $cell] -> other] && $other > $size} {
      return 0
    }
  }
  return 1
}
set ::eco_weak 0
proc ::eco_buffer_weak {min_cap_ff slack_max} {
  set nets [dict create]
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 5 \
                 -slack_max $slack_max] {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output" || [sta::is_clock $pin]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master]
          || ![regexp {_[12]$} $master] || ![::eco_strongest $master]} {
        continue
      }
      set net [$pin net]
      set cap 0.0
      foreach corner [dict keys $::env(ECO_SPEFS)] {
        set cap [expr {max($cap, [$net wire_capacitance [sta::find_scene $corner] max] * 1e15)}]
      }
      if {$cap >= $min_cap_ff && ![[sta::sta_to_db_net $net] isDoNotTouch]} {
        dict set nets [sta::get_full_name $net] [list $net $inst $cap]
      }
    }
  }
  ::eco_insert_begin
  dict for {name entry} $nets {
    lassign $entry net inst cap
    set cell [expr {$cap >= 60 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    lassign [$inst getLocation] x y
    insert_buffer -net $net -buffer_cell $cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${::eco_prefix}_weak_ -net_name ${::eco_prefix}_weak_
    puts [format "top eco: %s after %s (%s, %.1f fF of wire)" $cell [$inst getName] \
      [[$inst getMaster] getName] $cap]
    incr ::eco_weak
  }
  return [dict size $nets]
}

# SETUP
# Rounds of weak-driver buffers, then sizing and pin swaps, while the worst
# setup slack over both corners lies below the margin and still improves.
# Changed nets are timed on their placement estimate, which reads shorter
# than their routed wires, so a second pass starts from sign-off's
# extraction of the first. The resizer's own
# buffering is left out: it rebuilds a net from global routes, which a
# routed database read back does not have (RSZ-0074).
proc ::eco_setup_wns {} {
  expr {[sta::worst_slack_cmd max] * 1e9}
}

# A sizing round that reads worse than the timing before it is undone, and
# the loop ends: every cell gets back the master and the input nets that it
# had before the round (sizing, swapped pins), and every renamed net its
# name. The round's weak-driver buffers stay.
proc ::eco_round_begin {block} {
  set ::eco_round_names {}
  set ::eco_round_skips {}
  set ::eco_round_cells [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      lappend pins [$iterm getMTerm] [$iterm getNet]
    }
    dict set ::eco_round_cells [$inst getId] [list [$inst getMaster] $pins]
  }
}
proc ::eco_round_undo {block connections} {
  set resized 0
  set reconnected 0
  foreach inst [$block getInsts] {
    set id [$inst getId]
    if {![dict exists $::eco_round_cells $id]} {
      error "top eco: [$inst getName] is new in a sizing round"
    }
    lassign [dict get $::eco_round_cells $id] master pins
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr resized
    }
    foreach {mterm net} $pins {
      set iterm [$inst getITerm $mterm]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        if {$net ne "NULL"} {
          $iterm connect $net
        }
        incr reconnected
      }
    }
  }
  foreach entry [lreverse $::eco_round_names] {
    lassign $entry net name
    $net rename $name
  }
  foreach name $::eco_round_skips {
    dict unset ::eco_skip $name
  }
  puts "top eco: sizing round undone, $resized cells sized back, $reconnected pins connected back"
  ::eco_refresh $block $connections
}

set wns [::eco_setup_wns]
for {set round 1} {$round <= 8 && $wns < $::env(ECO_SETUP_MARGIN)} {incr round} {
  set weak [::eco_buffer_weak 20 $::env(ECO_SETUP_MARGIN)]
  ::eco_refresh $block $connections
  set previous $wns
  set buffered [::eco_setup_wns]
  ::eco_round_begin $block
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap" \
    -skip_last_gasp -verbose
  ::eco_refresh $block $connections
  eco_report "setup round $round ($weak weak drivers buffered)"
  set wns [::eco_setup_wns]
  if {$wns < $buffered} {
    ::eco_round_undo $block $connections
    set wns [::eco_setup_wns]
    eco_report "setup round $round undone"
    puts [format "top eco: setup round %d undone, %.3f ns against %.3f ns after its buffers and %.3f ns before them" \
      $round $wns $buffered $previous]
    break
  }
  if {$wns < $previous + 0.005} {
    break
  }
}
puts "top eco: $::eco_weak weak drivers buffered"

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
    -buffer_name ${::eco_prefix}_load_ -net_name ${::eco_prefix}_load_]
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
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill.sdc 6_final.sdc} {
  file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/$name
}

# TIMING OF THE RESULT
# The figures above read every net that the repair created or renamed as
# bare pins, since each read_spef replaces a corner's estimate whole
# (top-eco-4: +0.107 ns here after eco2, -0.074 ns at sign-off). The routed
# result is therefore extracted and timed again as sign-off does, after
# write_db, so that the database keeps its own cut resistances.
# Sign-off takes the cut resistances from the tech LEF (20 ohm for Via1 to
# Via4, ten times the database's) and scales the nominal rules'
# capacitance by 1.12 at the slow corner and 0.88 at the fast one.
set stream [open $::env(TECH_LEF)]
set lef [read $stream]
close $stream
set layer ""
foreach line [split $lef \n] {
  regsub {#.*} $line {} line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
      $cut setResistance $ohms
    }
  }
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set extracted [file join $::env(RESULTS_DIR) eco_routed.spef]
write_spef $extracted
set stream [open $extracted]
set text [read $stream]
close $stream

# CORNERS
foreach corner [dict keys $::env(ECO_SPEFS)] {
  set copy [file join $::env(RESULTS_DIR) eco_routed_$corner.spef]
  set stream [open $copy w]
  puts -nonewline $stream [string map \
    [list "*C_UNIT 1 PF" "*C_UNIT [dict get {slow 1.12 fast 0.88} $corner] PF"] $text]
  close $stream
  read_spef -corner $corner $copy
}
eco_report routed
report_checks -path_delay max -group_path_count 3 -format end -digits 3
