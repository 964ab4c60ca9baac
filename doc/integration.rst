Integration notes
=================

These notes are for the chip team that places ``sde_top`` in the tester
channel ASIC. Ports, registers and cycle rules are in :doc:`interface`.

Block
-----

* ``sde_top`` is a hard block of about 3,465 x 3,336 um with four
  ``sde_group`` partitions around a central hub (:doc:`floorplan`,
  :doc:`floorplan_top`).
* The link, AXI4-Lite, clock, reset and test pins and the top's scan pins
  0 to 3 sit on the west edge. The channel outputs of the NW and NE groups
  leave from the north edge and those of SW and SE from the south edge, each
  group's scan pins beside its channels.
* Signals use Metal1 to TopMetal1. Power enters on TopMetal2 straps over the
  whole block. The static IR drop budget is 1.5% inside the partitions and
  1.5% in the top, 3% together, so the chip's grid must deliver the rails
  at the block's TopMetal2 straps within its own budget.

Clocks
------

* ``clk`` is the only clock input: 120 MHz in functional mode and 25 MHz in
  shift mode.
* ``clk_axi`` is made inside the block from ``clk`` by a clock gate that
  passes every second pulse. The AXI4-Lite master must clock its side of the
  interface on the ``clk`` edges that end a cycle in which ``axi_phase`` is
  high. A core reset alone leaves that phase unchanged.
* Budgets at the boundary, as the block is timed: link inputs 4.2 ns of
  input delay, AXI4-Lite 7.5 ns in and out against ``clk_axi``, channel
  outputs 3.3 ns of output delay, shift mode 16 ns on every port.

Resets
------

* ``rst_n`` (core) and ``axi_rst_n`` (AXI side) are asynchronous inputs,
  synchronized inside on assertion and release. Hold ``rst_n`` low for at
  least 4 ``clk`` cycles and ``axi_rst_n`` for at least 8, with ``clk``
  running.
* After a core reset, software must commit its header banks again and the
  controller must restart at the first link word of a newly committed
  pattern.

Pattern-memory controller
-------------------------

* The controller sends each pattern's link words in the order defined in
  :doc:`interface` (word order on the link), which depends on the header
  alone. ``model/sde_model.py`` implements the same order (``interleave``)
  and serves as the reference for the controller.
* ``link_ready`` is registered. A word is transferred at every edge where
  ``link_valid`` and ``link_ready`` are both high.
* At 2:1 average compression the link is busy every cycle and all 256
  channels shift every cycle.

Software
--------

A normal run is:

1. Write the crossbar maps of each group through the CFG window.
2. Write up to 64 headers into bank 0 through the HEADER window (HBANK = 0)
   and commit them with CTRL.COMMIT.
3. Fill and commit bank 1 the same way.
4. Write CTRL.START. The first pattern starts once its link words have
   arrived; its first bit reaches every channel 8 cycles after the write is
   accepted.
5. Poll STATUS and refill each bank when it returns to software.

Scan
----

There are 20 chains: 0 to 3 in the top and four in each group (4 to 7 NW,
8 to 11 NE, 12 to 15 SW, 16 to 19 SE). Shift mode holds ``test_mode`` and
``scan_en`` high, which opens the AXI clock gate and bypasses the reset
synchronizers.

Hand-off views
--------------

``make handoff`` builds the views of both levels under ``build/handoff``:
GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist,
SPEF and the SDC of each mode. The partition's LEF carries its L outline as
OVERLAP shapes.
