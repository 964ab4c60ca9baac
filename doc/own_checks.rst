Own sign-off checks
===================

The sign-off command judges each level on its own. These scripts cover what
it leaves to the project: the scan chains, unknown outputs after reset,
timing across both levels at once, and the targets that no check of the
command measures, and a second reading of the header SRAMs' wells. ``make own-checks`` runs all five, and ``make signoff``
runs it after the command. Every script prints one PASS or FAIL line per
item and fails on any FAIL. A missing input or tool, a line it cannot read,
a crash or a time-out is a FAIL too.

The inputs are the routed results of both flows: ``6_final.v``, ``6_final.spef``
and ``6_final.odb`` of each level, the sign-off reports of both levels and the
bench logs. Make variables ``OWN_GROUP_RESULTS``, ``OWN_TOP_RESULTS``,
``OWN_TOP_NETLIST`` and the like point the checks at other results.

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - what is checked
   * - ``own-scan-shift``
     - ``scan_shift.py``, ``scan_shift_tb.v``
     - every chain of ``sde_group`` (4) and ``sde_top`` (20, the groups' at
       bits 19:4) shifts a random pattern through unchanged, and the
       chains together hold every scan flop of the level
   * - ``own-four-state``
     - ``four_state.py``, ``four_state_tb.v``
     - no output of ``sde_top`` is X or Z after reset, and the outputs that
       the interface specification holds low in a reset are 0, on the RTL
       and on the routed netlists
   * - ``own-flat-timing``
     - ``flat_timing.sh``, ``flat_timing.tcl``
     - setup, hold, recovery and removal of the top and its four groups in
       one OpenSTA session, at the slow and the fast corner in modes func and
       shift, and the worst slack through each port group of the partition
   * - ``own-targets``
     - ``target_utilization.tcl``, ``target_channels.tcl``,
       ``targets_report.py``
     - partition utilization, channel widths at the top, start latency and
       its spread, throughput, and the static IR drop of both levels added
   * - ``own-sram-wells``
     - ``sram_wells.py``
     - the kit's well rules (tables ``nwell`` and ``nbulay``) give no marker
       in a window of 20 um around each header SRAM of the top's GDS
   * - ``own-antenna``, run on its own
     - ``strict_antenna.sh``, ``strict_antenna.py``
     - every gate of the top's GDS, the groups' included, meets the metal
       and via antenna ratios with a diffusion counted only on the layers
       that join it

Scan shift
----------

The testbench holds ``test_mode`` and ``scan_en`` high, pulses the resets,
and then drives a random bit into each chain every cycle of a 40 ns clock
for twice the mean chain length plus 128 cycles. A chain passes when its output repeats its input exactly n cycles later,
where n is its length, over every cycle from n on. An X never matches.

The hardened group is linked from its own netlist for each instance, and
the SRAMs and cells from the kit's Verilog models. Icarus runs the kit's
models with zero delay, so a flop behind a deeper branch of the clock tree
samples its neighbour after that has switched, and chains then seem up to
136 flops short. The script therefore simulates a copy of each netlist in
which every flop and latch output passes a 0.1 ns delay.

The check does not look at the order of the flops within a chain, lockup
latches, or capture. Those are left to the placement check of the floorplan
and to the command's equivalence and crossing checks.

Four-state reset
----------------

The testbench starts every register at X in mode func with all inputs low.
After both resets together from power-up (8 cycles) it applies, each at its
minimum length and each once in either phase of ``axi_phase``, the core
reset alone (4 cycles), the AXI reset alone (8) and both resets together
(8). In one phase the first ``clk`` edge after the fall is a ``clk_axi``
edge, in the other the second. From the end of the first reset every output
is checked for X or Z in every cycle.

The testbench models the core reset like the RTL's synchronizer. Its first
stage takes ``rst_n`` at every ``clk`` edge, and its second stage follows at
``clk_axi`` edges only, which the bench finds from ``axi_phase``. The core
thus enters reset at the first ``clk_axi`` edge after the first ``clk`` edge
that sees ``rst_n`` low, and leaves it at the first ``clk_axi`` edge after
the first ``clk`` edge that sees it high again. A core reset of 4 cycles
keeps the core in reset for exactly 4 cycles in either phase.

Outputs are sampled at every falling edge of ``clk``. While the core is in
reset, ``link_ready``, ``ch_out``, ``ch_shift`` and ``ch_first`` must be 0
in every cycle. The AXI readys must be 0 in the cycles with ``axi_phase``
high, that is at every ``clk_axi`` edge after the entry edge up to and
including the release edge. This holds also when both resets fall together.

