sde_top clock tree, global route and detailed route
===================================================

The top was taken from placement through the clock tree to global route on
the partition's final views, which are written from the ECO layout of the
routed partition with its own parasitics (``make top-grt``). Three runs
decided the flow. Figures are at the slow corner for setup and the fast
corner for hold, worst over both, with global-route parasitics.

Run top-grt-3: overflow at the hub's middle and the SW notch
------------------------------------------------------------

The first global route (eight threads, one hour, 30 rounds of congestion
repair) ended with::

    Total          2696331        652949           24.22%             7 /  9 / 430
    [ERROR GRT-0116] Global routing finished with congestion.

The layers were 24% used, so the overflow was local. The congestion report
put it in two places.

* Across the band between the header SRAMs, at both ends of the stack. Up
  to 15 of the 26 nets in a congested gcell were clock leaf nets. The tree
  builder takes each group as its bounding box and moves every buffer that
  it places inside one to the box's edge. The hub lies wholly inside the
  four boxes, so 636 of 715 leaf buffers stood in the row at the hub's
  middle, up to 480 um from their eight sinks (``clknet_leaf_319_clk``:
  buffer at y 1,708, sinks at 2,173 to 2,215).
* Along the SW group's horizontal notch edge (y 821.10), with capacity 0
  and usage 1 in gcells under the group. The global router takes a block's
  pin at the gcell of its centre, on 7.2 um gcells from the die's origin.
  That edge lay 0.30 above a gcell edge, so the 1 um pins of the edge had
  their centres in gcells wholly under the group, and the router wandered
  under the group to reach them. The other three groups' edges lie 1.7 to
  3.9 um inside their gcells.

The fixes:

* ``clock_tree_synthesis -no_obstruction_aware`` (``flow/top/cts.mk``). The
  rows are already cut to the L outlines, so the detailed placer keeps the
  buffers off the groups. Far leaf buffers: 636 before, 2 after.
* All four groups stand 1.26 um higher (``SOUTH_MARGIN``), three y pitches,
  so that the SW notch edge lies 1.56 um inside its gcells. The SW group's
  outer-edge ports now reach from the die edge over its pins.
  ``flow/top/gcell_check.tcl`` stops global routing when a group pin away
  from the die edge keeps less than a quarter of its gcell free: it read
  0.00 on the old floorplan and 0.38 on the new one.
* ``global_route -grid_origin`` was tried first. This OpenROAD ignores it
  (the gcells of the congestion report did not move, and the overflow was
  the same in a ten-round trial), so the die moved instead.

Run top-grt-5: no overflow, but the hub split round the SRAM stack
------------------------------------------------------------------

With both fixes global routing had no overflow (wirelength 4.68 m against
5.59 m), but repair at global route ended at -2.16 ns of setup and a total
of -168 ns, on ``u_router.u_order.value[*][14]``. Placement had already
read -0.966 ns. The placer had put the order queue's 256 remaining counts
above the SRAM stack and its 480 value and 256 count registers below it,
and the stack (784 x 358 um, Metal1 to Metal4 blocked) leaves only its ends
for the wires between. The previous placement (``sde_top_place4.rst``),
with the group at the origin, had kept that logic above the stack.

A soft placement blockage under the stack (``flow/top/floorplan.tcl``),
with 80 um strips left open along the south groups' notch edges for their
hub registers, keeps the hub's logic above the stack and in the band.

Run top-grt-6
-------------

=================================  ============  ============  ============
figure                             top-grt-3     top-grt-5     top-grt-6
=================================  ============  ============  ============
placement setup WNS (ns)           -0.106 [1]_   -0.966        -0.256
placement setup TNS (ns)           -0.2 [1]_     -3.7          -0.3
after the tree, setup WNS (ns)     not kept      -0.899        -0.061
after the tree, hold WNS (ns)      not kept      -0.134        -0.142
global route overflow              430           0             0
global route wirelength (um)       5,586,105     4,680,424     4,382,316
global route setup WNS (ns)        not reached   -2.171        -0.597
global route setup TNS (ns)        not reached   -165.5        -12.4
global route hold WNS (ns)         not reached   -0.240        -0.104
=================================  ============  ============  ============

.. [1] Placement run 4, with the group at the origin and the base layout's
   views.

The gate before detailed routing wants setup and hold at 0 or better at
global route. Top-grt-6 missed it by 0.597 ns of setup and 0.104 ns of
hold. Setup on this kit reads about 0.6 ns worse at global route than on
extracted wires, and this first pass is to find every remaining miss, so
the detailed route was started with the gate lowered on the command line
(``TOP_GRT_SETUP_LIMIT=-0.6 TOP_GRT_HOLD_LIMIT=-0.11``). The committed
gate stays at 0.

The hold miss is not in the top's logic. It is the output hold of
``ch_shift[*]`` and ``ch_out[*]`` against the mean clock arrival of the
top's registers: the group clock pins are balanced at the slow corner
(within 0.04 ns of the register mean with the group's insertion delay),
but at the fast corner they arrive 0.04 to 0.14 ns early (NW and SW the
most), and the NW and SW port nets are dont-touch, so repair cannot add
delay there. Balancing the group pins at both corners is open.

Thread counts: top-grt-3 ran on eight threads, top-grt-5 on eight and
top-grt-6 on six; the detailed route of top-grt-6 ran on ten.

Detailed route of top-grt-6
---------------------------

The detailed route ran from ``5_1_grt.odb`` of top-grt-6 through the stock
ORFS steps on ten threads. The router's rounds went::

    [INFO DRT-0199]   Number of violations = 36096.
    [INFO DRT-0199]   Number of violations = 23830.
    [INFO DRT-0199]   Number of violations = 23530.
    [INFO DRT-0199]   Number of violations = 1621.
    [INFO DRT-0199]   Number of violations = 295.
    ...
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0198] Complete detail routing.

