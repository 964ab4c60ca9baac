Integration notes
=================

``sde_top`` is a hard block of 3,405.60 x 3,415.86 um that the chip places
whole. It holds four copies of the partition ``sde_group``, each an L
outline turned so that its notch faces the middle of the die, and a hub in
the four notches with the top's logic and the two header SRAMs. The link,
AXI4-Lite, clock, reset and test pins enter on the west edge, and the 256
scan channels leave across the north and south edges. Ports, registers and
cycle rules are given in :doc:`interface`, the floorplans in
:doc:`floorplan` and :doc:`floorplan_top`.

These notes describe the layout of record, top-eco-5 on the partition's
group-eco-5, in which the NW and SW groups stand 15.12 um below the north
edge and 19.32 um above the south edge, and every outer-edge port of every
group has a top buffer. Its views are the ones that ``make handoff``
gathers. Figures marked top-eco-4 come from the previous layout, whose die
was 3,382.26 um tall with the west groups on the die edges.

Block
-----

* Place ``sde_top`` at R0. No other orientation has been built or checked.
* The abstract obstructs Metal1 to TopMetal2 over the whole die, so chip
  wires reach the block only at its pins and none cross it.
* Inside the block, signals are routed on Metal2 to TopMetal1.
* The Metal1 rails of rows that reach the west or east die edge end on it
  and appear in the abstract as VDD and VSS pins on Metal1. Chip rows
  placed against those edges must be checked for that abutment, or kept
  one row away.

Each group is an L in its bounding box of 1,687.68 x 1,640.52 um, with a
notch of 777.60 x 819.42 um cut from one corner. The hub's cells and the
header SRAMs stand in the notches, inside the groups' bounding boxes. The
groups are fixed as follows in the new floorplan (die coordinates in um,
origin at the SW corner).

==============  ====  ==========================  ===========================
instance        turn  bounding box                notch
==============  ====  ==========================  ===========================
``u_group_nw``  R0    (0, 1,760.22) to            (924.48, 1,760.22) to
                      (1,687.68, 3,400.74)        (1,687.68, 2,579.64)
``u_group_ne``  MY    (1,717.92, 1,726.20) to     (1,717.92, 1,726.20) to
                      (3,405.60, 3,366.72)        (2,481.12, 2,545.62)
``u_group_sw``  MX    (0, 19.32) to               (924.48, 840.42) to
                      (1,687.68, 1,659.84)        (1,687.68, 1,659.84)
``u_group_se``  R180  (1,717.92, 53.34) to        (1,717.92, 874.44) to
                      (3,405.60, 1,693.86)        (2,481.12, 1,693.86)
==============  ====  ==========================  ===========================

The strips between the groups' outer edges and the die edges are 15.12 um
(NW), 49.14 um (NE), 19.32 um (SW) and 53.34 um (SE). The header SRAMs
stand at (1,310.40, 1,770.72), R0, and (1,310.40, 1,530.98), MX.

Pins
----

==============  ============================================  ==========  ===========  ==================================
edge            ports                                         layer       shape (um)   place (um)
==============  ============================================  ==========  ===========  ==================================
west            ``link_*``, ``s_axi_*``, ``clk``, ``rst_n``,  Metal3,     0.72 x 0.20  y 1,660.84 to 1,759.22, 0.42
                ``axi_rst_n``, ``axi_phase``, ``test_mode``,  Metal5                   apart on each layer
                ``scan_en``, ``scan_in[3:0]``,
                ``scan_out[3:0]`` (250)
north, NW       ``scan_in[7:4]``, ``ch_first[0]``,            Metal4      0.20 x 1.00  x 955.68 to 1,656.48, 9.60 apart
                ``ch_shift[0]``, ``ch_out[63:0]``,
                ``scan_out[7:4]`` (74)
north, NE       ``scan_out[11:8]``, ``ch_out[127:64]``,       Metal4      0.20 x 1.00  x 1,749.12 to 2,449.92, 9.60 apart
                ``ch_shift[1]``, ``ch_first[1]``,
                ``scan_in[11:8]`` (74)
south, SW       ``scan_in[15:12]``, ``ch_first[2]``,          Metal4      0.20 x 1.00  x 955.68 to 1,656.48, 9.60 apart
                ``ch_shift[2]``, ``ch_out[191:128]``,
                ``scan_out[15:12]`` (74)