In an AXI reset alone the readys, ``s_axi_bvalid`` and ``s_axi_rvalid`` are
checked only in the cycles with ``axi_phase`` high from the fifth ``clk``
edge after ``axi_rst_n`` falls until it rises. Their registers take the
reset at the third or the fourth ``clk`` edge, whichever is a ``clk_axi``
edge, and the master can still see the old value at that edge. The same
holds for ``s_axi_bvalid`` and ``s_axi_rvalid`` when both resets fall
together.

A low item also fails if a reset passes without a single sample of its
port, as happens when ``axi_phase`` never marks a ``clk_axi`` edge. If the
phase that a reset needs does not come within two cycles, the simulation
stops and the check fails. At power-up ``axi_phase`` is X for the first
two cycles, so the first core reset is judged only from the fourth ``clk``
edge on. The check reads the kit's models like the bench and adds the same
output delay to the netlists as the scan check. It covers no traffic, and
no reset inside a transfer, which the bench does.

The bad case is ``rtl/sde_top.v`` with its link FIFO and groups left out
of the core reset, written into the build folder by
``tests/cases/four_state_bad/cut_resets.sed`` and compiled with the rest of
the RTL. It must fail at least ``known link_ready`` and ``low ch_out``.

Note that the result depends on how the simulator treats an edge from 0 to
X on a clock. At power-up the AXI registers see ``clk_axi`` only through the
gate whose enable is still unknown. Icarus 13 takes such an edge as a
rising edge, so the RTL clears them. Icarus 12 and the gate netlist do not,
and the AXI outputs stay X after the reset. The makefile runs the
``iverilog`` found first on the path.

Flat timing
-----------

Each corner and mode gets an OpenSTA session of its own, because the SDC
takes the port budgets from the mean clock arrival at one corner. The run
reads sign-off's own extraction of both levels: at the slow corner its
maximum-RC SPEFs with the slow Liberty (1.08 V, 125 C), at the fast corner
its minimum-RC SPEFs with the fast Liberty (1.32 V, the stdcells at -40 C
and the SRAMs at -55 C). The netlists are sign-off's exported ones, which
keep the antenna diodes that its SPEFs route through. A session links the
top's netlist with the group's, reads the top's SPEF and the group's SPEF
once for each instance with ``read_spef -path``, and then reads the mode's
SDC of the top with the clocks propagated and on-chip variation on, as
sign-off does. ``OWN_TOP_PARASITICS`` and ``OWN_GROUP_PARASITICS`` name the
sign-off runs. The SRAM views are read from copies in which
``max_capacitance`` is 0.064 pF, as in the flow.

Every constrained endpoint is counted once by check and capture clock,
which gives WNS, TNS and the number of failing endpoints per clock. The
port groups ``wr_``, ``cr_``, ``seq_``, ``cfg_``, ``st_``, ``ch_`` and
``scan_`` are timed through the pins of all four instances, and each
group's worst slack in each context goes to ``port_groups.tsv``. The
check fails on a missing SPEF, netlist, library or SDC, on a net that the
SPEF covers only in part, on an unparsed line or a missing section of its
reports, and on any negative slack. The reports go to ``build/own/flat``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - rule
     - source
   * - utilization
     - synthesized standard cells after scan replacement and the SRAMs over
       the area of the L, within one point of 52%, as in the floorplan
       check; the placed and routed figures are reported beside it
     - the group's global placement and synthesized netlist, the notch
       taken as the largest hard placement blockage on a corner of the box
   * - channels
     - the gap between facing group boxes at most 40 um, except the west
       spine between ``u_group_nw`` and ``u_group_sw``
     - the top's routed database
   * - start latency and spread
     - at most 12 cycles, spread 0
     - the bench figures in the top's sign-off report, the worst of its
       runs, or while that report is missing the passed bench logs in
       ``build/bench``
   * - throughput
     - ``shift_pct`` at least 99, ``compression_ratio`` at most 2.0
     - as for the latency
   * - IR drop
     - the worst drop of the top plus that of the partition at most 3% on
       each rail
     - the ``drop/`` items of both levels' sign-off reports; the command's
       own items on ``signoff/pending`` rows carry no drop and are skipped

The per-level IR limit of 1.5% stays with the command. The sum bounds the
drop at any cell of a group, since the group's drop adds to the top's at
its supply pins.