After three rounds most violations were shorts and spacing on Metal2
(21,848 of 23,830), where the global route's reserve is 0.15. The stock
antenna loop then found 69, 10 and 13 antenna violations in its three
rounds, each followed by another detailed route, and 2 nets with antenna
violations remained. After 2 hours 36 minutes the step stopped::

    Error: detail_route.tcl, 79 Design has unrouted nets.

and, as the stock script does, wrote no database. The ports of the NW and
SW groups' outer edges are drawn over the group pins, so their 148 nets
need no wire, and the router drew none; the flow's check counts a net with
two terminals and no wire as unrouted. ``flow/top/detail_route_post.tcl``
now gives each of them one straight wire inside its port and pin shapes
(tried on the global-route database: 148 nets wired, each inside both
shapes) and writes the routed database before that check. The detailed
route has to be run again, so the top has no GDS and no sign-off figures.
A smaller Metal2 share at global route (a larger reserve on Metal2 and
Metal3) should shorten the first rounds; it was not tried.

Run top-grt-7: a larger reserve on Metal2 and Metal3
----------------------------------------------------

Most of the first detailed route's violations were on Metal2, so one run
tried reserves of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above at global
route, from synthesis on four threads, with everything else as in
top-grt-6. Placement and the tree came out the same (placement -0.256 ns).
Global routing had no overflow, with Metal2 and Metal3 at 34% of their
derated capacity, but the wires grew and setup fell:

=================================  ============  ============
figure                             top-grt-6     top-grt-7
=================================  ============  ============
global route wirelength (um)       4,382,316     4,636,332
global route setup WNS (ns)        -0.597        -1.034
global route setup TNS (ns)        -12.4         -100.6
global route hold WNS (ns)         -0.104        -0.110
=================================  ============  ============

Repair at global route ended on ``u_header_store.fifo_total[2][6]``
(-0.927 ns before the final estimate). The run was not
taken to detailed routing, so its effect on the router's time is unknown.
The flow keeps a reserve of 0.15 on every layer.

Run top-route-7: detailed route, fill and GDS of top-grt-6
----------------------------------------------------------

The detailed route ran again from ``5_1_grt.odb`` of top-grt-6, on ten
threads at commit fea2aac, with ``detail_route_post.tcl`` in place. The
router followed the first run round for round (36,096, 23,830, 23,530,
1,621 violations, then 2), and the stock antenna loop again found 69, 10
and 13 violations. The step took 2 hours 25 minutes, wired the 148 west
port nets and wrote its database::

    [INFO FLW-0953] 148 west group port nets wired inside their port and pin shapes
    [INFO ANT-0002] Found 2 net violations.

The router's last report holds 8 markers, all Metal3 spacing at the west
die edge between the ``clk`` port and its neighbours ``s_axi_araddr[0]`` and
``s_axi_awaddr[1]`` (y 1,663.3 to 1,663.9). The ports are 0.22 um apart,
which the technology rules allow, but the clock net's non-default rule of
the tree asks for double spacing. The two antenna nets remain
(``_05311_``, ratio 263.64 on Metal3, and ``net6897``, 380.49 on Metal4,
against 200).

Three steps after routing stopped on the top's shape, each fixed by a hook
and run again on the routed database:

* The stock fill step's ``check_placement`` took each group as its bounding
  box (``DPL-0011 Padding check failed (4)``). ``fillcell_pre.tcl`` and
  ``fillcell_post.tcl`` hide the groups for the step, restore them, check
  the 568,801 fill cells against the L outlines and write the database
  again.
* Extraction stopped with ``ODB-0420 tmg_conn::detachTilePins: tilepin
  inside iterm``. The NW group's outer edge lies on the die edge, so its 74
  ports equalled their group pins. ``final_pre.tcl`` lets each reach 5 nm
  past the pin's inner end, as the SW group's ports already reach past the
  pin's outer end. A trial with those nets' wires removed extracted, and
  one with the SW nets' wires removed did not.
* Sign-off's Yosys refused the final netlist, since the clock branch
  buffers and their output nets shared names (``clock_axi_delay_0``).
  ``final_pre.tcl`` renames such nets (121).

The final report then stopped in the flow's IR analysis with ``PSM-0069
Check connectivity failed on VDD``, after it had written the database,
netlist and SPEF, and the GDS was streamed from those. The cause is in the
floorplan. Where the header SRAMs split a row (x 928 to 1,303 west of the
SRAM stack and 2,103 to 2,477 east of it, y 1,504 to 1,879, the spine's
rows included), pdngen drew no Metal1 rail at all, so the cells placed
there have no supply. A row that is not split gets its rail. A trial with
the rows cut at the groups only gave rails in those rows, but they ran
over the SRAMs, so the fix needs the rails cut at the SRAMs as well. The
flow's own grid check is switched off in the stock script, and the top's
flow has none yet, so this was first seen after routing.

=================================  ============
figure                             top-route-7
=================================  ============
detailed route time (10 threads)   2 h 25 min
router markers at the end          8 (NDR spacing at ``clk``)
antenna nets after repair          2
fill cells                         568,801
extracted nets                     36,387
GDS                                streamed
=================================  ============

