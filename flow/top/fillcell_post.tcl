source [file join [file dirname [info script]] outline.tcl]

# GROUPS RESTORED
restore_outlines
source [file join [file dirname [info script]] ../../scripts/check_l_overlap.tcl]
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
