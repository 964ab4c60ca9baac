sde_group floorplan
===================

The group is an L: its bounding box with the SE corner notched out. The
notch faces the hub in every context. We build the group on its bounding
box and empty the notch, which gets no rows, no power grid, a hard
placement blockage and an obstruction on Metal1 to TopMetal1. The four SRAMs
stand in a west column as two facing pairs, the crossbar and the output
registers fill the region over the notch, and the data pins sit on the two
notch edges and on the north edge. Between the SRAMs' east ends and the
notch runs a corridor that carries every vertical wire between the two
halves of the L. All coordinates below are in the NW (unmirrored) frame,
x east and y north, in um.

Size from the first synthesis
-----------------------------

``NUM_MAPS`` sets the number of register-held crossbar maps. We synthesized
the group once for each value on the slow-corner Liberty and counted the
logic cells without buffers and ties, the four SRAMs included:

==========  ===========
NUM_MAPS    logic cells
==========  ===========
1           12,280
2           14,358
3           15,004
4           14,857
==========  ===========

Four maps come out smaller than three because a 2-bit select of four maps
maps onto plain 4:1 multiplexers. Three maps bring the group nearest the
estimate of 18,000 cells, so ``NUM_MAPS`` is 3. The group then stays about
17% under the estimate. We neither pad nor cut logic to close that gap.

The first synthesis with three maps gives:

==========================================  ========  ==========
item                                        cells     area (um2)
==========================================  ========  ==========
logic cells, without buffers and ties       9,965     174,308
buffers and ties                            2,741     22,776
flops (``sg13g2_dfrbpq_1``)                 4,954     242,691
clock gates (``sg13g2_slgcp_1``)            81        2,498
standard cells in all                       17,741    442,273
SRAMs (512x64)                              4         600,410
==========================================  ========  ==========

Against two maps this is about 26,500 um2 and 384 flops more. Scan
replacement turns every flop into ``sg13g2_sdfrbpq_1``, which adds 14.5 um2
a flop, 71,900 um2 in all. The standard cells then take 514,200 um2, and
with the SRAMs 1,114,600 um2. At the planned 52% the L needs 2,143,400 um2.

The eight copies of the crossbar's map select (see Placement) later added
14 flops and changed the crossbar's logic, which gives 15,159 logic cells
and 440,615 um2 of standard cells before scan. The L was not derived again
for that, since it moves the fill by 0.1 point.

Bounding box and notch
----------------------

A first box kept the plan's proportion of 1,700 to 1,600 with the notch a
quarter of it: 1742.40 x 1640.52 with a notch of 871.20 x 819.42. Its
corridor was 86.72 um wide, and global routing failed there. The notch is
narrower, so that the corridor is 125.6 um wide (see Corridor), and the
box is narrower by about the same L area. Widths are whole sites (0.48)
and heights whole rows (3.78). The notch's width is also a whole number of
global-routing cells (7.2 um) away from the top's tuned value, so that the
notch pins keep their place in their cells at the top.

==========================  =====================================  =============
item                        size                                   area (um2)
==========================  =====================================  =============
bounding box                1687.68 x 1640.52 (3516 sites, 434     2,768,675
                            rows)
notch (SE corner)           777.60 x 819.42                        637,181
L                                                                  2,131,494
core rows                   y 3.78 to 1636.74 (432 rows)
==========================  =====================================  =============

By the first synthesis, standard cells and SRAMs take 52.0% of the L after
scan replacement. Utilization below gives the figure that the check holds.
The core keeps one row height from the bottom and top edges, and the notch's
top edge lies 0.84 um below a row boundary, so that no Metal1 rail reaches
past the outline. The row above the notch runs the full width, with its
rail clear of the notch by 0.62 um.

The notch is 45% of the box's width and half its height, against the
plan's 850 x 800 um. The top grows or shrinks with the box. Two boxes side
by side with the 30 um channel make 3,405.6 um, and two boxes above each
other with the 100 um west spine make 3,381.0 um, so the die is about
3,406 x 3,381 um. The hub, formed by the four notches, is 1,556.6 um wide.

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
1        R0           0         626.19 to 817.53
2        MX           0         821.31 to 1012.65
3        R0           0         1445.40 to 1636.74
=======  ===========  ========  ====================

* The lower band (y 195.12 to 626.19) holds engines 0 and 1 beside the
  vertical notch edge, which brings the write bus.
* The upper band (y 1012.65 to 1445.40) holds engines 2 and 3.
* Engines 1 and 2 meet at the notch's height with a 3.78 um gap between
  their blank edges.
* No row lies within 7.56 um (two rows) of an SRAM, which keeps the pin
  edge clear for access.

Corridor
--------

The SRAMs block Metal1 to Metal4 over the whole width of the column, and
Metal3 and Metal5 run horizontally. Every vertical wire between the lower
and the upper half of the L therefore passes through the corridor between
the SRAMs' east ends (x 784.48) and the notch's west edge (x 910.08).

