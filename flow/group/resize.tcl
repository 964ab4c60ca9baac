# CROSSINGS OF THE SRAM STACK
# Vertical wires between the two halves of the L pass only through the
# corridor east of the SRAMs. A net whose loads lie in both halves gets one
# buffer among its loads in the far half, so that it crosses once and the
# buffering below builds each tree in one half. Clock nets are left to the
# tree builder.
set block [ord::get_db_block]
set middle [ord::microns_to_dbu $::env(NOTCH_HEIGHT)]
set split 0

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver_y ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {$driver_y eq ""} {
    continue
  }

  set clock 0
  set far {}
  set x_sum 0
  set y_sum 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
      set clock 1
      break
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($y < $middle) != ($driver_y < $middle)} {
      lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      incr x_sum $x
      incr y_sum $y
    }
  }
  if {$clock || [llength $far] < 2} {
    continue
  }

  # Names are given, because the generated ones crash insert_buffer here.
  set count [llength $far]
  set location [list [ord::dbu_to_microns [expr {$x_sum / $count}]] \
    [ord::dbu_to_microns [expr {$y_sum / $count}]]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $far \
    -location $location -buffer_name half_buf_$split -net_name half_net_$split
  incr split
}
puts "resize: $split nets given a buffer in the far half"

# GAIN-BASED BUFFERING
# High-fanout nets are buffered by gain first, because the stock repair
# builds chains of the smallest buffer on them. The stock repair then fixes
# the slew, capacitance and fanout that remain.
repair_design -buffer_gain 4.0 -verbose
