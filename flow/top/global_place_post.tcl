source [file join [file dirname [info script]] outline.tcl]
restore_outlines

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# OUTER EDGE PORT BUFFERS
source [file join [file dirname [info script]] port_buffers.tcl]
