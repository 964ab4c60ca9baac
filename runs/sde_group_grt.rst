sde_group global routing
========================

Global routing of the group took five runs. The first failed in the
corridor east of the SRAMs, which the plan expected to be the most
congested place; the fixes changed the box, the buffering across the
corridor, the routing reserves, the crossbar's map select and the
placement density.

Run 1: first box
----------------

The router gave up after 30 rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          261949        163104           62.27%             1 /  6 / 8956
    Metal3          327933        228061           69.54%             7 /  2 / 6548
    Metal4          263224         93555           35.54%             1 / 10 / 3243
    Metal5          319233        122046           38.23%             2 /  1 / 176
    Total          1172339        606766           51.76%            11 / 19 / 18923
    [ERROR GRT-0116] Global routing finished with congestion.

We sorted the overflowing edges of the congestion report by region:

=========================================  ==========  ===========
region                                     edges       overflow
=========================================  ==========  ===========
corridor below the notch's top edge        179         569
over the SRAMs of engines 1 and 2          4,297       7,530
in the notch                               8,560       10,604
elsewhere                                  116         220
=========================================  ==========  ===========

Only the corridor had capacity left to overflow; the rest were wires that
the router had pushed across zero-capacity cells. The SRAMs block Metal2
and Metal4 over the full width of the column, so every vertical wire
between the two halves must pass the 86.72 um corridor. We counted the
nets with pins in both halves at each stage:

=============================  =====  ==============
stage                          nets   distinct roots
=============================  =====  ==============
global placement               230    230
after placement repair         480    240
after the clock tree           491    252
=============================  =====  ==============

The write bus crossed twice a bit, once on the register's own net and
once on a gain buffer's net whose loads lay in both halves, and the start
broadcast's buffer chain crossed 42 times. The router saw 14 to 20 tracks
in each of the corridor's 12 routing cells, about 220 in all.

Fixes: a buffer among the far-half loads of every net that reaches both
halves, placed before the gain buffering, and a corridor of 140 um, made
by narrowing the notch to 763.20 um at the same L area.

Run 2: pin outside the die
--------------------------

::

    [ERROR GRT-0209] Pin scan_out[3] is completely outside the die area and cannot bet routed.

The north edge's 74 pins at 10.56 um need 770.9 um, more than the 763.2
um over the narrower notch. The pitch is now 9.6 um (20 Metal4 tracks).

Run 3: the corridor's upper mouth
---------------------------------

With the split buffers 140 nets got a far-half buffer, and the corridor
itself no longer overflowed. After 30 rounds 50 edges with 67 overflow
were left, most at the corridor's upper mouth beside the pins of engine
2's SRAM (x 750 to 960, y 970 to 1050) and a few in the crossbar. The
router then dropped the tree's double spacing from one clock net per
round of 30, about six minutes each::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_xbar.maps\[0\].words\[1\].u_gate.gated_clk

We stopped the run after six such rounds. Metal4 and Metal5 hold no cell
pins, so their reserve went from 0.3 to 0.15 in the group's own global
routing settings, with Metal2 and Metal3 left at 0.3.

Run 4: detoured crossbar
------------------------

Routing converged after 14 rounds with no overflow. Its repair then found
the crossbar's channel outputs far short and stopped::

       0* |  ... |   -4.964 |  -69.0 | ... | 40 | u_xbar.ch_out\[4\]$_DFF_PN0_/D
     220* |  ... |   -2.889 |  -64.2 | ... | 40 | u_xbar.ch_out\[4\]$_DFF_PN0_/D
    [ERROR GRT-0183] Net net5406: heap underflow during 3D maze routing.

The worst path ran from the map select register through seven buffers to
an ``a221oi_1`` that drove 0.176 pF of detoured wire with a slew of 3.4 ns.
A map of cell area in 100 um bins showed the crossbar and 548 gain buffers
packed into bins of 87 to 98% beside the inner corner, with the region
east of x 1500 and north of y 1400 nearly empty. ``net5406`` was one of
those buffer trees.

Fixes:

* The map select is eight equal registers, each for eight channels
  (``rtl/sde_xbar.v``), which cuts the select's buffer tree from seven
  levels to about three. An induction proof with Yosys showed the old and
  new crossbar equal cycle by cycle from reset, with the clock gates
  modelled as plain wires.
* The placement density went from 0.55 to 0.45.
* The tree's double spacing is removed after the tree.

Run 5: routed
-------------

Global routing passed with no overflow and without extra rounds. Repair
added 34 buffers for slew and capacitance, fixed 8 setup endpoints and 190
hold endpoints with 216 buffers. The antenna hook found 280 violations
with its 20% margin and placed 437 diodes in five rounds::

    Total          1305736        496631           38.03%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 216 hold buffers.
    [INFO GRT-0012] Found 280 antenna violations.
    [INFO GRT-0015] Inserted 342 diodes.
    [INFO ANT-0002] Found 0 net violations.

================================  =========  =========  =========  ==========
figure (slow setup, fast hold)    run 1      run 3      run 4      run 5
================================  =========  =========  =========  ==========
corridor (um)                     86.72      140        140        140
total overflow                    18,923     67         0          0
placed setup WNS (ns)             +0.057     +0.011     +0.033     +0.457
after the tree, setup / hold      +0.057 /   -0.034 /   +0.077 /   +0.073 /
(ns)                              +0.019     +0.041     +0.044     +0.005
at global routing, setup (ns)     not run    not run    -2.873     +0.138
at global routing, hold (ns)      not run    not run    not run    +0.050
standard-cell area (um2)          not kept   not kept   not kept   689,154
================================  =========  =========  =========  ==========

Cells and SRAMs fill 60.2% of the L after global routing.
