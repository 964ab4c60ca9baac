source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]

# NET NAMES
# The clock branch buffers and their output nets share names, and a
# Verilog netlist cannot hold both, so each such net takes a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
    error "final_pre: net $name shares its name with an instance and cannot be renamed"
  }
  incr renamed
}
utl::info FLW 955 "$renamed nets renamed apart from instances of the same name"
