sde_group constraints
=====================

The group has one clock, ``clk``, and every data port is registered on both
sides of the boundary: inside the group next to its pin, and in the top by a
hub register next to the notch edge. Each boundary path therefore holds one
register-to-register path of one clock cycle, split between the two levels.
The first split gave the top 4.0 ns and the group the rest, and one
rebudget from the first flat run set the budgets below. ``clk``, ``rst_n``,
``test_mode`` and ``scan_en`` are only buffered.

The flow reads ``constraints/sde_group.sdc`` with ``test_mode`` and
``scan_en`` left free, so that scan paths are timed and repaired in the flow
too. Sign-off reads the two mode files, which hold the test pins by case
analysis and then source the flow SDC.

Modes
-----

=========================  ==================  =========  ===================
file                       test_mode, scan_en  clk        port budgets
=========================  ==================  =========  ===================
``sde_group.sdc``          free                8.333 ns   per interface
``sde_group.func.sdc``     0, 0                8.333 ns   per interface
``sde_group.shift.sdc``    1, 1                40 ns      16 ns on every port
=========================  ==================  =========  ===================

Clock
-----

* ``clk`` is 8.333 ns (120 MHz) in the flow and in mode ``func``, 40 ns in
  mode ``shift``.
* Uncertainty is 0.25 ns for setup and 0.05 ns for hold.
* Cell and net delays are derated by 5%, early and late.
* Every input is driven by ``sg13g2_buf_4``, every output carries 10 fF, and
  the fanout limit is 8, as the kit's Liberty gives it, on clock nets too.

Port delays count from the mean clock arrival at the group's registers
(``at_mean_arrival clk``). Before the clock tree is built this is the ideal
clock.

Port budgets
------------

A boundary path has 8.333 - 0.25 = 8.083 ns. The top's part is a hub
register's clock-to-output, a port buffer and at most 60 um of wire in the
hub, which we estimate at 0.55 ns at the slow corner with the derate. The
group's part is a port buffer, the wire to the register beside the pin and
its setup time, about 1.5 ns. We split the cycle near its middle, at 4.0 ns
for the top, so that each side keeps more than 2 ns for the clock skew
between the top's tree and the group's, which is known only once both trees
are built.

The channel outputs have no hub register. They leave the group's output
register at the outer edge and reach the top's ports at the die edge, which
carry the specification's output delay of 3.3 ns. We add 0.4 ns for the
top's wire and port buffer, so the group sees 3.7 ns.

All minimum delays are 0 ns, so that the group alone holds every hold check
at its pins.

=========  ====================================================  =====  ========  ========
group      ports                                                 dir    max (ns)  min (ns)
=========  ====================================================  =====  ========  ========
``wr_``    ``wr_valid``, ``wr_engine``, ``wr_data``              in     3.75      0.0
``cr_``    ``cr_return``                                         out    4.25      0.0
``seq_``   ``seq_start``, ``seq_length``, ``seq_map``,           in     4.5       0.0
           ``seq_first``, ``seq_count``
``cfg_``   ``cfg_valid``, ``cfg_write``, ``cfg_addr``,           in     3.95      0.0
           ``cfg_wdata``
``cfg_``   ``cfg_rdata``                                         out    4.85      0.0
``st_``    ``st_error``                                          out    4.1       0.0
``ch_``    ``ch_out``, ``ch_shift``, ``ch_first``                out    5.7       0.0
``scan_``  ``scan_in``                                           in     5.5       0.0
``scan_``  ``scan_out``                                          out    5.5       0.0
control    ``rst_n``, ``test_mode``, ``scan_en``                 in     3.8       0.0
=========  ====================================================  =====  ========  ========

These are the budgets after the one rebudget from the first flat run (see
below). The set is frozen.

``rst_n`` comes from the top's reset synchronizer in the hub and is timed
for recovery and removal. Its outside part is the synchronizer's
clock-to-output and the top's reset tree to four groups, about 2 ns.
``test_mode`` and ``scan_en`` are held by case analysis in both sign-off
modes, and their budget applies in the flow only. In mode ``shift`` every
port takes the top's 16 ns, because the top's scan ports sit beside the
group's scan pins and the wire between them is short.

Four contexts
-------------