Sign-off run on top-route-7
---------------------------

``signoff run signoff/sde_top.toml -j 10 --record`` ran on top-route-7 from
a checkout of commit 199be93. The checks
that had ended when this was written:

==============  ======  =====================================================
check           result  first failing item or figure
==============  ======  =====================================================
lock            pass
design          pass
bench           pass
coverage        pass    100% lines, 99.71% branches
mutants         pass
gatesim         fail    24 of 24 runs stop on ``sde_engine.v:361`` from random
                        starts, in the groups' RTL (fixed in 8ae549f)
size            pass
equiv           pass
rtl             pass
structure       fail    ``s_axi_bresp[0]``, ``s_axi_rresp[0]`` constant and
                        ``s_axi_*addr[1:0]`` unread; listed since, and a run of
                        the check alone then passed
crossings       fail    one first stage feeds the core and ready synchronizers'
                        second stages (fixed in 545d28b)
placement       fail    padding on the four groups, taken as their bounding
                        boxes
macros          fail    520,387 overlaps with the groups' bounding boxes
grid            fail    cells and fill beside the header SRAMs cut off from
                        VDD and VSS
routing         pass
antenna         fail    2 nets (ratios 263.64 and 380.49 against 200)
power           pass
ir              error   VDD and VSS are not in one piece
lvs             fail    VDD in 62 pieces; shorts, ports and devices pass
corners         pass
parasitics      pass
clocks          pass
electrical      fail    31 slew pins (3.653 ns against 2.507) and 29 load pins
                        (421.2 fF against 300) at the slow corner
sdc             pass
constrained     pass
exceptions      pass
==============  ======  =====================================================

The slack check had not printed its verdict. Its timing reports give, in
mode func, -1.229 ns of setup at the slow corner with maximum RC, on
``u_header_store.order_pointer[1]`` to ``u_router.u_order.remaining[11][6]``,
and -0.0003 ns of hold at the fast corner on ``link_data[90]`` into
``u_link_fifo.input_data[90]``. The flat run on the flow's nominal SPEF read
-0.556 ns on the same setup path, so maximum RC costs the hub's long wires
about 0.67 ns. DRC started half an hour into the run. Its extra rules run
flat on one thread each, and the partition's longest deck alone took 1 hour
53 minutes, so DRC, the verdict and the record were still open when this
was written. Of the extra decks that had ended, one found 7 markers of
M2.d (minimum Metal2 area, 0.2 by 0.57 um against 0.144 um2) at y 819.4
(x 1,049 to 1,216) and y 849.7 (x 2,373 to 2,448), about 2.4 to 2.9 um
inside the SW and SE groups from their horizontal notch edges. The
partition's own run had none there. The well deck found 516 markers of
NW.b1 (minimum PWell width between NWell regions of different nets,
1.8 um), 258 inside each header SRAM. The partition's run, with its
512x64 SRAMs, had none, and the same deck finds nothing in the kit's
GDS of either SRAM alone, so the markers come from the top's context. The
cause is not traced yet. Wells of one SRAM
seen on different nets would fit the LVS finding of VDD in 62 pieces, and
that is to be checked first. The front-end and back-end decks and the
other extra decks that had ended found nothing. Extra decks 0 and 4 were
still running.

Cause of the DRC markers of top-route-7
---------------------------------------

Both sets of markers lie in the layout that the command builds for its
decks (``drc/checked.gds``), and not in the flow's GDS.

- NW.b1: in the checked layout each header SRAM keeps its NWell (43,115
  um2) and Metal1, but its Activ, GatPoly, Cont and pSD are gone (the
  flow's GDS has 34,418 um2 of Activ there). No well column then has a
  tap, so the connectivity of the well deck takes every column as a net of
  its own. A 830 by 150 um window clipped from the checked layout around
  the upper SRAM gives the same 258 markers with the kit's deck alone, and
  the same window clipped from the flow's GDS, with the SRAM's hierarchy
  whole, gives none. ``make own-sram-wells`` now runs that comparison on
  every top layout.
- M2.d: the groups come into the checked layout only as a band of their
  wires near the outline, since the partition's own run is clean. The band
  cuts some of the groups' Metal2 wires short of their via pads. Each of
  the 7 markers is such a piece (0.2 by 0.57 um). In the flow's GDS each
  of the 7 polygons, with its via pads, measures 0.1459 um2 against 0.144.

Both are faults of the command's layout, not of the design. The extra
rules, which found M2.d, are now left out of the top's runs (see
``signoff/sde_top.toml``), as a release does above 10,000 cells.

Run top-grt-8 and top-route-8: repair margins, then a stalled route
-------------------------------------------------------------------

The slew and capacitance misses of top-route-7 came from single-size cells
driving long wires, which sign-off's maximum RC pushed over the limits.
Two of them (``_29156_`` ``a221oi_1`` into 147 fF at a slew of 2.88 ns,
``_29157_`` ``nor2_1`` into 111 fF) put 4.3 ns into the worst setup path.
The top now repairs to half the slew limit and to 70% of the capacitance
limit (``SLEW_MARGIN = 50``, ``CAP_MARGIN = 30``), and the antenna loop
may take five rounds. On the views of the partition's group-eco-5 layout,
floorplan and placement came out unchanged from the run before, and global
routing gave:

