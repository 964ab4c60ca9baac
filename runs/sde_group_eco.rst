sde_group ECO on the routed layout
==================================

The sign-off run of route 4 left three misses: 16 nets read as partly
annotated, 4 pins over the slew limit at slow, and hold at
fast_1p32V_m40C at -0.036 ns on 11 SRAM data inputs. ``make group-eco``
mends all three on ``base/6_final.odb`` and writes the ``eco`` variant
(``flow/group/eco.tcl``, ``flow/eco.mk``).

Causes
------

The database keeps a bus index escaped (``u_xbar.read_data\[21\]$_DFF_PN0_``),
but the scan stitching names its port buffers with bare brackets
(``scan_out[3]_buf``). The SPEF escapes both alike, and the timer finds the
first and not the second::

    [WARNING STA-1648] .../slow_1p08V_125C.spef line 490795, instance scan_out\[3\]_buf:X not found.

Exactly the 8 port buffers had bare brackets, and their 16 nets were the
ones reported. With the buffers renamed to the escaped form in a scratch
session, the same SPEF annotated every net (16 partly annotated drivers
before, 0 after), which confirmed the cause.

The slew pins were two single-size cells driving long wires: ``_14183_``
(``o21ai_1``, 0.22 pF over 409 um to ``u_xbar.read_data[21]``) and
``_17853_`` (``a221oi_1``, 0.15 pF over 225 um to ``gain2012``). The hold
misses were the SRAM write data, which the flow had repaired on global-route
estimates only.

Fix
---

One OpenROAD session reads sign-off's three SPEFs of the base layout, by
corner, and the flow SDC with the tree built. Before it uses them, it checks
that their names match the database, and it stops if they do not. In the
same session, the port buffers carry the escaped names while the SPEFs are read,
so their nets are timed too. Then, in incremental global routing:

- a ``sg13g2_buf_4`` beside each slew driver (``eco_slew_0``, ``eco_slew_1``);
- ``repair_timing -hold -hold_margin 0.05`` at all three corners: 36
  endpoints below the margin, 59 ``sg13g2_dlygate4sd3_1`` added, none resized::

    eco repaired: fast setup 2.573 ns, hold 0.050 ns

- detailed placement with every other cell LOCKED (61 cells placed, the
  furthest moved 25.9 um), 124 nets stripped and routed again. The router
  needed 5 passes and found no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.

- the 8 buffers renamed (``scan_out[3]_buf`` to ``scan_out_3_buffer``).

The stage took 17.5 minutes at 8 threads: 12.7 for the session, 9.5 of
them in the router, 4.5 for ``do-6_report``, and 0.2 for ``do-gds``.
``make group-eco-check`` passes on the result. ``make group-eco-check-bad``
fails on the base layout on both rules, names and SPEF.

Sign-off
--------

``signoff run build/eco/sde_group.toml --only
parasitics,electrical,slack,routing,antenna,placement -j 8`` (a copy whose
``[files]`` name the eco GDS and database) ran in 5.4 minutes. Placement,
antenna and routing pass. Parasitics, electrical and slack pass every item,
and fail only on their pending rows, which can now go::

    slack  hold/func/fast_1p32V_m40C: 0.04997 ns, u_engine0.stage_entry1[90]$_DFF_PN0_/Q to u_engine0.u_sram.u_macro/A_DIN[26]
    electrical  slew/func/slow_1p08V_125C: 0 pins over; worst u_engine1.u_sram.u_macro/A_DIN[54] 0.3281 ns (at most 0.5952)

====================================  ================  ================
figure (func; shift alike)            base              eco
====================================  ================  ================
partly annotated nets, each corner    16 of 25,249      0 of 25,310
slew pins over, slow                  4 (3.347 ns)      0
hold, fast                            -0.036 ns (11)    +0.050 ns
hold, typ                             +0.006 ns         +0.114 ns
hold, slow                            +0.022 ns         +0.201 ns
setup, slow                           +0.095 ns         +0.094 ns
placed cells                          25,912            25,973
cell area                             702,374 um2       703,367 um2
wire length                           3,836,580 um      3,837,660 um
router violations                     0                 0
====================================  ================  ================

Whole sign-off run on the eco layout
------------------------------------

``signoff/sde_group.toml`` now names the eco layout, and the ECO reads
SPEFs from a run of the parasitics check alone on the base layout
(``make group-base-parasitics``, with ``-D layout=base``), so that a whole
run no longer overwrites them. Those SPEFs equal the ones that made the eco
layout apart from their date line. ``signoff run signoff/sde_group.toml
--record`` (four cores, 6,600 s, commit 013e8db with the flow changes of
a58f36d) gave::

    SIGNOFF FAIL sde_group (not signed off): 22 passed; failed: gatesim, power, ir, parasitics, slack, electrical

