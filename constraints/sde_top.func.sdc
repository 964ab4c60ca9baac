# Functional mode holds both test pins low, so scan muxes take functional
# data, reset synchronizers are in the path and the AXI clock gate follows
# its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sde_top.sdc]
