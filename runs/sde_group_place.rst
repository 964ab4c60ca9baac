sde_group placement with three maps
===================================

``NUM_MAPS`` went from 2 to 3, which added 26,500 um2 of standard cells
and 384 flops to the first synthesis. We derived the box again for 52% of
the L after scan replacement and ran synthesis to placement
(``make ci-group-place``). The group was then placed twice more, once in
the narrower box that the corridor needed and once with the crossbar's map
select copied; both are described in ``sde_group_grt.rst``.

First box
---------

The first box kept the plan's proportion and a quarter notch: 1742.40 x
1640.52 um with a notch of 871.20 x 819.42 um. The check and the
placement rules passed::

    PASS utilization: 55.1% of the L (1182663 um2 in 2144563 um2), target 52% within 4 points
    PASS scan_cells: 4954 flops, 0 without scan
    PASS scan_chains: lengths {1238 1239 1238 1239}
    check_floorplan: 0 rules failed
    check_place: 0 rules failed

The worst setup paths ran from the crossbar's map select register to the
channel output registers, through eight buffers::

    slack_ns cells buffers startpoint endpoint
       0.057  18   8 u_xbar.lane_map[0]$_DFF_PN0_/Q u_xbar.ch_out[31]$_DFF_PN0_/D
       0.124  16  14 u_ctrl.start$_DFF_PN0_/Q u_engine3.u_sram.u_macro/A_ADDR[1]

Global routing in this box failed (run 1 of ``sde_group_grt.rst``).

Final box
---------

The box is now 1687.68 x 1640.52 um with a notch of 763.20 x 819.42 um,
which makes the corridor 140 um wide at the same L area. Placement runs at
a density of 0.45, nets with loads in both halves get a buffer in the far
half before the gain buffering, and the map select is eight registers.

=================================  =============  =============
figure (slow setup, fast hold)     first box      final box
=================================  =============  =============
NUM_MAPS, logic cells              3, 15,004      3, 15,159
scan flops                         4,954          4,968
chains                             1,238/1,239    4 x 1,242
cells and SRAMs over the L         55.1%          55.2%
standard-cell area (um2)           582,253        582,105
setup WNS, TNS (ns)                +0.057, 0      +0.457, 0
hold WNS before the tree (ns)      -0.474         -0.471
nets across the corridor           480            not counted
=================================  =============  =============

Hold is negative before the tree only at the SRAM data and address
inputs, whose Liberty hold is 0.97 ns at the fast corner and 1.05 ns at
the slow one. It is repaired after the tree.

The picture ``sde_group_place.png`` shows the placed final box: the four
SRAMs in the west column, the corridor beside them and the notch empty.