=================================  ============  ============
figure                             top-grt-6     top-grt-8
=================================  ============  ============
global route overflow              0             0
wire length (um)                   4,382,316     4,569,638
global route setup WNS (ns)        -0.597        -0.150
global route setup TNS (ns)        -12.36        -1.00
global route hold WNS (ns)         -0.104        -0.109
=================================  ============  ============

Detailed routing of top-grt-8 then stalled. The passes went 34,329,
21,126, 21,199, 1,518, 644, 566, 562, 560 and 556 violations, against
295, 150, 124 and 110 in passes 4 to 7 of top-route-7. Of the 566 left
after pass 5, 321 were shorts and 238 spacing, 308 of them against VDD or
VSS, on Metal4 and TopMetal1 over the upper header SRAM::

    violation type: Short
        srcs: net:VDD net:u_header_store.captured_1\[11\]
        bbox = (1416.8600, 1806.2750) - (1417.0600, 1825.0450) on Layer Metal4

The nets run from the hub's logic above the upper SRAM (``_27615_`` at y
1,962) to the band below it (``_27614_`` at y 1,731). The SRAM's LEF
blocks Metal2 and Metal3 over all of it and Metal4 over 45.6%, and its
Metal4 supply pins cover another 47.4%, so these nets can cross it only on
TopMetal1, through the SRAM grid's Metal5 straps. The route was meant to
stop after pass 8, but only its make process ended then, and the router
went on to pass 11 (533 and 527 violations after passes 9 and 10) before
it was stopped too.

A second detailed route of top-grt-8, started by hand outside make with
``DETAILED_ROUTE_END_ITERATION=10`` and two antenna rounds at 10 threads,
was meant to give a layout for a whole sign-off run however dirty. It ran
the same passes (34,329, 21,126, 21,199, 1,518, 644 ... 533 violations)
and stood at 532 violations 70% into pass 10 after 2 h 30 min, an hour of
it beside the first route's router. Its antenna rounds would have run the
same passes again, so it was stopped there, and the top has no sign-off
run on the new partition.

A global route of the same ``4_cts.odb`` with no Metal4 capacity over the
SRAMs, by ``set_global_routing_region_adjustment`` and then by a Metal4
obstruction, reported the same Metal4 resource (575,743) as without
either: the global router already gave Metal4 there nothing, and the
detailed router strayed onto it only in the last gcells of the crossing.
The crossing itself is new. The floorplan of aa84f7b leaves out every row
within 7.56 um of a header SRAM across the whole die, because pdngen had
drawn no rail in rows that an SRAM splits. Those rows existed in
top-route-7. Now the hub beside the SRAM stack has no rows, the logic that
does not fit in the band sits above the upper SRAM, and its nets to the
band cross the SRAM instead of running round its ends. That is the
likeliest cause, not yet shown by a run.

Why pdngen leaves rows beside the SRAMs bare
--------------------------------------------

Trials of the floorplan's grid step, on copies of the floorplan with the
rows beside the SRAMs kept, narrow the cause down without finding it:

- pdngen draws each followpin rail across all the rows at its height. At y
  1,001.7 the rail runs from 928.32 to 2,477.28, the hub's width between
  the groups' outlines. A row split elsewhere, with a gap of 200 sites,
  keeps one rail across the gap.
- At every height beside a header SRAM there is no Metal1 rail at all: the
  144 bare segments are the 72 heights beside the two SRAMs, on both sides.
  The last rail below them is at y 1,504.44.
- Without the header SRAM grid, with its halo at 0, with
  ``-grid_over_boundary`` in its place, or without the group grid, the
  same 144 segments stay bare.
- With the rows at those heights kept on the west side only (928.32 to
  1,302.72), whose rails could not cross an SRAM, 72 segments stay bare.
- With the core grid alone, ``pdngen -skip_trim``, and the two SRAM
  instances deleted from the scratch copy, those rows still get no rail.

- With one of those west rows widened to the hub's full width in the same
  copy, it gets its rails. With every row at those heights widened to the
  full width, running under the SRAMs, pdngen draws every rail and
  ``rail_check.tcl`` passes (893 rows), but the rails then cross the SRAMs
  on Metal1, where the SRAM has its own Metal1.

So neither the SRAMs' obstructions nor the macro grids remove the rails.
pdngen draws no rail for rows at a height whose rows stop short of the
hub's full width here, and a split elsewhere in the hub does not do this,
for reasons not found yet. A way for the next floorplan: keep full-width
rows through the grid step, cut the Metal1 rails and their vias back from
each header SRAM by script, and then cut the rows round the SRAMs, so that
the hub's logic can sit beside the stack again.

Run top-grt-9: rows beside the SRAMs, with their rails
------------------------------------------------------

The floorplan now keeps the rows under the header SRAMs through the grid
step and cuts them and their rails afterwards (``flow/top/sram_rows.tcl``,
``doc/floorplan_top.rst``)::

    [INFO FLW-0958] 64 rails cut back from the header SRAMs, rows cut round them: 965 segments, 1450075 sites
    [INFO FLW-0957] every one of 965 rows has Metal1 rails along both edges

The same flow then ran through global routing at 12 threads, outside make
on a scratch copy of the build, with the views of group-eco-5. Nets with
pins both above the upper SRAM and in the band below it, within its width,
were counted on each placed or routed database:

