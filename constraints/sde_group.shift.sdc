# Shift mode holds both test pins high, so every flop takes its scan input
# and every clock gate stays open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# SHIFT CLOCK AND BUDGETS
set group_clock_period 40.0
set group_shift_delay 16.0

source [file join [file dirname [info script]] sde_group.sdc]