Header SRAM wells
-----------------

The layout that the command's DRC reads keeps the header SRAMs' NWell and
Metal1 but leaves out their Activ, GatPoly, Cont and pSD, so no well column
has its tap. Its well deck then takes each column as a net of its own and
reports NW.b1 (1.8 um of PWell between NWells of different nets) between
every pair, 258 markers in each SRAM on top-route-7. The flow's GDS holds
the whole SRAM. ``sram_wells.py`` clips a window of 20 um around each
instance of ``RM_IHPSG13_1P_256x64_c2_bm_bist`` from it, with the hierarchy
kept, and runs the kit's deck on it in deep mode with the well tables
alone, as the command's well deck does. A window passes with no marker.
The check covers the header SRAMs only, since the groups' SRAMs lie inside
a block that the command already takes from the partition's clean run.
Sign-off's DRC on top-eco-1 no longer reported NW.b1 there, so the check
now runs beside the command's as a second reading, and passes on
top-eco-1.

Strict antenna
--------------

A net of the top that crosses the edge of ``sde_group`` is judged against
the antenna rules only in the GDS. The partition's abstract carries no
antenna areas, so OpenROAD's ``check_antennas`` sees neither the gates
behind a group input nor the drivers behind a group output, and it passes
such nets. The flow places an ``sg13g2_antennanp`` beside every group input
and beside every gate that a group output drives
(``flow/top/global_route_pre.tcl``). The command's DRC does not show
whether those diodes are enough, and the kit's ``antenna.drc`` passes a
net whose diffusion joins it only on a higher metal.

The kit's deck takes a net as protected when a diffusion of more than
0.16 um2 is on it, a diode or the source or drain of a driver, on
whatever metal it joins. A protected net is then held to a metal ratio of
20,000 (Ant.e) in place of 200 (Ant.b). A gate inside the partition whose
driver at the top joins it on Metal3 is therefore passed at every metal,
although it stands without protection while Metal1 and Metal2 are etched.
``scripts/strict_antenna.sh`` writes a stricter copy of the kit's deck
into its output folder at each run, with ``sed``:

* No net is taken as protected, so every gate is held to Ant.b (200) and
  Ant.d (20).
* Each layer's ratio also measures the diffusion on the net as it is
  joined up to that layer, and is 0 when that diffusion exceeds 0.16 um2.
* ``script_dir`` names the kit's folder, so that the copy reads the kit's
  rule values.

The copy is never kept in the project. The script checks that every edit
is in the copy, runs it in KLayout in deep mode on a fixed number of
threads (``OWN_ANTENNA_THREADS``, 4), and reads the report with
``strict_antenna.py``.

A marker of a cumulative rule is the gate's polygon, and it carries the
net's ratios as values: one per layer (``m1_ratio`` to ``tm2_ratio``, and
``v1_ratio`` to ``tv2_ratio``) and the running sums (``sum_m1_m2`` to
``sum_m1_tm2``, ``sum_v1`` to ``sum_v1_tv2``). The reader takes each rule's
ratio from its sum, ``m1_ratio`` for Metal1. A net over the limit after
one metal is marked again on every metal above it, so the reader also
gathers the markers of each gate into one line with its worst ratio and
its ratio on each metal. The metal limit is read from the report's rule
text and must be 200.

.. list-table::
   :header-rows: 1

   * - rule
     - marker
     - verdict
   * - Ant.b, metal, limit 200
     - ratio up to 220
     - stands, and is listed
   * - Ant.b
     - ratio above 220, or no ratio
     - fail
   * - Ant.d, via, limit 20
     - any
     - fail
   * - Ant.a, Ant.c, Ant.g, Ant.h, Ant.i
     - any (these markers carry no ratio)
     - fail
   * - Ant.e, Ant.f
     - any (the copy cannot give one)
     - fail

The check also fails when the kit's deck is missing, when an edit did not
apply, when KLayout exits non-zero or runs past ``ANTENNA_TIMEOUT``
(21,600 s), when its log holds an error or ends before the last rule, and
when the report is missing, cannot be parsed, lacks one of the deck's 31
categories or holds a value that cannot be read. Note that KLayout exits
with 0 when it cannot write its report, so the log is read as well.

