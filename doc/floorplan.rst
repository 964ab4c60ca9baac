sde_group floorplan
===================

The group is an L: its bounding box with the SE quarter notched out. The
notch faces the hub in every context. We build the group on its bounding
box and empty the notch, which gets no rows, no power grid, a hard
placement blockage and an obstruction on Metal1 to TopMetal1. The four SRAMs
stand in a west column as two facing pairs, the crossbar and the output
registers fill the region over the notch, and the data pins sit on the two
notch edges and on the north edge. All coordinates below are in the NW
(unmirrored) frame, x east and y north, in um.

Size from the first synthesis
-----------------------------

We synthesized the group with ``NUM_MAPS`` = 2 on the slow-corner Liberty.

========================================  ============  ==========
item                                      cells         area (um2)
========================================  ============  ==========
logic cells, without buffers and ties     14,354
buffers and ties                          2,620
flops (``sg13g2_dfrbpq_1``)               4,570         223,900
clock gates (``sg13g2_slgcp_1``)          65            2,000
standard cells in all                     16,974        415,786
SRAMs (512x64)                            4             600,415
========================================  ============  ==========

Scan replacement turns every flop into ``sg13g2_sdfrbpq_1``, which adds
14.5 um2 a flop, 66,300 um2 in all. The standard cells then take 482,100
um2, and with the SRAMs 1,082,500 um2. At the planned 52% the L needs
2,081,800 um2. With the notch a quarter of the box, the box needs
2,775,700 um2. We keep the planned proportion of 1,700 to 1,600 and round to
the site width (0.48) and the row height (3.78).

==========================  =====================================  =============
item                        size                                   area (um2)
==========================  =====================================  =============
bounding box                1717.44 x 1617.84 (3578 sites, 428     2,778,541
                            rows)
notch (SE corner)           858.72 x 808.08                        693,912
L                                                                  2,084,629
core rows                   y 3.78 to 1614.06 (426 rows)
==========================  =====================================  =============

Standard cells and SRAMs take 51.9% of the L after scan replacement. The
core keeps one row height from the bottom and top edges, and the notch's
top edge lies 0.84 um below a row boundary, so that no Metal1 rail reaches
past the outline. The row above the notch runs the full width, with its
rail clear of the notch by 0.62 um.

The top grows with the box. Two boxes side by side with the 30 um channel
make 3,464.9 um, and two boxes above each other with the 100 um west spine
make 3,335.7 um, so the die is about 3,465 x 3,336 um.

SRAMs
-----

The SRAMs are never rotated, so their upright Metal4 supply pins cross the
Metal5 straps. Each pair faces a logic band with its pins, the lower SRAM
mirrored (MX) so that its pins point up. The macro placement script finds
the SRAMs by master name and tells the engines apart by the number in the
instance path.

=======  ===========  ========  ====================
engine   orientation  x         y
=======  ===========  ========  ====================
0        MX           0         3.78 to 195.12
1        R0           0         614.85 to 806.19
2        MX           0         809.97 to 1001.31
3        R0           0         1422.72 to 1614.06
=======  ===========  ========  ====================

* The lower band (y 195.12 to 614.85) holds engines 0 and 1 beside the
  vertical notch edge, which brings the write bus.
* The upper band (y 1001.31 to 1422.72) holds engines 2 and 3.
* Engines 1 and 2 meet at the notch's height with a 3.78 um gap between
  their blank edges.
* The corridor between the SRAMs' east ends (x 784.48) and the notch's west
  edge (x 858.72) is 74.24 um wide. It carries the write bus up to the upper
  band and the lower band's lanes up to the crossbar.
* No row lies within 7.56 um (two rows) of an SRAM, which keeps the pin
  edge clear for access.

Pins
----