Each of the six failed only on its pending row, which had nothing left to
list (``nothing fails under the pending row sde_group:slack: remove the
row``). Their own items all passed:

====================================  ==========================================
item                                  eco layout, whole run
====================================  ==========================================
setup, slow                           +0.094 ns (crossbar map select to ch_out)
hold, fast                            +0.050 ns (staging to SRAM A_DIN)
output hold, fast                     +0.106 ns (``ch_shift``)
slew, capacitance, fanout             0 pins over
partly annotated nets                 0
gate simulation                       24 runs pass
power, typ, workload                  33.9 mW
static IR drop                        VSS 0.161%, VDD 0.081% (limit 1.5%)
DRC, LVS, antennas                    pass
====================================  ==========================================

The rows are removed from ``signoff/pending``. A run of those six checks
alone on the updated list (``--only gatesim,power,ir,parasitics,slack,electrical``,
three cores, its own folder) then passed all six::

    PASS  parasitics   3 of 3 items passed, 656 s
    PASS  electrical   19 of 19 items passed, 656 s
    PASS  slack        42 of 42 items passed, 656 s
    PASS  power        3 of 3 items passed, 693 s
    PASS  ir           2 of 2 items passed, 972 s
    PASS  gatesim      24 of 24 items passed, 999 s

A second whole run on the updated list (``signoff run
signoff/sde_group.toml --record``, four cores, 7,300 s for its DRC, commit
e6ebb88) then gave::

    SIGNOFF PASS sde_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures equal the first run's (runs/signoff.csv is unchanged), with
mutants at 27 of 30 and 18 of 20 in control, and coverage at 100% of 259
lines and 99 branches.

Not checked
-----------

The flow SDC still reads -0.045 ns of setup at slow, before and after,
from ``scan_en`` to a clock gate's ``SCE`` at 120 MHz. Neither sign-off
mode times that path: ``func`` holds ``scan_en`` at 0, and ``shift`` runs
at 40 ns. ``scan_stitch.tcl`` still gives the bare names, so a new base
layout brings them back, and the ECO renames them again.

closing-2: the mended RTL, weak drivers and estimated nets
-----------------------------------------------------------

closing-2 (aadab22) laid the partition out again from the mended RTL
(17,540 synthesized cells). Its ECO, the one above, sized seven cells and
read setup +0.116 ns at slow; sign-off's whole run then read::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.46067 ns, u_xbar.map_copies[3].select[0]$_DFF_PN0_/Q to u_xbar.ch_out[26]$_DFF_PN0_/D; 6 of 10402 endpoints miss, by 1.679 ns in all

Read on sign-off's SPEF of that result, the path's delay sits in cells
with no stronger variant, on long wires::

    0.235 pF  slew 1.508  delay 1.198  _18047_/Y (sg13g2_nor2b_2)
    0.150 pF  slew 0.738  delay 1.112  _18050_/Y (sg13g2_nor2_2)
    0.070 pF  slew 1.412  delay 1.399  _18200_/Y (sg13g2_a221oi_1)

The ECO's session read no estimate for the nets that its edits changed,
so its figure after sizing stood 0.58 ns above what the routed result
gave. The top's ECO had met the same gap and closed it (placement
estimate first, each changed net renamed so that the SPEFs no longer
name it, weak-driver buffers, sizing rounds that are undone when they
read worse, and the routed result extracted and timed again as sign-off
does). Those parts now sit in ``flow/common/eco_repair.tcl`` and both
ECOs use them (8c20bf4). The first run of it named 17 buffers and nets
alike (``eco_weak_7463``), which sign-off's netlist read refused; new nets
now take names of their own and the ECO stops on such a clash (00b663c).

The run of 00b663c on closing-2's base layout (8 threads, 26 minutes to
its GDS) read, on sign-off's SPEFs of the base::

    eco before: slow setup -0.681 ns, hold 0.066 ns
    eco before: fast setup 1.951 ns, hold -0.007 ns
    eco setup round 1 (18 weak drivers buffered): slow setup 0.116 ns, hold 0.066 ns
    eco repaired: fast setup 1.951 ns, hold 0.046 ns
    eco: 60 cells added, 1 resized, 124 nets to route again
    eco: 0 antenna violations after 1 repairs
    eco routed: slow setup 0.098 ns, hold 0.119 ns
    eco routed: fast setup 1.951 ns, hold 0.046 ns

It buffered 18 weak drivers (10 ``sg13g2_buf_8``, 8 ``sg13g2_buf_4``;
among them the three cells above), sized one cell and added 42 delay
cells for hold. Sign-off's slack check on the result (a whole run at
``--record``, stopped after its slack check because the pending row was
still listed) read setup +0.0980 ns at slow and hold +0.0462 ns at fast,
func and shift alike: the ECO's own routed figures to the picosecond.