``make own-antenna`` reads the top's final GDS, ``OWN_TOP_GDS``
(``eco2/6_final.gds``), with top cell ``sde_top``, and writes to
``build/own/antenna``. ``make own-antenna-bad`` runs the bad cases in
``tests/cases/antenna_bad``, and passes only when every line of its
``expected_failures`` is met:

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - result
   * - ``antenna_bad``
     - one gate of 0.13 um2 on 400 um of Metal1 and 400 um of Metal2, no
       diode, written by ``write_gds.py``
     - fail, Ant.b from Metal1 (616.6) to TopMetal2 (1,232.0)
   * - ``late_diode``
     - the same gate with an n diffusion of 1 um2 joined on Metal2 alone
     - fail, Ant.b from Metal1 (616.6), where the kit's deck gives no
       marker
   * - ``no_deck``, ``old_deck``
     - no kit deck, and a kit deck in which one edit finds no text
     - fail before KLayout starts
   * - ``time_out``, ``no_cell``
     - a time-out of 1 s, and a top cell that the GDS lacks
     - fail, KLayout exits with 124 and 1
   * - ``cut_short``, ``no_category``, ``no_ratio``, ``no_report``
     - the report of ``antenna_bad`` cut in half, without category Ant.i,
       without the ratio of its Metal1 marker, and missing, each given to
       the reader alone
     - fail

Some of its lines:

.. code-block:: text

   FAIL antenna antenna_bad Ant.b_Metal1: 1 markers, worst ratio 616.6 against 200, 1 above 220, 0 standing
   FAIL antenna antenna_bad Ant.b_TopMetal2: 1 markers, worst ratio 1232.0 against 200, 1 above 220, 0 standing
   INFO antenna antenna_bad over gate at (0.500, 0.500) in antenna_bad, ratio 1232.0 on Ant.b_Metal2, 7 rules (Metal1 616.6, Metal2 615.4)
   FAIL antenna late_diode Ant.b_Metal1: 1 markers, worst ratio 616.6 against 200, 1 above 220, 0 standing
   FAIL antenna old_deck deck: the edit that sets no net as protected did not apply
   FAIL antenna time_out klayout: exited with 124 (124 or 137 is the time-out of 1 s), see /var/cache/sde-build/own/bad/antenna/time_out/klayout.log
   FAIL antenna cut_short report: build/own/bad/antenna/cut_short.lyrdb cannot be parsed (no element found: line 254, column 95)
   FAIL antenna no_ratio Ant.b_Metal1: 1 markers, 0 above 220, 0 standing, 1 whose ratio cannot be read

Run on the top
~~~~~~~~~~~~~~

We ran the check on the base layout of top-route-13
(``base/6_final.gds``, 153 MB), not on the final (ECO) layout, with 4
threads and a time-out of 5,400 s. The run did not finish. KLayout
ignored the time-out's TERM inside the Metal3 step and was killed a minute
later, so the check failed after 5,460 s with no report:

.. code-block:: text

   INFO antenna sde_top klayout: 5460 s on 4 threads, exit 137
   FAIL antenna sde_top klayout: exited with 137 (124 or 137 is the time-out of 5400 s), see /var/cache/sde-exp/antenna-dev/klayout.log

===============================  ==========
step                             time (min)
===============================  ==========
reading the GDS                  1
general derivations              16
Ant.a and Ant.c                  2
ratio on Metal1                  4.1
ratio on Via1                    4.3
ratio on Metal2                  10.2
ratio on Via2                    9.7
ratio on Metal3                  over 42, stopped
===============================  ==========

Each layer's step extracts the nets again with every layer below it, so
the steps grow as the run climbs. Eight of the 13 steps, the diode
flag and the rules were still to come. KLayout used about one core whenever
we looked, whatever the thread setting, while the machine ran two OpenROAD
jobs. The
layout holds 20.5 million GatPoly, 67.4 million Cont and 42.5 million
Metal1 shapes, counted flat. No marker of the top has been seen, so the
diodes at the group pins are still unchecked. ``make own-antenna`` will
run far longer than 90 minutes on the final GDS, and its time-out of
21,600 s is not yet known to be enough. It is therefore not part of
``make own-checks`` or ``make signoff`` and is run on its own. Its bad
cases are part of ``make own-checks-bad``.

L outlines
----------

