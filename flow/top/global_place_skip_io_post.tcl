source [file join [file dirname [info script]] outline.tcl]
restore_outlines