* Demand. After global placement 230 nets have pins in both halves: the
  write bus to engines 2 and 3 (128), the lanes of engines 0 and 1 to the
  crossbar (32), and the start, counts, reset, scan enable and scan chains.
  Timing repair then built buffer trees that crossed the corridor several
  times, 491 nets in all after the clock tree.
* Capacity. A global-routing cell of 7.2 um holds 15 vertical tracks on
  Metal2 and on Metal4. With the routing reserves below and the TopMetal1
  via stacks, the router saw 14 to 22 tracks a cell, about 220 across the
  first 86.72 um corridor.
* Fix. A net with loads in both halves gets one buffer among its loads in
  the far half before any other buffering (``resize.tcl``), so that it
  crosses once, and the corridor is 125.6 um wide, about 17 routing cells
  and 320 tracks for about 250 crossing nets.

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
   * - vertical notch edge, x = 924.48
     - ``wr_valid``, ``wr_engine``, ``wr_data``, ``cr_return``,
       ``st_error`` (139)
     - Metal3
     - every 2.52 um, y 234.36 to 582.12, centred on the lower band
   * - horizontal notch edge, y = 819.42
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``seq_*``,
       ``cfg_*`` (124)
     - Metal4
     - every 2.88 um, x 944.64 to 1298.88, from the inner corner
   * - north edge, y = 1640.52
     - ``scan_in``, ``ch_first``, ``ch_shift``, ``ch_out``,
       ``scan_out`` (74)
     - Metal4
     - every 9.6 um, x 955.68 to 1656.48, centred over the notch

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
  four chains of 1,242 flops each. The group holds no synchronizer, so
  no chain ends on one.
* The flops of one clock branch (the root clock or one of the 81 clock
  gates) stay together in the chain order, and a branch follows the branch
  whose first flop comes before it in the serpentine. Where a chain passes
  from one branch to the next, a lockup latch (``sg13g2_dllrq_1``, open
  while the earlier branch's clock is low, reset tied high) holds the bit
  for half a cycle, so skew between the branches cannot race it in shift.
  The present order needs 81 of them.
* Global placement runs at a density of 0.45, routability driven, without
  timing-driven mode. At 0.55 the crossbar and its buffer trees were packed
  into bins of 87 to 98% beside the inner corner.
* Nets with loads in both halves get their far-half buffer, then
  high-fanout nets are buffered by gain (``repair_design -buffer_gain
  4.0``) and the stock repair fixes what remains.
* After detailed placement, ``repair_timing`` repairs setup at both
  corners, and new cells are joined to the supply nets.
* The crossbar's map select drove the selects of all 64 channels through
  seven levels of buffers, which cost 2.2 ns once global routing detoured
  them. The register is now eight equal copies, each for eight channels.

Clock tree
----------

The tree is built for the kit's fanout limit of 8: clusters of at most 8
sinks, and buffers every 150 um on the upper levels. The builder treats the
81 clock gates like macros and builds a tree behind each gate, so gated
branches keep the same limit. It then adds delay buffers at the root of the
register tree to balance it against the gated branches and the SRAMs.

* At 100 um between buffers the register tree was 14 levels deep, and the
  arrivals at the slow corner spread over 0.50 ns (2.01 to 2.43 ns at the
  flops). At 150 um it is 10 levels, with 1.82 to 2.24 ns. At 200 um the
  builder left gated roots with a fanout of 16.
* The builder's double spacing on upper clock nets is removed after the
  tree, because global routing dropped it in the crossbar anyway and its
  incremental repair then stopped (GRT-0183).
* After the tree the flow SDC is read again with the tree flag set, so the
  port delays count from the mean arrival, and timing is repaired at both
  corners with a margin of 0.05 ns for setup and hold.
* Hold at the SRAM inputs (0.97 to 1.05 ns of Liberty hold at the slow
  corner) takes most of the delay cells, which stand mostly in the bands
  beside the SRAM pins. Utilization below counts them.

Routing
-------

* Signals use Metal2 to Metal5, supplies TopMetal1.
* Global routing keeps a reserve of 0.3 on Metal2 and Metal3 for pin access
  and 0.15 on Metal4 and Metal5, which hold no cell pins. With 0.3 on every
  layer the corridor's upper mouth, beside engine 2's SRAM pins, still
  overflowed by 67 edges after 30 rounds.
* Antennas are repaired after global routing with a ratio margin of 20%,
  and again after detailed routing by the stock loop.
* Fill uses filler cells only. Decap cells placed as fill break the Metal1
  rules.

Utilization
-----------

The group is held to 52% of the L within one point, 51% to 53%, at global
placement (``3_3_place_gp.odb``), before repair, the clock tree and hold
cells. The figure counts the four SRAMs and every cell of that database
that carries an instance name of the synthesized netlist (``1_2_yosys.v``),
at the master that the database gives it, so that flops count as scan
flops. It leaves out the netlist's 2,723 buffers and 2 ties, which the
floorplan removes, and the 1,317 cells that the flow has added by then.
These are 836 ties from the tie repair, 319 port buffers, and the 81 lockup
latches with their 81 ties. The group has no tap cells. The placed and
routed figures count every standard cell but fill.

=====================  ===========================  ===============  ===========
stage                  database                     standard cells   utilization
                                                    (um2)
=====================  ===========================  ===============  ===========
global placement       ``base/3_3_place_gp.odb``    491,055          51.2%
placement              ``base/3_place.odb``         588,174          55.8%
=====================  ===========================  ===============  ===========

The figures are closing-2's (aadab22). The SRAMs add 600,410 um2 in each
row, and the L is 2,131,492 um2. Only the first row is held. It lies 0.21
point above the lower limit, about 4,400 um2.

``scripts/area_growth.tcl`` breaks down the growth of the standard cells
from the synthesized netlist to the routed database, and fails unless its
classes add up to the routed standard cells within 0.1%::

    GROWTH_RUN=group-eco-5 GROWTH_NETLIST=base/1_2_yosys.v \
    GROWTH_FLOORPLAN=base/2_floorplan.odb GROWTH_ODB=eco/6_final.odb \
    openroad -no_init -no_splash -exit scripts/area_growth.tcl

On group-eco-5 it gives:

===================================================  =======  ==========
class                                                cells    area (um2)
===================================================  =======  ==========
synthesized standard cells (``1_2_yosys.v``)         17,936   443,621
synthesis buffers and ties removed at the floorplan  -2,725   -22,789
scan replacement of the flops                        4,968    72,112
sizing of synthesized cells                          171      541
synthesized cells removed by repair                  0        0
tie cells added by the flow                          917      6,655
port buffers                                         319      2,321
repair buffers                                       5,481    91,874
clock tree buffers, dummy loads and clock gates      2,327    88,193
hold delay cells at the SRAM inputs                  796      12,998
hold delay cells elsewhere                           235      3,837
scan lockup latches                                  81       2,351
tap cells                                            0        0
antenna diodes                                       476      2,591
routed standard cells, fill left out                 25,843   704,305
===================================================  =======  ==========

The rows of scan replacement and sizing count cells that changed master,
the others cells added or removed. A hold cell counts at the SRAM inputs
when an SRAM input lies in its fanout before any register. 396 of those sit
on the inputs of the staging multiplexers in front of the SRAM data
inputs. Most hold cells elsewhere lie between the group's input ports and
their first registers. Repair buffers are named ``gain``, ``wire``,
``max_cap``, ``load_slew``, ``rebuffer``, ``split``, ``half_buf`` and
``eco_slew``, and clock tree cells ``clkbuf``, ``clkload`` and
``delaybuf``.

The repair buffers and the clock tree make up most of the growth. Of the
repair buffers, the gain buffering at placement put in 4,577 cells of
79,848 um2. They drive 7.5 loads on average against the kit's fanout limit
of 8, so their trees are nearly full.

The clock tree was a defect. The tree builder characterized
``sg13g2_buf_16`` as its only buffer (CTS-0052 in ``4_1_cts.log``), so all
1,836 tree buffers were the kit's largest, 83,281 um2, and they drove four
loads on average. The builder now gets ``sg13g2_buf_2``, ``_4`` and ``_8``
(``CTS_BUF_LIST`` in ``flow/group/cts.mk``, a34fd81). A trial tree on
group-eco-5's placed database gave register clock arrivals at the slow
corner within 0.04 ns of the old tree's (median 2.00 against 2.01 ns,
placement parasitics). The partition was then built again with it
(group-eco-6):