=================================  ============  ============  ============
figure                             top-route-7   top-grt-8     top-grt-9
=================================  ============  ============  ============
rows beside the header SRAMs       without rails left out      with rails
nets across the upper SRAM         120           229           126
setup after the tree (ns)          -0.061        -0.186        +0.020
global route overflow              0             0             0
wire length (um)                   4,382,316     4,569,638     4,351,478
TopMetal1 demand                   not kept      4,991         2,763
global route setup WNS (ns)        -0.597        -0.150        -0.373
global route setup TNS (ns)        -12.36        -1.00         -4.61
global route hold WNS (ns)         -0.104        -0.109        -0.083
antenna nets after global route    0             1             0
=================================  ============  ============  ============

``make top-grt TOP_CORES=12 TOP_GRT_SETUP_LIMIT=-1.0
TOP_GRT_HOLD_LIMIT=-0.2`` then ran the committed flow in the project's
build and gave the same figures to the last digit (-0.373, -4.612, -0.083,
-0.838 ns, no antenna net), so the build now holds this global route.

The crossing is back to where top-route-7 routed clean, and the route is
4.8% shorter than top-grt-8's. Setup at global route reads 0.22 ns worse
than top-grt-8's, on the same header store and order paths. Not yet run:
detailed routing of this floorplan, and with it every figure after global
routing.

Run top-route-10: detailed route, fill and GDS of top-grt-9
-----------------------------------------------------------

``make top-final`` ran the committed flow from the cached top-grt-9 at 12
threads (commit 30824d3, with the idempotent port step of
``final_pre.tcl`` that the ECO below needs; it changes nothing on a first
pass). The router converged as top-route-7 had, without the stall of
top-route-8. Its first passes left 35,275, 21,902, 20,360, 829 and 52
violations (top-route-7: 36,096, 23,830, 23,530, 1,621 and 295):

=================================  ============  ============
figure                             top-route-7   top-route-10
=================================  ============  ============
router markers at the end          8             0 (pass 27)
detailed route step (threads)      2 h 25 (10)   1 h 25 (12)
antenna nets, loop rounds          69, 10, 13    14, 7, 6, 2, 4
antenna nets left (flow's check)   2             4
wire length (um)                   not kept      3,712,905
fill cells                         568,801       567,226
VDD and VSS in one piece (PSM)     no            yes
flow's final setup WNS (ns)        not kept      -0.46 (TNS -16.80)
=================================  ============  ============

The flow's own analysis found every shape of VDD and VSS connected
(``PSM-0040``), which top-route-7 did not; the rows beside the header SRAMs
have their rails.

Run top-eco-1: repair on sign-off's parasitics
----------------------------------------------

``make top-eco`` (commit f40f3ff, 12 threads) first runs sign-off's
parasitics check alone on top-route-10 (``-D layout=base``), then
``flow/top/eco.tcl`` on ``6_final.odb`` with the slow and fast SPEFs of that
run and the flow SDC (both modes at once, the tree built). The script
sizes cells and swaps pins for setup with a margin of 0.1 ns, buffers
each net still over the slew or load limit beside its driver, repairs
hold with a margin of 0.05 ns, places the new cells with all others
locked, and routes again only the nets whose pins changed. Its own timer
read, worst over the endpoints of both modes:

=================================  ==========  ==========  ==========
figure                             before      sized       repaired
=================================  ==========  ==========  ==========
slow setup WNS (ns)                -0.828      -0.189      -0.189
setup endpoints below zero         715         16          16
fast hold WNS (ns)                 -0.111      -0.111      +0.049
hold endpoints below zero          67          67          0
nets over the load limit           7           7           0
=================================  ==========  ==========  ==========

130 cells were sized up and 120 had their pins swapped; 7 load buffers
(``sg13g2_buf_8``, all after input port buffers) and 78 hold buffers were
added, and 662 nets were routed again. The router ended each of its four
routes with no violation. The antenna loop found 17, 3, 5 and 5 nets, so 5
remain. All 604,483 cells, the 566,583 fill cells among them, stand clear
of the four L outlines (``check_l_overlap.tcl``), and the final report
again finds VDD and VSS each in one piece. The flow's final report, on its
own extraction, reads setup -0.22 ns (TNS -2.04 ns) against -0.46 ns
before the ECO. The 16 endpoints that sizing could not mend are in the
hub, on the paths of top-route-7 (``u_header_store.fifo_total`` and
``u_router.u_order``); a fix needs new cells on those paths, which the
ECO does not add so that every net keeps its extracted wire while it is
timed.

``flow/top/eco.tcl`` repeats the partition ECO's record of the cells and
nets before the edits, its choice of nets to route again and its result
checks. Moving them into one shared file changes the stage keys of both
ECOs and so rebuilds both layouts and the sign-off runs on them. We do
that with the next implementation of either level.

Sign-off run on top-eco-1
-------------------------

``signoff run signoff/sde_top.toml -j 10 --record`` ran on top-eco-1 from a
checkout of commit f40f3ff and took 70 minutes without the extra DRC
rules::

    SIGNOFF FAIL sde_top (not signed off): 19 passed; failed: crossings, grid, ir, drc, lvs;
    open: gatesim, placement, macros, antenna, slack, electrical

Crossings, grid, IR, DRC and LVS failed only because their pending rows
no longer had anything under them. Those rows are gone. Not checked in
this run: the kit's extra DRC rules and density (left out above 10,000
cells), the inside of sde_group and the header SRAM in DRC and LVS (black
boxes, the partition taken from its own passing run), and antennas at the
groups' inputs, whose abstract has no ANTENNAGATEAREA.

