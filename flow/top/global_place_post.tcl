source [file join [file dirname [info script]] outline.tcl]
restore_outlines

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
