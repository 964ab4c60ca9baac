# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(REPORT_SPEF)

# SLACK BY PORT GROUP
# Setup at the slow corner and hold at the fast one, worst path through any
# port of the group. Inputs are timed from the port, outputs to it.
set groups {
  wr_         in  {wr_valid wr_engine[*] wr_data[*]}
  seq_        in  {seq_start seq_length[*] seq_map[*] seq_first seq_count[*]}
  cfg_in      in  {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}
  scan_in     in  {scan_in[*]}
  rst_n       in  {rst_n}
  cr_         out {cr_return[*]}
  st_         out {st_error[*]}
  cfg_rdata   out {cfg_rdata[*]}
  ch_         out {ch_out[*] ch_shift ch_first}
  scan_out    out {scan_out[*]}
}
puts "port_group setup_slow_ns hold_fast_ns"
foreach {name direction patterns} $groups {
  set ports [get_ports $patterns]
  set row $name
  foreach {delay corner} {max slow min fast} {
    if {$direction eq "in"} {
      set paths [find_timing_paths -from $ports -path_delay $delay -scenes $corner]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay -scenes $corner]
    }
    if {[llength $paths]} {
      append row [format " %.3f" [expr {[[lindex $paths 0] slack] * 1e9}]]
    } else {
      append row " none"
    }
  }
  puts $row
}