south, SE       ``scan_out[19:16]``, ``ch_out[255:192]``,     Metal4      0.20 x 1.00  x 1,749.12 to 2,449.92, 9.60 apart
                ``ch_shift[3]``, ``ch_first[3]``,
                ``scan_in[19:16]`` (74)
west, east      ``VDD``, ``VSS``                              TopMetal2   2.0 x 8.0    at both ends of every strap
==============  ============================================  ==========  ===========  ==================================

* On the north and south edges the ports run from the west in the order
  listed. In NW and SW the bits count up from the west
  (``scan_in[4]`` at x 955.68, ``ch_out[0]`` at 1,013.28). NE and SE are
  mirrored, so their bits count down (``scan_out[11]`` at 1,749.12,
  ``ch_out[127]`` at 1,787.52).
* Each outer-edge port lies on the die edge straight across from its group
  pin and has the group pin's layer and width. Its top buffer
  (``sg13g2_buf_2``) is fixed in the first row outside the group's 3.78 um
  row halo, at the group pin, in all four groups, so each group pin sees
  the same cell within 1.7 um of the same wire. In top-eco-4 the NW and SW ports were instead drawn from
  the die edge over their group pins, without a buffer.
* ``clk`` is placed first, on Metal3 at y 1,709.82 um (the track nearest
  the middle of the spine), and no other pin lies within 0.6 um of it, so
  its neighbours are 0.84 um away: the clock's wide first wire needs
  0.24 um beside a long run, more than the 0.22 um between adjacent pins.
* The other west ports are ordered by ``place_pins`` after global
  placement, so their order changes with each layout. On the placed top of
  top-eco-5 they lay at y 1,661.00 to 1,758.86, 234 on Metal3 and 16 on
  Metal5. The LEF of the hand-off gives the order.

Power
-----

* Power enters on TopMetal2 straps 2.2 um wide that cross the whole die
  east to west, one of each net every 9.0 um with 2.3 um between them
  (379 of each net on the present floorplan, 758 in all). Each strap ends
  in a pin on both the west and the east die edge. No TopMetal2 line is
  wider than 2.5 um, so the chip's own TopMetal2 need keep only the plain
  spacing to them. Until top-route-12 the straps were 8.0 um every
  50.4 um, and top-eco-4, the layout of the hand-off views, still has
  that grid.
* Below them, TopMetal1 straps (2.2 um, every 37.8 um) serve the hub and
  the channels, and each group's TopMetal1 supply pins are joined to the
  TopMetal2 straps by vias.
* The static IR drop budget is 1.5% in each level and 3% in all, which the
  chip's grid must respect at the block's TopMetal2 pins. Sign-off measured
  VSS 0.129% and VDD 0.101% in the top alone and VSS 0.243% and VDD
  0.182% with the partition (top-eco-4, group-eco-5). Its power figure for
  the workload is 194 mW (top-eco-4).

Clocks
------

* ``clk`` is the only clock input, on the west edge. It runs at 120 MHz
  (8.333 ns) in mode ``func`` and 25 MHz (40 ns) in mode ``shift``.
* ``clk_axi`` is made inside the block by a clock gate that passes every
  second ``clk`` pulse, on the same tree. Crossings between the two are
  synchronous and timed, with no false paths or multicycle paths.
* ``axi_phase`` is a ``clk`` register output, high in exactly the ``clk``
  cycles that end at a rising edge of ``clk_axi``. The AXI4-Lite master
  clocks its side of the interface on the ``clk`` edges that end those
  cycles. A core reset alone leaves the phase unchanged.
* The port budgets count from the mean clock arrival at the block's
  registers, not from the ``clk`` pin. Sign-off put that mean at 4.29 ns
  (slow), 2.74 ns (typical) and 1.89 ns (fast) for ``clk``, and 4.52,
  2.83 and 1.90 ns for ``clk_axi`` (top-eco-4, mode func). The chip's tree
  should balance the ``clk`` pin against that insertion delay.
* The top's Liberty views give ``clk`` a clock tree path of 2.23 to
  2.49 ns at the slow corner. That is the arrival at the four groups'
  clock pins, ahead of the groups' own trees, and it must not be taken as
  the block's insertion delay.

Resets
------

Both resets are asserted low and asynchronous at the pins. Each is taken
through a two-stage synchronizer on assertion and on release. The AXI side
enters reset at the second ``clk`` edge after ``axi_rst_n`` falls and leaves
it at the second edge after it rises. The core enters and leaves reset at
``clk_axi`` edges only, the second or the third ``clk`` edge after
``rst_n`` falls or rises. ``clk`` must run during reset.

