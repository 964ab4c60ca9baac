# Shift mode holds both test pins high, so every flop takes its scan input,
# the reset synchronizers are bypassed and the AXI clock gate stays open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# SHIFT CLOCK AND BUDGETS
set clock_period 40.0
set shift_port_delay 16.0

source [file join [file dirname [info script]] sde_top.sdc]