==============  ======  =====================================================
check           result  figure or first failing item
==============  ======  =====================================================
grid            pass    all rows railed, VDD and VSS each in one piece
ir              pass    VDD 0.068%, VSS 0.128% (at most 1.5)
lvs             pass    sde_group and the header SRAM as black boxes
drc             pass    NW.b1 in the header SRAMs no longer reported
crossings       pass    three first stages, one for each synchronizer
routing         pass
power           pass    193.59 mW, each group at its own run's 33.99 mW
mutants         pass
coverage        pass
equiv           pass    compared with scan_en and test_mode at 0
electrical      open    ``port_buffers``: 148 ports of the NW and SW groups'
                        outer edges meet a group pin with no top buffer
antenna         open    5 nets on Metal4, ratios 274.02 to 389.17 against 200
slack           open    setup -0.598 ns, func, slow, ``u_router.u_order``;
                        hold +0.012 ns
gatesim         open    maps and short from random start 2 on the
                        synthesized netlists (bench mended since)
placement       open    tool row, groups taken as their bounding boxes
macros          open    tool row, 519,284 overlaps with those boxes
==============  ======  =====================================================

The worst setup path starts at ``u_router.u_order.fresh`` and ends at
``u_router.u_order.value[14][14]``. Its clock arrives 0.56 ns later at the
launching register than at the capturing one, and three single-size
cells on long wires take 1.9 ns of it::

     1    0.064    0.891    0.916   12.203 v _43482_/Y (sg13g2_nand3b_1)
     1    0.024    0.411    0.481   11.287 ^ _43480_/Y (sg13g2_o21ai_1)
     1    0.033    0.524    0.495    6.614 ^ _26726_/Y (sg13g2_o21ai_1)

The same path stood at -0.589 ns on the base layout, read in a session
with the slow corner alone, the flow SDC and the SPEF of the base run.
The ECO's own timer, with both corners loaded, read -0.189 ns after
sizing, so it stopped with these cells still at size 1. Read the same way
on the ECO's result, the path gives -0.598 ns, as sign-off does. A
scratch copy of the ECO that read the SPEFs again after its sizing then
read -0.443 ns, so the session loses the extracted parasitics of the
nets whose drivers it resizes and times them optimistically. Four more
rounds of sizing, each followed by a fresh read, ended at -0.430 ns. The
script was not changed, since the recorded layout comes from it. Sizing
alone does not close the hub, and the next ECO must also add cells on
these paths.

Sign-off's DRC no longer reports NW.b1 inside the header SRAMs, so the tool
row for it is gone. ``make own-sram-wells`` still runs and passes on
top-eco-1. The project's own checks on top-eco-1 and group-eco-5:

===================  ======  ===============================================
check                result  figure
===================  ======  ===============================================
own-scan-shift       pass    every chain of both levels
own-four-state       fail    ``scan_out[3:0]`` unknown in mode func
own-flat-timing      fail    setup -0.219 ns (14 endpoints, hub), hold
                             -0.038 ns (``link_data[86]``, fast)
own-targets          fail    utilization 60.9% (partition); IR in all VDD
                             0.150%, VSS 0.242%; channels, latency and
                             throughput pass
own-sram-wells       pass    no marker in either header SRAM window
===================  ======  ===============================================

The flat run reads the flow's own SPEFs, without sign-off's 1.12 factor
on capacitance, so its setup figure is better than sign-off's.

The two gate-level failures came from the bench. It held both resets low
from time zero, and a simulated asynchronous clear acts only on its falling
edge, so in some random starts the crossbar's map 2, which the maps and
short cases select but never write, kept its start value
(``doc/verification.rst``). The RTL bench failed the same two runs from
seed 6. With the resets asserted three cycles after time zero, runs of
bench, coverage, mutants and gatesim alone on both levels pass
(``--out build/signoff/top-bench-fix`` and ``group-bench-fix``). Gatesim
passes all 24 items at the top and at the partition, and the mutant and
coverage figures are unchanged (top 27 of 30 and 19 of 20, partition 27
of 30 and 18 of 20).

Run top-grt-11 and top-route-11: chains that end on a reset register
--------------------------------------------------------------------

The four-state run on top-eco-1 found ``scan_out[3:0]`` unknown after reset
in mode func, since each top chain ended on a register without reset. At
commit 676bc4c ``scan_stitch.tcl`` moves the nearest register with a reset
that is no synchronizer's first stage to each chain's end. ``make
top-base-parasitics`` (12 threads) placed the top again on the unchanged
floorplan, built the tree and routed it. The chains hold 930, 930, 930 and
927 cells and end on ``u_router.g_credit[11].available``,
``u_router.sent_2[6]``, ``u_core_regs.st_error_hub[7]`` and
``u_core_regs.cfg_valid[1]``.

=================================  ==============  ==============
figure                             top-grt-9       top-grt-11
=================================  ==============  ==============
global route overflow              0               0
global route setup WNS (ns)        -0.373          -0.280
global route setup TNS (ns)        -4.61           -3.34
global route hold WNS (ns)         -0.083          -0.094
flow's final setup WNS (ns)        -0.46           -0.29
flow's final setup TNS (ns)        -16.8           -12.67
antenna nets after the flow        4               2
=================================  ==============  ==============

