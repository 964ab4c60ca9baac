# DESIGN
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# PARASITICS
# Each entry is an instance path and a SPEF, the path empty for the top.
foreach {path spef} $::env(FLAT_SPEFS) {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# PORT GROUPS
# Name, budget in the partition's SDC, direction, pins. The test pins are
# held by case analysis in both modes and kept apart from rst_n.
set port_groups {
  write      write      input  {wr_valid wr_engine[*] wr_data[*]}
  credit     credit     output {cr_return[*]}
  sequencer  sequencer  input  {seq_*}
  config_in  config_in  input  {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}
  config_out config_out output {cfg_rdata[*]}
  status     status     output {st_error[*]}
  channel    channel    output {ch_out[*] ch_shift ch_first}
  scan_in    scan       input  {scan_in[*]}
  scan_out   scan       output {scan_out[*]}
  control    control    input  {rst_n}
  test       control    input  {test_mode scan_en}
}

# A pin is held when every leaf pin on its net carries a constant.
proc held {pin is_port} {
  if {$is_port} {
    set leaves [list [sta::get_port_pin $pin]]
  } else {
    set leaves {}
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {![$other is_hierarchical]} {
        lappend leaves $other
      }
    }
  }
  foreach leaf $leaves {
    if {[sta::pin_sim_logic_value $leaf] ni {0 1}} {
      return 0
    }
  }
  return [llength $leaves]
}