The group is placed as NW (R0), NE (MY), SW (MX) and SE (R180). The notch
edges face the hub in every context, and the outer edge faces the die edge,
so the same budget holds in all four. Mirroring reverses the order of the
pins along an edge, which the hub registers follow, and changes only the
channel outputs' distance to the die edge.

========================  ================  ================  ================  ================
edge                      NW (R0)           NE (MY)           SW (MX)           SE (R180)
========================  ================  ================  ================  ================
vertical notch edge       east, bits up     west, bits up     east, bits down   west, bits down
horizontal notch edge     south, bits east  south, bits west  north, bits east  north, bits west
outer edge                north, die edge   north, 30 um in   south, die edge   south, 30 um in
========================  ================  ================  ================  ================

Each entry gives the direction that the edge faces on the die and the
order of the bits along it. "30 um in" is the strip between the group's
outer edge and the die edge.

Rebudget
--------

The first budgets were estimates: 4.0 ns for the top on every hub path,
3.7 ns on the channels. Once both levels were routed, the first flat run
with extracted parasitics measured each group's outside part in all four
contexts, as the budget plus the partition's own slack minus the flat
slack. Each max budget became the largest outside part plus half of the
smallest flat slack, so that the top and the partition keep the same
margin in the worst context. Every flat hold passed, so the min budgets
stay at 0.0. The table gives the worst context at the slow corner
(runs/sde_group_rebudget.rst, all four contexts and both corners).

==============  ======  ======  =======  =====  ========  ===========  ===========
port group      before  after   outside  flat   top       partition    partition
                (ns)    (ns)    (ns)     (ns)   after     before       after
==============  ======  ======  =======  =====  ========  ===========  ===========
``wr_``         4.00    3.75    1.776    3.994  1.974     1.770        2.020
``cr_``         4.00    4.25    1.493    5.499  2.757     2.992        2.742
``seq_``        4.00    4.50    2.959    3.121  1.541     2.080        1.580
``cfg_`` in     4.00    3.95    1.793    4.354  2.157     2.147        2.197
``cfg_rdata``   4.00    4.85    2.385    4.938  2.465     3.323        2.473
``st_``         4.00    4.10    1.394    5.397  2.706     2.791        2.691
``ch_``         3.70    5.70    3.963    3.459  1.737     3.722        1.722
``scan_in``     4.00    5.50    4.382    2.252  1.118     2.634        1.134
``scan_out``    4.00    5.50    4.054    2.791  1.446     2.845        1.345
``rst_n``       4.00    3.80    2.231    3.134  1.569     1.365        1.565
==============  ======  ======  =======  =====  ========  ===========  ===========

The sequencer's broadcast is buffered across the hub, so its outside part
is 2.7 to 3.0 ns, far above the 0.55 ns estimate. The channels reach the
die edge through the top's port buffers in NE and SE (3.94 and 3.96 ns),
and the scan pins come straight from the top's scan ports, which carry
4.0 ns of their own. ``scan_in`` and ``scan_out`` share one entry of the
SDC's budget table, so both take 5.5 ns.

The flat hold margins are thinnest on ``scan_in`` (0.011 ns at SW, fast
corner), where the top's share is -0.102 ns and the partition holds
0.113 ns. The partition must keep at least that on its scan inputs when
it is implemented again.

Placed slack at the ports
-------------------------

Worst slack of each port group after placement and repair, with ideal
clocks, flow SDC, scan flops and clock gates in:

=============  =================  ================
port group     setup, slow (ns)   hold, fast (ns)
=============  =================  ================
``wr_``        2.68               0.09
``seq_``       3.07               0.09
``cfg_`` in    3.61               0.09
``cr_``        2.98               0.16
``st_``        2.84               0.13
``cfg_rdata``  3.51               0.13
``ch_``        3.55               0.13
``scan_in``    2.99               not reported
``scan_out``   2.44               0.15
``rst_n``      1.42 (recovery)    not reported
=============  =================  ================

Exceptions
----------

There are no false paths, multicycle paths or clock groups. The only case
analysis is on ``test_mode`` and ``scan_en`` in the mode files.

SRAM views
----------

The kit's SRAM Liberty gives ``A_DOUT`` a ``max_capacitance`` of 6.4e-14 in a
library whose unit is 1 pF, which is 64 fF written in farads. The resizer
stops on it (RSZ-0169). The flow reads copies made under ``build/`` with the
limit as 0.064 pF, and the kit's files stay unchanged.