Each row of pins is placed by script from the ports that match its name
patterns, in bit order, on the routing tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - place
   * - vertical notch edge, x = 858.72
     - ``wr_valid``, ``wr_engine``, ``wr_data``, ``cr_return``,
       ``st_error`` (139)
     - Metal3
     - every 2.52 um, y 229 to 577, centred on the lower band
   * - horizontal notch edge, y = 808.08
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``seq_*``,
       ``cfg_*`` (124)
     - Metal4
     - every 2.88 um, x 878.9 to 1233, from the inner corner
   * - north edge, y = 1617.84
     - ``scan_in``, ``ch_first``, ``ch_shift``, ``ch_out``,
       ``scan_out`` (74)
     - Metal4
     - every 10.56 um, centred over the notch

``clk``, ``rst_n`` and the test pins sit at the inner corner, the middle of
the L, so that the clock and reset trees start close to every register.

Power grid
----------

* Metal1 rails on every row, 0.44 um wide.
* TopMetal1 straps, 2.2 um wide, each net every 37.8 um, joined to the rails
  by via stacks. They are the group's only supply pins, which the top
  reaches from TopMetal2.
* Over each SRAM, Metal5 straps 2.4 um wide, VDD and VSS every 15.12 um,
  cross the SRAM's Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join
  the TopMetal1 straps.
* The notch's TopMetal1 obstruction keeps the straps out of it.

pdngen also adds the Metal1 rails that end on the box's edge to the supply
pins. A hook rebuilds each supply pin from its TopMetal1 shapes only.

Placement
---------

* Synthesis buffers are removed at the floorplan (``REMOVE_ABC_BUFFERS``),
  because ABC leaves chains of buffers on the broadcast nets.
* Flops are swapped for scan flops before the power grid, and chained after
  global placement by location: a serpentine over rows of 37.8 um, cut into
  four chains of 1,142 or 1,143 flops.
* Global placement runs at a density of 0.55, routability driven, without
  timing-driven mode.
* Before the stock repair, high-fanout nets are buffered by gain
  (``repair_design -buffer_gain 4.0``). The stock fanout repair alone put 23
  buffers on the ``start`` broadcast and left the slack at -6.55 ns.
* After detailed placement, ``repair_timing`` repairs setup at both
  corners, and new cells are joined to the supply nets.

==========================================  ===================
placed result (ideal clocks)                value
==========================================  ===================
standard cells and SRAMs over the L          55.0%
setup WNS, TNS (slow corner)                +0.070 ns, 0 ns
hold WNS (SRAM data inputs, before CTS)      -0.47 ns
scan chains                                  4 x 1,142 or 1,143
==========================================  ===================

Checks
------

``scripts/check_floorplan.tcl`` holds the database and the flow's settings
to these rules, each reported as PASS or FAIL:

* standard cells and SRAMs within 4 points of 52% of the L;
* no row and no cell in the notch, with the placement blockage and the
  obstructions over it;
* four SRAMs, at R0 or MX only, flush with the west edge in the column,
  engines 0 and 1 in the lower half and 2 and 3 in the upper half, each pair
  with the mirrored SRAM below;
* no row or cell within the keep-out of an SRAM;
* every signal pin on its edge;
* signals on Metal5 or below, supply pins on TopMetal1;
* every flop a scan flop, and once placed, four chains from ``scan_in[k]``
  to ``scan_out[k]`` through every flop, with every scan enable on
  ``scan_en``.

``make group-floorplan-bad`` breaks seven of these rules in a copy of the
floorplan (``tests/cases/floorplan_bad``) and passes only when the check
fails on each of them. ``make ci-group-place`` runs the flow through
placement, this check, and ``flow/group/check_place.tcl``, which fails on a
name in the SDC that matches nothing, an unconstrained port or endpoint, an
illegal placement or macro, and a supply pin off its net.
``make group-place-bad`` shows that check failing on bad constraints
(``tests/cases/place_bad``).

Not yet checked: global routing and congestion at the inner notch corner,
static IR drop, and the abstract with its L-shaped outline.