======================  ================  ====================================
reset                   minimum length    clears
======================  ================  ====================================
``rst_n``               4 ``clk`` cycles  link FIFO, header fetch, router,
                                          sequencer, credits, the groups,
                                          and both banks return to software
``axi_rst_n``           8 ``clk`` cycles  AXI slave state and HBANK
both                    8 ``clk`` cycles  all of the above and the clock
                                          divider
======================  ================  ====================================

In mode ``shift`` the synchronizers are bypassed and each reset pin reaches
every flop that it clears. Both pins must therefore be held high while the
chains shift.

Port budgets
------------

The block is timed with these external delays, counted from the mean
clock arrival. Every minimum delay is 0, so the block alone holds each hold
check at its pins. Inputs are driven by ``sg13g2_buf_4``. Outputs carry
10 fF, ``link_ready`` and the AXI outputs 20 fF. Uncertainty is 0.25 ns for
setup and 0.05 ns for hold, and cell and net delays are derated by 5%.

===============================================  ===  ========  =========  ==========
ports                                            dir  clock     func (ns)  shift (ns)
===============================================  ===  ========  =========  ==========
``link_valid``, ``link_data``                    in   clk       4.2        16.0
``link_ready``                                   out  clk       4.2        16.0
``s_axi_*`` inputs                               in   clk_axi   7.5        16.0
``s_axi_*`` outputs                              out  clk_axi   7.5        16.0
``axi_phase``                                    out  clk       4.2        16.0
``ch_out``, ``ch_shift``, ``ch_first``           out  clk       3.3        16.0
``scan_in``                                      in   clk       4.0        16.0
``scan_out``                                     out  clk       4.0        16.0
``test_mode``, ``scan_en``                       in   clk       1.0        16.0
``rst_n``, ``axi_rst_n``                         in   clk       2.0        16.0
===============================================  ===  ========  =========  ==========

``test_mode`` and ``scan_en`` are held by case analysis in both modes, so
their func budget binds only in the flow. The reset budget keeps each
synchronizer's first stage near its pin.

Both SDC sets source the sign-off command's clock arrival procedures
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``. A tool without them
needs the mean arrival above in their place.

Operation
---------

The pattern-memory controller sends each pattern's link words in the order
of :doc:`interface` (word order on the link), which depends on the header
alone. ``model/sde_model.py`` implements the same order. ``link_ready`` is
registered, and a word passes at every edge where ``link_valid`` and
``link_ready`` are both high. At 2:1 average compression the link is busy
every cycle and all 256 channels shift every cycle.

Software writes the crossbar maps through the CFG window, fills and
commits header bank 0 and then bank 1, and writes CTRL.START. The first
bit reaches every channel 8 cycles after the write is accepted, when the
first pattern is already buffered. After a core reset the banks are
committed again and the controller restarts at the first link word of a
newly committed pattern.

The header fetch now registers the header word it has read before the
header check and the count sum. Each header takes one cycle more to reach
the header FIFO, and a bank returns to software one cycle later than
before. The start latency stays at 8 cycles, and the bench figures are
unchanged (``shift_pct`` 99.54, compression ratio 1.996). The RTL of
top-eco-4 is from before this change.

Scan and test
-------------

Mode ``shift`` holds ``test_mode`` and ``scan_en`` high, which opens the
AXI clock gate and bypasses the reset synchronizers. Mode ``func`` holds
both low. Every flop is a scan flop, and there are 20 chains.

=========  =====================  ==========================================
chains     owner                  flops per chain
=========  =====================  ==========================================
0 to 3     top                    930, 930, 930, 927 (top-eco-4)
4 to 7     ``u_group_nw``         1,242 each (group-eco-5)
8 to 11    ``u_group_ne``         1,242 each
12 to 15   ``u_group_sw``         1,242 each
16 to 19   ``u_group_se``         1,242 each
=========  =====================  ==========================================

* The top's chains end on registers with a reset, so ``scan_out`` is
  known after reset in mode ``func``.
* The groups' chains carry lockup latches where they pass from one clock
  branch to the next, so a load needs as many cycles as the longest chain
  (1,242).
* The header fetch's new register stage adds flops to the top, and its
  chain lengths change with the next layout.

Partition constraints
---------------------

The partition is timed by ``constraints/sde_group.sdc``, with the mode
files ``sde_group.func.sdc`` and ``sde_group.shift.sdc`` holding the test
pins by case analysis, as set out in :doc:`constraints`. The set is frozen.
``clk`` is 8.333 ns in mode func and 40 ns in mode shift, where every port
takes 16 ns. The func budgets are these, all minimum delays 0.