``scripts/check_l_overlap.tcl`` stands in for the command's placement and
macro overlap items, which take each group as its bounding box. The top's
flow sources it after placement, the clock tree, global routing, fill and
each ECO pass, and with ``CHECK_DB`` set it reads a database of its own.
Each group's L is taken from the OVERLAP shapes of its LEF, and every other
placed instance is compared with it. Standard cells, the header SRAMs and
any other macro are compared by their boxes, and the other groups by their
own L shapes, so two groups whose boxes meet while their Ls stay apart
pass. An instance that is not placed fails the check. ``make
own-l-overlap-cases`` builds small databases from the kit's LEFs and a
stand-in group LEF in ``tests/cases/l_overlap`` and runs the check on each.
The SRAM in a notch passes, while the SRAM on an arm, two overlapping Ls and
an unplaced SRAM fail.

Clock slew
----------

No SDC under ``constraints/`` sets ``set_max_transition -clock_path``, so
there is no clock slew check of our own.

Results
-------

On the routed top of run top-route-7 and the partition's ECO layout:

===================  =======  ==============================================
check                result   figures
===================  =======  ==============================================
scan shift           pass     partition 4 chains of 1,242 flops; top 20
                              chains, 23,588 scan flops, none outside a chain
four-state, RTL      pass     no control output unknown after each reset
four-state, netlist  fail     22 of 23 items; ``scan_out`` unknown from cycle
                              10 in mode func, since three of the top's chains
                              end on registers without reset
flat timing          fail     setup -0.556 ns at slow (326 endpoints in the
                              hub), hold -0.029 ns at fast (11 ``link_data``
                              inputs); every partition port group passes in
                              all four contexts, in both modes
===================  =======  ==============================================

The flat run also gave the partition's one rebudget
(runs/sde_group_rebudget.rst).

On the partition of group-eco-5 alone (``scripts/scan_shift.py --level
sde_group`` on its ``6_final.v``), the scan shift check passes again (4
chains of 1,242 flops, 4,968 of 4,968 scan flops in a chain).

Since the top's chains end on registers with a reset (top-route-11), the
four-state check passes every item on the netlists of top-route-11 and
top-eco-2, ``scan_out`` included, and the scan shift check passes on every
chain of both levels on each. On top-eco-2 with group-eco-5 the flat
run passes setup in both modes and corners (+0.077 ns at slow, func) and
misses hold by 0.032 ns at the fast corner on one endpoint,
``link_data[33]`` into the link FIFO (``OWN_DIR=build/own-eco2``,
runs/sde_top_route.rst).

On top-eco-4 with group-eco-5 (``OWN_DIR=build/own-eco4f``) every own
check then passed but the partition utilization target: flat setup
+0.173 ns (slow, func) and hold +0.051 ns (fast) on the flow's nominal
SPEFs, every partition port group in all four contexts, the four-state
run, the scan shift through every chain of both levels, the header SRAM
wells, the channels, start latency and throughput, and IR drop in all
(VSS 0.243%, VDD 0.182%). The flow's SPEFs carry sign-off's values at a
capacitance unit of 1.0 pF where sign-off scales to 1.12 pF at the slow
corner. On sign-off's own extraction the flat run reads setup -0.074 ns
(slow, func) on the same six ``fifo_total`` endpoints as sign-off and hold
+0.050 ns (fast), with every port group passing
(runs/sde_group_rebudget.rst). The utilization target now holds the
partition at global placement and passes (51.21% on closing-2, aadab22).

Bad inputs
----------

Each check was seen to fail on a bad input. ``make own-checks-bad`` runs
the five cases, and each target passes only when its check fails on every
item listed in the case's ``expected_failures``.

.. list-table::
   :header-rows: 1

   * - target
     - case in ``tests/cases``
     - bad input
   * - ``own-scan-shift-bad``
     - ``scan_shift_bad``
     - the group's netlist with the scan input of one flop tied low
   * - ``own-four-state-bad``
     - ``four_state_bad``
     - a stand-in ``sde_top`` whose ``link_ready`` has no reset and whose
       channels count through reset
   * - ``own-flat-timing-bad``
     - ``flat_timing_bad``
     - a three-cell netlist whose SPEFs miss its loaded nets, with a 0.1 ns
       clock, the same netlist without its fast corner's SPEF, and a
       stand-in timer whose reports have a line cut short and no port
       groups
   * - ``own-targets-bad``
     - ``targets_bad``
     - the top's placed database with ``u_group_ne`` moved 20 um east, and
       sign-off reports with a start at 8 to 13 cycles and 3.1% of VDD drop
   * - ``own-sram-wells-bad``
     - ``sram_wells_bad``
     - the same windows of the top's GDS with Activ removed, so that no
       well has a tap (5 NW.b1 markers in each on top-route-7)
