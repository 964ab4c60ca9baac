# ECO REPAIR ON SIGN-OFF PARASITICS
# What the ECOs of the top (flow/top/eco.tcl) and of the partition
# (flow/group/eco.tcl) share: the routed layout is timed on the SPEFs that
# sign-off extracted from it, each net that an edit changes takes its
# placement estimate in their place, weak drivers are buffered and cells
# sized in rounds, a round that reads worse is undone, and the routed
# result is extracted and timed again as sign-off does. The caller sets
# ::eco_tag (the messages' prefix) and ::eco_prefix (the names of new
# cells and renamed nets); ECO_SPEFS, ECO_SETUP_MARGIN, RESULTS_DIR,
# TECH_LEF and RCX_RULES come from the environment.

# WIRES OF CHANGED NETS
# A net that the repair creates, or whose pins it changes, has no extracted
# wire and is estimated from placement, which takes the platform's signal
# wire values. On top-route-10 the extracted wire capacitance of the nets
# above 20 fF was 1.29 times that estimate (median; 1.41 at the 75th
# percentile), so the estimate here takes 1.35 times the capacitance, as
# the partition's repair at global route does.
proc ::eco_scale_wires {} {
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $stream]
  close $stream
  if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance]} {
    error "$::eco_tag: setRC.tcl sets no signal wire values"
  }
  set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * 1.35}]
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
    error "$::eco_tag: $spef names [dict size $ids] of the [dict size $::eco_skip] port nets to leave out"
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
      error "$::eco_tag: $estimate gives $key $unit"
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
  puts "$::eco_tag: $added nets take their placement estimate"
}

# REPORT
proc ::eco_report {tag} {
  foreach corner [dict keys $::env(ECO_SPEFS)] {
    set scene [sta::find_scene $corner]
    puts [format "$::eco_tag %s: %s setup %.3f ns, hold %.3f ns" $tag $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  puts "$::eco_tag $tag: [sta::endpoint_violation_count max] setup and\
    [sta::endpoint_violation_count min] hold endpoints below zero,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# PINS OF A NET
# NAMES
# The resizer numbers the cells and the nets that it names from separate
# counts, so a buffer and a net can come out with the same name (closing-2's
# first run of this repair: cell and net eco_weak_7463), which the
# written netlist cannot hold. Nets take names of their own, and the
# result is checked before it is written.
proc ::eco_name_clashes {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] 1
  }
  set clashes {}
  foreach inst [$block getInsts] {
    if {[dict exists $nets [$inst getName]]} {
      lappend clashes [$inst getName]
    }
  }
  return $clashes
}
proc ::eco_check_names {block} {
  set clashes [::eco_name_clashes $block]
  if {[llength $clashes]} {
    error "$::eco_tag: [llength $clashes] cells share a net's name: [lrange $clashes 0 9]"
  }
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

# EXTRACTED WIRES AFTER EACH REPAIR
# After each edit a net whose pins changed (a buffer at its driver or
# loads, swapped pins) is renamed, every net is estimated from placement,
# and the SPEFs are read again. A resized cell's nets so get their
# extracted wires back, and a changed net takes its placement estimate,
# since no extraction names it any more. Port nets keep their names and
# are left out of the SPEFs instead.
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
      -buffer_name ${::eco_prefix}_weak_ -net_name ${::eco_prefix}_weak_net_
    puts [format "$::eco_tag: %s after %s (%s, %.1f fF of wire)" $cell [$inst getName] \
      [[$inst getMaster] getName] $cap]
    incr ::eco_weak
  }
  return [dict size $nets]
}

# SETUP
# Rounds of weak-driver buffers, then sizing and pin swaps, while the worst
# setup slack over the corners of ECO_SPEFS lies below the margin and still
# improves. Changed nets are timed on their placement estimate, which reads
# shorter than their routed wires; the result is timed again on its own
# extraction at the end (TIMING OF THE RESULT). The resizer's own buffering
# is left out: it rebuilds a net from global routes, which a routed
# database read back does not have (RSZ-0074).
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
      error "$::eco_tag: [$inst getName] is new in a sizing round"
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
  puts "$::eco_tag: sizing round undone, $resized cells sized back, $reconnected pins connected back"
  ::eco_refresh $block $connections
}

# The rounds. Returns the worst setup slack at their end.
proc ::eco_setup_rounds {block connections} {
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
      puts [format "$::eco_tag: setup round %d undone, %.3f ns against %.3f ns after its buffers and %.3f ns before them" \
        $round $wns $buffered $previous]
      break
    }
    if {$wns < $previous + 0.005} {
      break
    }
  }
  puts "$::eco_tag: $::eco_weak weak drivers buffered"
  return $wns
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
proc ::eco_routed_timing {} {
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
      [list "*C_UNIT 1 PF" "*C_UNIT [dict get {slow 1.12 fast 0.88 typ 1} $corner] PF"] $text]
    close $stream
    read_spef -corner $corner $copy
  }
  eco_report routed
  report_checks -path_delay max -group_path_count 3 -format end -digits 3
}
