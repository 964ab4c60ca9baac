set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set notch_left [expr {$width - $::env(NOTCH_WIDTH)}]
set notch_top $::env(NOTCH_HEIGHT)

# Ports whose names match each pattern in turn, bits in ascending order.
proc group_ports {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    set matches [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
    if {![llength $matches]} {
      error "pins: no port matches $pattern"
    }
    lappend ordered {*}$matches
  }
  return $ordered
}

# A row of pins along one edge, from a start in the running direction. The
# pin reaches depth um into the group from the edge.
proc place_pin_row {names layer edge start pitch} {
  lassign $edge side position
  set depth 1.0
  set thickness 0.2
  set offset $start
  foreach name $names {
    switch $side {
      west_facing {
        set location [list [expr {$position - $depth / 2}] $offset]
        set size [list $depth $thickness]
      }
      south_facing {
        set location [list $offset [expr {$position + $depth / 2}]]
        set size [list $thickness $depth]
      }
      north_facing {
        set location [list $offset [expr {$position - $depth / 2}]]
        set size [list $thickness $depth]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set offset [expr {$offset + $pitch}]
  }
}

# VERTICAL NOTCH EDGE
# The write bus and the engines' returns face the lower band, on Metal3
# tracks (0.42) every 2.52 um, centred on the band.
set names [group_ports $block {wr_valid wr_engine* wr_data* cr_return* st_error*}]
set pitch 2.52
set start [expr {round(($notch_top - [llength $names] * $pitch) / 2 / 0.42) * 0.42}]
place_pin_row $names Metal3 [list west_facing $notch_left] $start $pitch

# HORIZONTAL NOTCH EDGE
# Clock, reset and test pins sit next to the inner corner, the middle of the
# L, followed by the sequencer and the configuration port on Metal4 tracks
# (0.48) every 2.88 um.
set names [group_ports $block {clk rst_n test_mode scan_en seq_* cfg_*}]
set start [expr {round(($notch_left + 20.0) / 0.48) * 0.48}]
place_pin_row $names Metal4 [list south_facing $notch_top] $start 2.88

# NORTH EDGE
# Channels and scan pins spread over the region above the notch, where the
# crossbar and the output registers are placed. The pitch of 20 Metal4
# tracks keeps the 74 pins inside the 763 um over the notch.
set names [group_ports $block {scan_in* ch_first ch_shift ch_out* scan_out*}]
set pitch 9.6
set start [expr {round(($notch_left + $width - ([llength $names] - 1) * $pitch) / 2 / 0.48) * 0.48}]
place_pin_row $names Metal4 [list north_facing $height] $start $pitch

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}
