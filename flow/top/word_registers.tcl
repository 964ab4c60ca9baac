# HEADER WORD REGISTERS
# u_header_store.word_data takes the word of the header SRAM that was read,
# through a select gate a bit in the band between the two header SRAMs, and
# feeds the header check, the count sum and the header FIFO north of them.
# Left to the placer, the 64 registers sat against the upper SRAM's north
# edge (y 1898 to 1977 um, x 1369 to 1644 um), so their 64 data inputs
# crossed the SRAM on TopMetal1, the only vertical signal layer over it, and
# came down all in one 275 um stretch of that edge. In closing-1, 70 nets had
# TopMetal1 guides over the SRAM (30 on top-grt-13), and the detailed router
# kept shorts to the SRAM's Metal5 straps and TopMetal1 spacing markers
# there for over 20 iterations. Each register is therefore put on its
# select gate after the first global placement and held there through the
# second, so that the select stays in the band and the wires that cross the
# SRAM are the registers' outputs, which start in the band and end at loads
# spread over the header FIFO. The registers are free again for the resizer
# and the detailed placer.

proc word_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    # Yosys names them u_header_store.word_data\[N\]$_DFF_P_, with the
    # backslashes.
    if {![string match {u_header_store.word_data\\\[*} [$inst getName]]} {
      continue
    }
    set data [$inst findITerm D]
    if {$data eq "NULL"} {
      continue
    }
    lappend registers $inst
  }
  if {[llength $registers] != 64} {
    error "word_registers: [llength $registers] registers of u_header_store.word_data, not 64"
  }
  return $registers
}

proc hold_word_registers {block} {
  set registers [word_registers $block]
  foreach inst $registers {
    set net [[$inst findITerm D] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "word_registers: no driver on [$net getName] into [$inst getName]"
    }
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus FIRM
  }
  utl::info FLW 962 "[llength $registers] header word registers held on their select gates"
}

proc release_word_registers {block} {
  set released 0
  foreach inst [word_registers $block] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "word_registers: [$inst getName] is [$inst getPlacementStatus], not FIRM"
    }
    $inst setPlacementStatus PLACED
    incr released
  }
  utl::info FLW 963 "$released header word registers free again"
}
