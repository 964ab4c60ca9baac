# GROUP ECO
# Timing repair of the routed group on the parasitics that sign-off
# extracts from it, in an ORFS variant of its own (flow/eco.mk): port
# buffer names that the timer cannot match to its SPEF, nets over the slew
# limit, setup by weak-driver buffers and sizing (flow/common/eco_repair.tcl),
# and hold. Only the nets whose pins changed are routed again, and the
# routed result is extracted and timed as sign-off does.
source [file join [file dirname [info script]] eco_check.tcl]
source [file join [file dirname [info script]] ../common/eco_repair.tcl]
set ::eco_tag "eco"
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
# The repair reads the parasitics that sign-off extracted from this very
# layout. A SPEF of another layout stops the stage.
dict for {corner spef} $::env(ECO_SPEFS) {
  lassign [eco_spef_mismatch $block $spef] missing unmapped
  if {[llength $missing] || [llength $unmapped]} {
    error "eco: $spef is not of [file tail $::env(ECO_BASE_ODB)]:\
      [llength $missing] names unknown here, [llength $unmapped] routed nets missing"
  }
}

# Bare brackets in the port buffers' names come back from the SPEF
# escaped, so the buffers carry the escaped name while the SPEF is read
# and their nets stay annotated. They get their final names below.
set bracketed [eco_bracket_insts $block]
foreach name $bracketed {
  [$block findInst $name] rename [string map {[ \\[ ] \\]} $name]
}

# CONSTRAINTS
# The flow SDC with the tree built, as after the clock tree. Placement is
# estimated first, so that the repair estimates from it each net that it
# changes, and the SPEFs take the place of the estimate for every net that
# they name (eco_repair.tcl). They are read again after the SDC, since
# timing the design for the mean clock arrival reduces the nets that it
# has seen by then. Without the estimate, closing-2's ECO read +0.116 ns
# after sizing seven cells, and sign-off read -0.461 ns on its result.
estimate_parasitics -placement
eco_read_parasitics
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
set_propagated_clock [all_clocks]
eco_read_parasitics

eco_report before
report_check_types -max_slew -violators -no_line_splits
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

# SLEW
# Each net over the slew limit gets a buffer beside its driver, which then
# drives only the stub to it.
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set text [sta::redirect_string_end]
set slew_nets [dict create]
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set net [[sta::find_pin $name] net]
    dict set slew_nets [sta::get_full_name $net] $net
  }
}
set index 0
if {[dict size $slew_nets]} {
  ::eco_insert_begin
}
dict for {name net} $slew_nets {
  set driver [lindex [sta::net_driver_pins $net] 0]
  lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
  set buffer [insert_buffer -net $net -buffer_cell sg13g2_buf_4 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_slew_ -net_name eco_slew_net_]
  # The resizer numbers the names that it is given.
  set buffer [sta::sta_to_db_inst $buffer]
  $buffer rename eco_slew_$index
  [[$buffer findITerm A] getNet] rename eco_slew_${index}_in
  puts "eco: buffered $name after [sta::get_full_name $driver]"
  incr index
}
::eco_refresh $block $connections

# SETUP
# Weak-driver buffers and sizing rounds (eco_repair.tcl, SETUP). On
# closing-2 the slow corner missed by 0.461 ns at sign-off, from
# u_xbar.map_copies[3].select[0] to u_xbar.ch_out[26]: a nor2b_2 on
# 235 fF, a nor2_2 on 150 fF and an a221oi_1 on 70 fF, none of which has
# a stronger variant, put 3.7 ns into that path.
::eco_setup_rounds $block $connections

# HOLD
# The margin leaves room for the wires that the new cells still lack here.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
::eco_refresh $block $connections
eco_report repaired

# PLACEMENT
# Only new and resized cells may move.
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
check_placement -verbose
global_connect

# CHANGES
set added 0
set resized 0
set touched [dict create]
foreach inst [$block getInsts] {
  set id [$inst getId]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $id]} {
    puts "eco: added [$inst getName] $master"
    incr added
  } else {
    lassign [dict get $before $id] old location orient
    if {$old ne $master} {
      puts "eco: resized [$inst getName] $old to $master"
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
puts "eco: $added cells added, $resized resized, [dict size $touched] nets to route again"

# ROUTING
# The wires of every touched net go, so that the router draws them anew.
dict for {id net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Rerouted nets can break the ratios again, as in the flow's own loop.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

# NAMES
foreach name $bracketed {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {![regexp {^(.*)\[([0-9]+)\]_buf$} $name -> port bit]} {
    error "eco: no rule for the name $name"
  }
  set new ${port}_${bit}_buffer
  if {[$block findInst $new] ne "NULL"} {
    error "eco: $new already exists"
  }
  $inst rename $new
  puts "eco: renamed $name to $new"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# RESULT CHECKS
set names [eco_bracket_insts $block]
if {[llength $names]} {
  error "eco: instance names with a bare bracket remain: $names"
}
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "eco: [llength $open] nets without wires: [lrange $open 0 9]"
}
set violations [check_antennas]
puts "eco: $violations antenna violations after $rounds repairs"

# RESULT
::eco_check_names $block
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill.sdc 6_final.sdc} {
  file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/$name
}

# TIMING OF THE RESULT
# Extracted and timed again as sign-off does (eco_repair.tcl).
::eco_routed_timing
