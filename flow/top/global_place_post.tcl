source [file join [file dirname [info script]] outline.tcl]
restore_outlines

# HEADER WORD REGISTERS
source [file join [file dirname [info script]] word_registers.tcl]
release_word_registers [ord::get_db_block]

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# OUTER EDGE PORT BUFFERS
source [file join [file dirname [info script]] port_buffers.tcl]

# CONSTANT OUTPUT PORTS
source [file join [file dirname [info script]] constant_ports.tcl]
