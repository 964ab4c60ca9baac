source [file join [file dirname [info script]] outline.tcl]
hide_outlines