Detailed routing took 3 h 14 min with its five antenna rounds (top-route-10:
1 h 25 min for the route alone). Its passes left 33,502, 21,365, 20,196,
1,194, 163, 93 and 43 violations, then between 17 and 77 from pass 8 to
pass 29, and 0 at pass 44. The late violations sat in one spot over the
upper header SRAM, near x = 1,580 to 1,602 um and y = 1,750 to 1,871 um:
shorts on Metal5 and TopMetal1 between hub nets that cross the SRAM, and
shorts on Metal4 with VSS at its upper edge. Each late pass took about
7.5 minutes on one worker. The antenna rounds found 17, 7, 2, 3 and 2 nets,
each reroute ending with no violation, so 2 nets remain for the ECO.

On the 6_final netlist of top-route-11, ``make own-four-state`` passes
every item, ``scan_out`` included, and ``make own-scan-shift`` passes on
every chain of both levels, the partition's four and the top's twenty
(``OWN_DIR=build/own-route11``).

Trial eco2trial: the new ECO on top-route-10
--------------------------------------------

``flow/top/eco.tcl`` as of commit 07dc7f8 ran on a copy of top-route-10
and its sign-off SPEFs (6 threads, ORFS variant ``eco2trial``, not a stage
of ``make``), to try the new rounds on a layout with a known sign-off
figure. Its own timer read, worst over both modes:

=================================  ==========  ==========
figure                             before      after
=================================  ==========  ==========
slow setup WNS (ns)                -0.828      +0.173
setup endpoints below zero         715         0
fast hold WNS (ns)                 -0.111      -0.086
hold endpoints below zero          67          1
=================================  ==========  ==========

Three rounds buffered 61 weak drivers (58, 1 and 2) and sized cells; 94
hold buffers followed. 186 cells were added, 81 resized and 608 nets
routed again. The antenna rounds, each repairing to 20% below the limit,
found 72, 18, 2, 1 and 1 nets. Sign-off's parasitics, slack, electrical
and antenna checks on the result (``signoff run signoff/sde_top.toml -D
layout=eco2trial --only parasitics,slack,electrical,antenna``, out
``build/signoff/top-eco2trial``):

==============  ======  =====================================================
check           result  figure or first failing item
==============  ======  =====================================================
slack           open    setup -0.266 ns, func, slow, 15 of 8,577 endpoints,
                        TNS -2.666 ns, all ``u_header_store.fifo_total``;
                        hold +0.066 ns
electrical      open    ``port_buffers`` (148 ports, as before); one pin over
                        the load limit, ``input3723/X`` 301.2 fF against 300
antenna         open    1 net, ``_16550_`` on Metal4, ratio 714.41
parasitics      pass
==============  ======  =====================================================

The word order's paths, -0.598 ns on top-eco-1, are met. The header
FIFO's total still misses: ``u_header_store.word_bank`` to
``fifo_total[1][10]`` runs through ``_27193_`` (``o21ai_1``), which drives
90.6 fF and takes 1.10 ns. The ECO's own timer read that path above its
0.1 ns margin, so the weak-driver pass never chose that cell; it read setup
0.44 ns better than sign-off did, and hold 0.15 ns worse. The cause of
that gap is not yet found. The output net of ``_27193_`` kept its
extracted wire, while the nets before and after it (``eco_net_57``,
``eco_net_60``, ``eco_net_66``) took the scaled placement estimate. The
estimate itself holds: a one-corner session on the trial's final
database, mode func, with every net estimated and the base SPEF read over
it (so that renamed nets keep the estimate), read -0.272 ns on that path,
against sign-off's -0.266 ns, with ``_27193_`` at 1.108 ns against 1.103.
So the ECO session's own figure after its edits went wrong, not the way
it estimates changed nets. A one-corner session (slow, mode func) that
ran three of the same rounds on top-route-10 read -0.201 ns after them,
and a fresh session on the database that it wrote read the same
-0.201 ns. The gap therefore comes with the ECO's session of both corners
at once, whose slow figure after the edits is too good. Until that is
mended, timing the setup rounds on the slow corner alone, or a second ECO
pass on the first one's routed and extracted result, is the way to reach
the remaining paths. The one-corner rounds also gain less per round
(-0.566, -0.330, -0.249 and -0.201 ns), so more rounds are needed.

Run top-eco-2: the new ECO on top-route-11
------------------------------------------

``make top-eco`` (12 threads) ran sign-off's parasitics check alone on
top-route-11 (105 s) and then ``flow/top/eco.tcl`` of commit 07dc7f8. A
later commit rewords one comment in that script, which changes the ECO's
stage key, so the next ``make top-eco`` runs the ECO again with the same
commands. Its own timer read, worst over both modes:

=================================  ==========  ==========
figure                             before      after
=================================  ==========  ==========
slow setup WNS (ns)                -0.705      +0.117
setup endpoints below zero         688         0
fast hold WNS (ns)                 -0.156      -0.142
hold endpoints below zero          34          2
=================================  ==========  ==========

Two rounds buffered 50 weak drivers (49 and 1) and sized cells; 77 hold
buffers followed, with the repair's own figure at +0.078 ns before the
SPEFs were read again. 184 cells were added, 83 resized, 213 nets renamed
and 55 port nets left out of the SPEFs; 601 nets were routed again. The
antenna rounds found 71 and 11 nets, then none. The flow's final report on
its own extraction reads setup and TNS 0. All 604,320 cells stand clear
of the four L outlines.

