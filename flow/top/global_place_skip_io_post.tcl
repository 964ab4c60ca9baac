source [file join [file dirname [info script]] outline.tcl]
restore_outlines

# HEADER WORD REGISTERS
source [file join [file dirname [info script]] word_registers.tcl]
hold_word_registers [ord::get_db_block]
