# Functional mode holds both test pins low, so scan muxes and clock gate
# test enables stay on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sde_group.sdc]
