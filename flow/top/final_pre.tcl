source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]

# PORTS INSIDE GROUP PINS
# The NW group's outer edge lies on the die edge, so the ports drawn
# over its pins equal the pin shapes, and extraction stops on each such
# net with ODB-0420 (tilepin inside iterm). Each of those ports reaches one
# manufacturing grid step past the pin's inner end, as the SW group's
# ports already reach past the pin's outer end.
set die [$block getDieArea]
set step [expr {int(round(0.005 * [$block getDbUnitsPerMicron]))}]
set extended 0
foreach iterm [::group_signal_iterms $block] {
  set net [$iterm getNet]
  if {![$net isDoNotTouch] || [llength [$net getBTerms]] != 1} {
    continue
  }
  set pin [$iterm getBBox]
  if {[$pin yMax] != [$die yMax]} {
    continue
  }
  set bpin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  set port [lindex [$bpin getBoxes] 0]
  # A database that has been through this step already, such as the
  # ECO's, keeps its ports as they are.
  if {[$port yMin] == [$pin yMin] - $step} {
    incr extended
    continue
  }
  if {[$port yMin] != [$pin yMin]} {
    error "final_pre: port of [$net getName] does not match its group pin"
  }
  set layer [$port getTechLayer]
  lassign [list [$port xMin] [$port yMin] [$port xMax] [$port yMax]] x1 y1 x2 y2
  odb::dbBox_destroy $port
  odb::dbBox_create $bpin $layer $x1 [expr {$y1 - $step}] $x2 $y2
  incr extended
}
if {$extended != 64 + 2 + 8} {
  error "final_pre: expected [expr {64 + 2 + 8}] ports on the north die edge, extended $extended"
}
utl::info FLW 954 "$extended north edge ports reach [ord::dbu_to_microns $step] um past their group pins"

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