===================================================  ===========  ===========
class (area, um2)                                    group-eco-5  group-eco-6
===================================================  ===========  ===========
clock tree buffers, dummy loads and clock gates      88,193       47,608
repair buffers                                       91,874       91,464
hold delay cells (SRAM inputs and elsewhere)         16,835       14,436
routed standard cells, fill left out                 704,305      660,799
===================================================  ===========  ===========

Sign-off read 660,799 um2 of cells and 27.70 mW on group-eco-6, against
704,305 um2 and 33.99 mW on group-eco-5, with setup +0.112 ns and hold
+0.051 ns. The top's tree has the same single buffer type (1,007
``sg13g2_buf_16`` of its 1,555 clock cells, 51,937 um2 in top-route-13's
tree). It is left as it is, since the top's area is set by the groups and
its tree is balanced by hand against the groups' views.

The hold cells are not beyond need. On the flow's extraction the fast corner binds at the SRAM data inputs, with 0.07 to 0.37
ns of hold slack and a median of 0.21 ns, less than one delay cell above the
hold margin of 0.1 ns that the repair after global routing uses.

Results
-------

Figures at the slow corner for setup and the fast corner for hold, from the
flow's own timing. The runs that led here are in ``runs/``.

.. RESULTS TABLE

Checks
------

``scripts/check_floorplan.tcl`` holds the database and the flow's settings
to these rules, each reported as PASS or FAIL:

* once placed, the utilization at global placement between 51% and 53%
  (see Utilization), with every synthesized cell in that database except
  the buffers and ties that the floorplan removes;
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
(``tests/cases/place_bad``). ``make group-utilization-bad`` shows the
utilization rule failing on a copy of the global placement with the box
100 um taller (47.3%) and on an absent database
(``tests/cases/utilization_bad``).
