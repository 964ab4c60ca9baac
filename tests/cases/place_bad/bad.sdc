create_clock -name clk -period 8.333 [get_ports clk]

# A port that the group does not have
set_input_delay -clock clk -max 4.0 [get_ports wr_strobe]

# Inputs only, so that every output is left unconstrained
set_input_delay -clock clk -max 4.0 [get_ports {wr_valid wr_engine[*] wr_data[*]}]