Sign-off's checks that the ECO bears on ran alone on the result
(``signoff run signoff/sde_top.toml --only
parasitics,slack,electrical,antenna``, out ``build/signoff/top-eco2-partial``),
and placement and macros again for the tool rows (out
``build/signoff/top-eco2-tool``). The whole run was not repeated in this
pass; its last record is on top-eco-1.

==============  ======  =====================================================
check           result  figure or first failing item
==============  ======  =====================================================
slack           open    setup -0.193 ns, func, slow, 13 of 8,577 endpoints,
                        TNS -1.382 ns, all ``u_header_store.fifo_total``;
                        hold -0.003 ns, fast, ``link_data[33]`` into
                        ``u_link_fifo.input_data[33]``
antenna         pass    no net over the ratio; the pending row is gone
electrical      open    ``port_buffers`` (148 ports, as before); one pin over
                        the load limit, ``input3567/X`` 302.4 fF against 300
parasitics      pass
placement       open    tool row, groups taken as their bounding boxes
macros          open    tool row, 519,170 overlaps with those boxes
==============  ======  =====================================================

The worst path is the one that the trial left: ``word_bank`` through
``_27193_`` (``o21ai_1``, 87 fF, 1.06 ns) into the header FIFO's total.
The word order's paths, which failed top-eco-1 by 0.598 ns, are met.

The project's own checks on top-eco-2 and group-eco-5 (``OWN_DIR=build/own-eco2``):

===================  ======  ===============================================
check                result  figure
===================  ======  ===============================================
own-scan-shift       pass    every chain of both levels, 23,589 of 23,589
                             scan flops of the top in a chain
own-four-state       pass    every item, ``scan_out[3:0]`` included
own-flat-timing      fail    setup passes in both modes (+0.077 ns, slow,
                             func); hold -0.032 ns at the fast corner on
                             ``link_data[33]``, 1 endpoint
===================  ======  ===============================================

Run top-eco-3: a second ECO pass on top-eco-2's extraction
----------------------------------------------------------

``make top-eco`` at commit 3d033ba ran the ECO twice (12 threads): the
first pass on top-route-11, which repeated top-eco-2 figure for figure,
then ``make top-eco1-parasitics`` (sign-off's extraction of that result)
and the second pass on it, as ORFS variant ``eco2``. The second pass read
setup -0.193 ns and hold -0.003 ns before its edits, as sign-off had.

=====================================  ===========================
second pass, its own timer             figure
=====================================  ===========================
setup before, slow                     -0.193 ns, 13 endpoints
weak drivers buffered                  3 (``_27193_`` on 79 fF)
setup after one round, slow            +0.124 ns
pin over the load limit                ``input3567/X``, buffered
cells added, resized                   7, 38
nets routed again                      135
=====================================  ===========================

Sign-off's parasitics, slack, electrical and antenna checks alone (out
``build/signoff/top-eco3-partial``):

==============  ======  =====================================================
check           result  figure or first failing item
==============  ======  =====================================================
slack           open    setup -0.142 ns, func, slow, 9 of 8,577 endpoints,
                        TNS -0.822 ns, ``word_bank`` to
                        ``u_header_store.fifo_total[0][10]``; hold
                        -0.007 ns, fast, ``link_data[33]``
electrical      open    ``port_buffers`` only (148 ports); no pin over the
                        load limit
antenna         pass
parasitics      pass
==============  ======  =====================================================

The failing path now runs through ``_27198_`` (``nor2b_2``, no stronger
variant) on 125 fF of wire, 0.76 ns, to ``_27199_``, a buffer 276 um
away that the pass had sized from ``buf_2`` to ``buf_8``. Its wire was
0.099 pF in the first pass's SPEF and 0.111 pF after the reroute. The
pass's own timer had read the path as met.

In the second pass the resizer's own table ended at -0.089 ns; the
refresh that follows it (renaming the nets whose pins changed, estimating
every net, reading the SPEFs again) then read +0.124 ns, and sign-off
-0.142 ns. In the first pass's first round the resizer ended at
-0.258 ns and the refresh read -0.045 ns; after one more weak-driver
buffer it read +0.117 ns, where sign-off read -0.193 ns. So the refresh
after edits reads better than both the resizer and sign-off.

Two sessions on top-eco-3 with its sign-off SPEFs, one with both corners
and one with the slow corner alone, tried the steps without the layout's
own edits:

* Read as the ECO reads them, both gave -0.142 ns, as sign-off did, and
  the same after a refresh with no edit.
* With every net estimated from placement both read -0.627 ns. A sizing
  round on that view reached +0.102 ns in the resizer's view and -0.117 ns
  after the refresh, with one corner or two alike.

The number of corners made no difference there. These sessions ran no
weak-driver step, so they neither confirm nor refute the eco2trial
finding above, where a one-corner session of three full rounds read as a
fresh session did. Which nets carry the
refresh's optimism after real edits (the renamed nets take the placement
estimate at 1.35 times the wire capacitance, which is a median) was not
settled.

The hold miss stayed because the resizer's hold repair reported the
endpoint as repaired without a buffer on it. A delay cell
(``sg13g2_dlygate4sd3_1``) in front of ``u_link_fifo.input_data[33]``'s
D pin, tried in a session on top-eco-3, read hold +0.225 ns at the fast
corner and setup +2.09 ns at the slow corner there.

Both findings went into ``flow/top/eco.tcl`` for top-eco-4: weak drivers
on 60 fF or more are buffered on paths up to 0.3 ns above the setup
margin, and a D pin still below zero after hold repair gets a delay cell.
