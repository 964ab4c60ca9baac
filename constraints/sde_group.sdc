source /opt/signoff/sdc.tcl

# CLOCK
# The shift mode sets group_clock_period and group_shift_delay before it
# sources this file. Without them the clock runs at the functional 120 MHz.
if {![info exists group_clock_period]} {
  set group_clock_period 8.333
}
create_clock -name clk -period $group_clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
# Rebudgeted once from the first flat run with extracted parasitics of both
# levels, and frozen.
set budget [dict create \
  write 3.75 \
  credit 4.25 \
  sequencer 4.5 \
  config_in 3.95 \
  config_out 4.85 \
  status 4.1 \
  channel 5.7 \
  scan 5.5 \
  control 3.8]
if {[info exists group_shift_delay]} {
  foreach group [dict keys $budget] {
    dict set budget $group $group_shift_delay
  }
}
set outside [at_mean_arrival clk]

# Write data, from the hub register beside the vertical notch edge
set ports [get_ports {wr_valid wr_engine[*] wr_data[*]}]
set_input_delay {*}$outside -max [dict get $budget write] $ports
set_input_delay {*}$outside -min 0.0 $ports

# Credits, to the hub register beside the vertical notch edge
set ports [get_ports {cr_return[*]}]
set_output_delay {*}$outside -max [dict get $budget credit] $ports
set_output_delay {*}$outside -min 0.0 $ports

# Sequencer, from the hub register beside the horizontal notch edge
set ports [get_ports {seq_start seq_length[*] seq_map[*] seq_first seq_count[*]}]
set_input_delay {*}$outside -max [dict get $budget sequencer] $ports
set_input_delay {*}$outside -min 0.0 $ports

# Configuration, to and from the hub registers beside the horizontal notch edge
set ports [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max [dict get $budget config_in] $ports
set_input_delay {*}$outside -min 0.0 $ports
set ports [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -max [dict get $budget config_out] $ports
set_output_delay {*}$outside -min 0.0 $ports

# Status, to the hub register beside the vertical notch edge
set ports [get_ports {st_error[*]}]
set_output_delay {*}$outside -max [dict get $budget status] $ports
set_output_delay {*}$outside -min 0.0 $ports

# Channels, through the top's wiring to its own ports at the die edge
set ports [get_ports {ch_out[*] ch_shift ch_first}]
set_output_delay {*}$outside -max [dict get $budget channel] $ports
set_output_delay {*}$outside -min 0.0 $ports

# Scan chains, beside the channels on the outer edge
set ports [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max [dict get $budget scan] $ports
set_input_delay {*}$outside -min 0.0 $ports
set ports [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max [dict get $budget scan] $ports
set_output_delay {*}$outside -min 0.0 $ports

# Reset and test pins, buffered only
set ports [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$outside -max [dict get $budget control] $ports
set_input_delay {*}$outside -min 0.0 $ports
