sde_group clock tree
====================

The tree is built by ``clock_tree_synthesis`` with clusters of 8 for the
kit's fanout limit, and timing is repaired afterwards in our own hook,
which reads the flow SDC again so that the port delays count from the mean
clock arrival. The first tree used the common distance of 100 um between
buffers.

Stock distance
--------------

The builder put the 81 clock gates and the four SRAMs on a macro tree and
the 1,218 ungated flops on a register tree, then balanced the two with
delay buffers at the register tree's root::

    [INFO CTS-0011]  Clock net "clk" for macros has 85 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1218 sinks.
    [INFO CTS-0102]  Path depth 13 - 14
    [INFO CTS-0036]  inserted 69 delay buffers

The register tree was 14 levels deep because a buffer stood every 100 um
on its upper levels. We measured the arrival at every register's clock pin
at the slow corner, grouped by the branch it hangs on:

==========================  ==================  ================  ===============
distance (um)               ungated flops (ns)  gated flops (ns)  fanout over 8
==========================  ==================  ================  ===============
100                         2.01 to 2.43        1.93 to 2.21      none
150                         1.82 to 2.24        1.93 to 2.20      none
200                         1.70 to 2.11        1.55 to 1.92      4 nets of 16
200, no delay balancing     1.20 to 1.62        1.82 to 2.16      4 nets of 16
==========================  ==================  ================  ===============

Without the builder's balancing the gated branches came 0.7 ns after the
ungated flops. At 200 um the builder left four gated roots with a fanout
of 16, above the kit's limit. We took 150 um: 10 levels, every clock net at
a fanout of 8 or less, and a spread of 0.42 ns at the slow corner against
0.50 ns.

Repair after the tree
---------------------

Reading the SDC with the built tree moved the port delays onto the mean
arrival, which opened the setup paths at the ports and left the SRAM
inputs short of hold::

    worst slack max -1.181
    worst slack min -0.657
    [INFO RSZ-0046] Found 686 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1012 hold buffers.
    worst slack max 0.057
    worst slack min 0.019

================================  ===========  ===========  ===========
figure                            100 um       150 um       150 um,
                                  first box    first box    final box
================================  ===========  ===========  ===========
setup WNS before repair (ns)      -1.445       -1.181       -0.647
setup WNS, TNS after (ns)         +0.074, 0    +0.057, 0    +0.073, 0
hold WNS after (ns)               +0.034       +0.019       +0.005
hold buffers                      1,071        1,012        1,000
================================  ===========  ===========  ===========

The tree's double spacing on its upper nets is now removed in the same
hook, for the reason given in run 4 of ``sde_group_grt.rst``. The SDC sets
no limit on clock-path slew (no ``set_max_transition -clock_path``), so
the flow measures none of its own. Sign-off judges the clock-pin slew.