=============  =====================================================  =====  ========
port group     ports                                                  dir    max (ns)
=============  =====================================================  =====  ========
``wr_``        ``wr_valid``, ``wr_engine``, ``wr_data``               in     3.75
``cr_``        ``cr_return``                                          out    4.25
``seq_``       ``seq_start``, ``seq_length``, ``seq_map``,            in     4.5
               ``seq_first``, ``seq_count``
``cfg_`` in    ``cfg_valid``, ``cfg_write``, ``cfg_addr``,            in     3.95
               ``cfg_wdata``
``cfg_rdata``  ``cfg_rdata``                                          out    4.85
``st_``        ``st_error``                                           out    4.1
``ch_``        ``ch_out``, ``ch_shift``, ``ch_first``                 out    5.7
``scan_``      ``scan_in``, ``scan_out``                              both   5.5
control        ``rst_n``, ``test_mode``, ``scan_en``                  in     3.8
=============  =====================================================  =====  ========

The budgets were set once from the first flat run with extracted
parasitics (runs/sde_group_rebudget.rst). Each became the largest outside
part over the four contexts plus half of the smallest flat slack, so the
top and the partition keep the same margin in the worst context. Measured
again on the final layouts (group-eco-5 with top-eco-1), every port group
passes flat in every context at both corners, the least margin being
+0.098 ns of hold on ``ch_`` at NW, fast. The top's own share of hold is
negative on ``scan_in`` in all four contexts (down to -0.117 ns at SW,
fast), and the partition covers it with 0.219 ns.

Open items and limits
---------------------

* Sign-off on top-eco-5 gives SIGNOFF FAIL sde_top. Setup misses by
  0.052 ns on one endpoint of the word order's select
  (``u_router.u_order.value[14][14]``). DRC, LVS, antennas, the port
  buffers and routing pass. The ``levels`` check fails because the
  partition's report of record predates the header store change, and is
  replaced by the partition's run in the closing run.
* The command's antenna check does not see the gates behind the groups'
  inputs, since the group's LEF has no antenna areas. A diode stands beside
  every group input, and the project's strict antenna check
  (``make own-antenna``) has not yet finished on the top's GDS.
* Sign-off's placement check (``placement:legal``) and its macro overlap
  check (``macros:overlap``) take each group as its bounding box and so
  count the hub's cells and the header SRAMs in the notches as overlaps
  (517,647 on top-eco-5). These rows are open as faults of the command.
  ``scripts/check_l_overlap.tcl`` stands in for both. The top's flow runs
  it after placement, the clock tree, global routing, fill and the ECO, and
  it found all 604,158 cells clear of the four L outlines on top-eco-4. A
  chip tool that reads the group's bounding box will report the same
  overlaps. The group's LEF carries the L as OVERLAP shapes.
* The top's sign-off times each group through its abstract (LEF and
  Liberty), not its netlist. The project's flat run joins both levels'
  netlists and sign-off's SPEFs at each corner. On top-eco-5 it reads
  sign-off's setup figure (-0.052 ns) and +0.050 ns of hold at fast, and
  every port group passes in all four contexts.
* The group's Liberty views at the slow, typical and fast corners were all
  written with the nominal (typical) extraction, while sign-off scales wire
  capacitance by 1.12 at slow and 0.88 at fast. The groups' part of the
  top's sign-off at slow and fast therefore rests on typical wires.
* The top's Liberty views are of mode func. They have no arcs on the
  AXI4-Lite ports, which are timed against the internal ``clk_axi``, and
  none on ``test_mode`` and ``scan_en``. The AXI interface is to be timed
  from the budgets above or flat, and mode shift has no Liberty view.
* The top's sign-off runs leave out the extra DRC rules, as a release does
  above 10,000 cells.

Hand-off views
--------------

``make handoff`` gathers both levels' GDS, abstract LEF, Liberty at slow,
typical and fast, netlist, SPEF at sign-off's three extraction corners
(``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``) and SDC by
mode, with the flat timing reports at slow and fast in both modes. Its
``MANIFEST`` gives each file's sha256 and the run and commit that made it.
The target stops when a source is missing, when a layout or view differs
from the file that its level's sign-off run read, when a flat report is
older than either netlist, or when a view cannot be written, and it
replaces its folder only when every view was written.
