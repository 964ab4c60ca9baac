set block [ord::get_db_block]

# SCAN CELLS BY LOCATION
# The top's own flops form four chains, scan_in[k] to scan_out[k]. Cells are
# taken in a serpentine over horizontal bands, so that each chain covers one
# part of the hub and its links stay short.
set band [ord::microns_to_dbu 50.0]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flops [lmap entry $flops {lindex $entry 2}]
set chains 4
if {[llength $flops] < $chains} {
  error "scan_stitch: only [llength $flops] scan cells"
}

# Net that a port reaches through the buffers that buffer_ports put in.
proc port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  while {[llength [$net getITerms]] == 1} {
    set load [lindex [$net getITerms] 0]
    set inst [$load getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || ![$load isInputSignal]} {
      break
    }
    set net [[$inst findITerm X] getNet]
  }
  return $net
}

set scan_enable [port_net $block scan_en]

# A reset synchronizer's first stage takes its D from a port, through the
# port buffer at most. A chain that ended on it would hand a metastable bit
# to scan_out.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# A driver that is left with nothing to drive goes, and so does the cone
# behind it (the tie cell behind a buffer).
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 1} {
        remove_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# A register without reset has its RESET_B on a tie cell. A chain that
# ended on one would leave scan_out unknown after reset in mode func, since
# its last bit is never cleared (the four-state run on top-eco-1).
proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc chain_end {inst} {
  expr {![first_stage $inst] && [has_reset $inst]}
}

# STITCH
set db [ord::get_db]
set port_buffer sg13g2_buf_2
set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  # The nearest cell with a reset that is no first stage moves to the
  # chain's end.
  if {![chain_end [lindex $members end]]} {
    set index [expr {[llength $members] - 2}]
    while {$index >= 0 && ![chain_end [lindex $members $index]]} {
      incr index -1
    }
    if {$index < 0} {
      error "scan_stitch: chain $chain holds no register with a reset that is no first stage"
    }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set enable [$inst findITerm SCE]
    $enable disconnect
    $enable connect $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }

  # The RTL ties scan_out[k] low. The tie and its buffers go, and a new
  # port buffer beside the last flop drives the port.
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  remove_driver $output_net
  set last [lindex $members end]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $output_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 930 "chain $chain: [llength $members] cells, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# GROUP CHAINS
# The RTL joins each group's four chains to scan_in and scan_out 4 + 4g to
# 7 + 4g (NW, NE, SW, SE), and the groups' scan_en and test_mode to the
# top's ports. They are checked here, through the port buffers.
proc output_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
      return ""
    }
    set net [[[lindex $loads 0] findITerm X] getNet]
  }
  return ""
}

set group_chains 0
foreach {group corner} {0 nw 1 ne 2 sw 3 se} {
  set inst [$block findInst u_group_$corner]
  if {$inst eq "NULL"} {
    error "scan_stitch: no group u_group_$corner"
  }
  foreach pin {scan_en test_mode} {
    if {[[$inst findITerm $pin] getNet] ne [port_net $block $pin]} {
      error "scan_stitch: u_group_$corner/$pin is not driven from the port $pin"
    }
  }
  for {set chain 0} {$chain < 4} {incr chain} {
    set index [expr {4 + 4 * $group + $chain}]
    if {[[$inst findITerm "scan_in\[$chain\]"] getNet] ne [port_net $block "scan_in\[$index\]"]} {
      error "scan_stitch: u_group_$corner/scan_in\[$chain\] is not driven from scan_in\[$index\]"
    }
    set port [output_port [[$inst findITerm "scan_out\[$chain\]"] getNet]]
    if {$port ne "scan_out\[$index\]"} {
      error "scan_stitch: u_group_$corner/scan_out\[$chain\] reaches '$port', not scan_out\[$index\]"
    }
    incr group_chains
  }
}
utl::info FLW 931 "$group_chains group chains reach scan_in and scan_out 4 to 19"
