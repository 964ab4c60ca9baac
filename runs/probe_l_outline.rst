Probe: the L outline at the top
===============================

The group is built on its bounding box with the SE notch emptied, and the
top must place its hub logic in the four notches. We wrote an abstract with
an L-shaped OVERLAP outline and ran the top's placers on it, to see whether
they keep hub cells in the notches and whether ``check_placement`` accepts
them.

Setup
-----

The partition database was a throwaway of our own, with the planned
outline and the partition's pins but no logic: a 1,700 x 1,600 um box, the
850 x 800 um notch as a hard placement blockage with obstructions on Metal1
to TopMetal1, rows cut at the notch, four 512x64 SRAMs in the west column,
339 signal pins on the two notch edges and the north edge, and VDD and VSS
straps on TopMetal1 over the L only. It was never committed.

The stock ``write_abstract_lef -bloat_occupied_layers`` obstructs the whole
box on every occupied layer::

    OBS
      LAYER Metal1 ;
       RECT  0 0 1700 1600 ;
      ...
      LAYER TopMetal1 ;
       RECT  0 0 1700 1600 ;

``flow/abstract/write_lef.tcl`` finds the notch as the largest hard
placement blockage on a corner of the die and cuts every obstruction back to
the two rectangles of the L, on the same layers, with the same two
rectangles on OVERLAP::

    OBS
      LAYER OVERLAP ;
       RECT  0.000 0.000 850.000 1600.000 ;
       RECT  850.000 800.000 1700.000 1600.000 ;
      LAYER Metal1 ;
       RECT  0.000 0.000 850.000 1600.000 ;
       RECT  850.000 800.000 1700.000 1600.000 ;
      ...

The top was a stand-in netlist of 1,156 movable cells on a 3,430 x 3,300 um
die: one flop on every data pin of every group (1,036 flops) and 120 XOR
gates, with the four groups at R0, MY, MX and R180 around the hub and the
two header SRAMs stacked in it. Global placement ran at a density of 0.6.

What the tools did
------------------

* ``cut_rows`` cuts rows by the bounding box. No row site was left in the
  notches, so the hub had nowhere to go but the channels.
* The global placer takes a fixed block as its bounding box. With our own
  rows in the notches it still put no cell there. All cells crowded into the
  channels, and the placer stopped at an overflow of 0.47 with
  ``[ERROR GPL-0305] RePlAce diverged during gradient descent calculation``.
  The stock box abstract with stock rows diverged the same way.
* The detailed placer honours the OVERLAP outline. From a global placement
  with cells in the notches it legalized every cell off the L, with an
  average move of 3.0 um.
* ``check_placement`` takes the block as its bounding box for the padding
  rule and fails every group that has a cell in its notch::

    [WARNING DPL-0011] Padding check failed (4).
    [ERROR DPL-0033] detailed placement checks failed.

  The report names ``u_group_nw``, ``u_group_ne``, ``u_group_sw`` and
  ``u_group_se`` with their full boxes.

Workaround
----------

We keep the L abstract and work around the placers in the top's hooks, so
the design itself is not changed:

* ``flow/top/cut_rows.tcl`` cuts the rows by each macro's OVERLAP shapes
  (the L plus a halo of one row) and by the bounding box of a macro without
  them (the SRAMs, plus two rows).
* While global placement runs, and while the detailed placement step
  legalizes and checks, the group master is typed COVER, which the global
  placer and ``check_placement`` skip. The global placer then treats the
  row-less L as blocked, like any area without rows. The type is set back to
  BLOCK before each database is written.
* ``scripts/check_l_overlap.tcl`` checks every placed cell against the L
  outline of each group. It runs at the end of the detailed placement step
  and fails the step on any overlap.

Results
-------

===========================================  ============  ==============  ============  =========================
variant                                      cells in the  cells on the L  legalized     ``check_placement``
                                             notches       after DP        HPWL (um)
===========================================  ============  ==============  ============  =========================
stock box abstract, stock rows               none          not reached     not reached   not reached (GPL-0305)
L abstract, own rows, groups as BLOCK        1             0               2,221,611     passes
L abstract, own rows, groups as COVER        1,112         0               1,054,821     fails, padding (4)
in GPL
same, groups as COVER in the check           1,112         0               1,054,821     passes
===========================================  ============  ==============  ============  =========================

In the second row the detailed placer moved cells by 19.7 um on average and
1,584.6 um at most, out of the channels that the global placer had
overfilled. With the groups hidden from global placement the legalized
wirelength is less than half.

The own check was seen to fail on a bad input, the global placement of the
third row, in which the placer's overflow left cells across the L edges::

    u_group_nw       R0    cells in bounding box    298, on the outline    129
    u_group_sw       MX    cells in bounding box    298, on the outline    129
    check_l_overlap: FAIL, 262 cells overlap a block outline

It exits with status 1 there and with 0 on the legalized placement, and it
fails when it is given no database or a design without an OVERLAP outline.
On a copy of an early placed top (with an earlier group outline) with one
flop moved into NW's column and one buffer into SE's L it failed again::

    u_axi_reset_sync.stage1$_DFF_P_ (sg13g2_sdfrbpq_1) overlaps u_group_nw
    _41763_ (sg13g2_buf_1) overlaps u_group_se
    check_l_overlap: FAIL, 2 cells overlap a block outline

The latest placed top passes with 31,568 cells, of which 26,951 stand
inside a group's bounding box, in its notch.

What sign-off will see
----------------------

The sign-off command treats a macro as its bounding box, so its macro
overlap check at the top will report the hub cells inside each group's box.
That item must stand in ``signoff/pending`` as a ``tool:`` row, with
``scripts/check_l_overlap.tcl`` on the final top database standing in for
it. Routing into the notches was not probed here. The abstract leaves the
notches free on every layer, and the group's pins on the notch edges lie
inside the L at its edge.
