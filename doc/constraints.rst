sde_group constraints
=====================

The group has one clock, ``clk``, and every data port is registered on both
sides of the boundary: inside the group next to its pin, and in the top by a
hub register next to the notch edge. Each boundary path therefore holds one
register-to-register path of one clock cycle, split between the two levels.
We give the top 4.0 ns and the group the rest. ``clk``, ``rst_n``,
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
``wr_``    ``wr_valid``, ``wr_engine``, ``wr_data``              in     4.0       0.0
``cr_``    ``cr_return``                                         out    4.0       0.0
``seq_``   ``seq_start``, ``seq_length``, ``seq_map``,           in     4.0       0.0
           ``seq_first``, ``seq_count``
``cfg_``   ``cfg_valid``, ``cfg_write``, ``cfg_addr``,           in     4.0       0.0
           ``cfg_wdata``
``cfg_``   ``cfg_rdata``                                         out    4.0       0.0
``st_``    ``st_error``                                          out    4.0       0.0
``ch_``    ``ch_out``, ``ch_shift``, ``ch_first``                out    3.7       0.0
``scan_``  ``scan_in``                                           in     4.0       0.0
``scan_``  ``scan_out``                                          out    4.0       0.0
control    ``rst_n``, ``test_mode``, ``scan_en``                 in     4.0       0.0
=========  ====================================================  =====  ========  ========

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

The outside part of each port group, estimated at the slow corner with the
derate, against its budget, is:

========================================  =======  =======  =======  =======  ======
outside part (ns)                         NW       NE       SW       SE       budget
========================================  =======  =======  =======  =======  ======
``wr_``, ``seq_``, ``cfg_`` in            0.55     0.55     0.55     0.55     4.0
``cr_``, ``st_``, ``cfg_rdata``           0.50     0.50     0.50     0.50     4.0
``ch_``                                   3.30     3.47     3.30     3.47     3.7
``rst_n``                                 2.0      2.0      2.0      2.0      4.0
========================================  =======  =======  =======  =======  ======

For inputs the outside part runs from the hub register's clock to the pin,
for outputs from the pin through the hub register's setup time, and for the
channels from the pin to the top's port plus the 3.3 ns beyond it.

NE and SE drive their channels across the 30 um strip through a top port
buffer (0.17 ns). NW and SW drive the die edge ports from the group's own
output buffers. The figures are estimates until the first flat run with
extracted parasitics of both levels, which rebudgets every group once and
then freezes the set.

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
