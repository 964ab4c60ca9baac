Top ECO timing gap (top-eco-4)
==============================

After its edits the top ECO (``flow/top/eco.tcl``) has read setup 0.18 to
0.36 ns better than sign-off's later extraction and STA of the same layout.
On top-eco-2 the pass read +0.117 ns and sign-off -0.193 ns, and top-eco-3
was similar. This note gives the cause, found on the kept top-eco-4 results,
and the change to ``eco.tcl`` that makes the pass's own figure agree with
sign-off.

Cause
-----

Every net that the repair creates or renames is timed with no wire at all.
The pass estimates all nets from placement and then reads sign-off's SPEF of
the layout before the edits with ``read_spef -corner``. In this OpenROAD
(26Q2) each ``read_spef`` replaces the corner's parasitics whole, so the
estimate is dropped for every net, including the nets that the SPEF does not
name. Those are the nets behind new buffers, the nets of swapped pins and the
port nets left out of the SPEF. They are read as bare pin loads, and
``report_parasitic_annotation`` lists them as unannotated drivers. The
comments in ``eco.tcl`` say that such a net keeps its estimate, and it does
not.

A second, smaller error comes from nets that keep their names but are routed
again, mostly because a cell on them was sized. They keep the extraction of
the old route. With the estimate restored, this and the estimate's own error
leave 0.13 ns on the pass-1 path and 0.01 ns on the pass-2 path.

The libraries, derates, SDC and clocks play no part. On the worst sign-off
path both readings give the same clock arrivals (capture 12.4751 ns with
0.2714 ns of reconvergence pessimism) and the same setup time, and the
changed readings agree with sign-off once the wires are right.

Evidence
--------

The worst sign-off path of eco2 ends at
``u_header_store.fifo_total[0][10]$_DFFE_PP_/D``. We timed it through the
same pins in a session that reads the layout as the ECO does and in one that
repeats sign-off's STA steps. The seven nets that pass eco2 renamed
(``eco2_net_35`` to ``eco2_net_44``) carry no wire in the ECO's reading::

  ECO     NET eco2_net_39   wire 0.000 fF pins 7.893 fF
          2  0.0079  0.1743  0.2043   ^ _32148_/Y (sg13g2_o21ai_1)
  signoff NET eco2_net_39   wire 5.811 fF pins 7.893 fF
          2  0.0137  0.2505  0.2761   ^ _32148_/Y (sg13g2_o21ai_1)

The arrival at the flop is 11.845 ns in the ECO's reading and 12.191 ns at
sign-off. On eco the net behind the weak-driver buffer ``eco_weak_7867``
(``eco_net_56``) reads 0 fF against 52 fF at sign-off. The net of
``_27374_/Y`` (``_05151_``) reads the old route, 95.4 fF against 113.1 fF,
after its load ``_27375_`` went from ``buf_1`` to ``buf_2``.

A net that no SPEF names loses its estimate as soon as its corner's SPEF is
read. The slow column drops first, after the slow SPEF alone::

  estimate              eco2_net_35  slow 1.702  fast 1.702 fF
  estimate, slow SPEF   eco2_net_35  slow 0.000  fast 1.702 fF

The ECO's reading has 657 unannotated drivers on eco2 and 1,065 on eco.
Sign-off's reading has 589 on both, so 68 and 476 nets lack wires. These are
the nets that the SPEF of each pass does not name.

The wire values used for estimates are ``set_wire_rc -signal`` from
``setRC.tcl`` with the capacitance times 1.35, 2.07e-3 kohm and 2.34e-4 pF a
micron, the same at both corners. None of them reach the reported figures
for the changed nets.

Fix
---

Two changes to ``eco.tcl`` follow from this.

* Each SPEF copy that a pass reads gets the placement estimate of every net
  that the SPEF does not name, converted into the SPEF's units
  (``eco_filtered_spef``). The repair then works on estimated wires for the
  nets that it changes. This closes most of the gap during the repair and
  leaves the stale routes of kept nets.
* A last step (TIMING OF THE RESULT) extracts the routed result as sign-off
  does and times it once more, which logs a ``top eco routed`` line.
  Sign-off runs OpenRCX with the kit's ``IHP_rcx_patterns.rules``, with each
  cut's resistance taken from the tech LEF, and scales the capacitance unit
  by 1.12 at slow and 0.88 at fast. The cut values are 20 ohm for Via1 to
  Via4, ten times what ``setRC.tcl`` leaves in the database. The step does
  the same after ``write_db``, so the written database does not change.

The weak-driver window (``ECO_WEAK_WINDOW = 0.3`` in ``flow/top.mk``, and
in ``eco.tcl`` the buffering of single-size drivers on 60 fF within 0.3 ns
above the margin) made up only for this gap, and is dropped. Single-size
drivers on 20 fF or more on paths below the margin are still buffered.

Results
-------

Worst setup slack at the slow corner (ns), the ECO's session against
sign-off, on the kept top-eco-4 layouts:

.. list-table::
   :header-rows: 1

   * - layout
     - ECO, as logged
     - ECO, probe
     - estimate kept
     - routed re-timing
     - sign-off
   * - eco (pass 1)
     - +0.117
     - +0.117
     - -0.174
     - -0.240
     - -0.240
   * - eco2 (pass 2)
     - +0.107
     - +0.107
     - -0.061
     - -0.074
     - -0.074

Slack of the worst sign-off path to ``fifo_total[0][10]`` (ns):

.. list-table::
   :header-rows: 1

   * - layout
     - ECO reading
     - estimate kept
     - routed re-timing
     - sign-off
   * - eco
     - +0.319
     - -0.106
     - -0.240
     - -0.240
   * - eco2
     - +0.272
     - -0.061
     - -0.074
     - -0.074

The routed re-timing wrote SPEFs that differ from sign-off's only in the
date line, on both layouts and at both corners. On eco2 it counts six
setup endpoints below zero, as sign-off does. Hold reads 0.250 and 0.082 ns
(slow, fast) against 0.255 and 0.085 ns at sign-off.

Trial pass: ecotest
-------------------

With both changes in ``eco.tcl`` (commit cad3824), one pass ran on the base
layout of top-eco-4 (top-route-11) and sign-off's SPEFs of it, as ORFS
variant ``ecotest`` at 3 threads, outside ``make``. Its own log, slow
corner, worst over both modes:

=============================  ===========  =================================
step                           setup (ns)   endpoints below zero
=============================  ===========  =================================
before                         -0.705       688 setup, 34 hold
setup round 1 (50 buffered)    -0.214       16 setup
setup round 2 (2 buffered)     -0.032       4 setup
setup round 3 (2 buffered)     +0.093       0 setup
setup round 4 (1 buffered)     +0.105       0 setup
hold repair and delay cells    +0.105       0 setup, 0 hold
routed result, re-extracted    -0.024       2 setup, 0 hold (+0.040 ns, fast)
=============================  ===========  =================================

The old pass 1 on the same layout read +0.117 ns in its own session and
-0.240 ns at sign-off. With the changed nets on their estimate, the pass
now reads its routed result 0.13 ns below its last estimate, and that
last reading is the one that sign-off's extraction gives on the kept
layouts. Sign-off itself was not run on the ecotest result.

What was run and what was not
-----------------------------

* All figures come from short OpenROAD sessions at two threads on the kept
  databases. The sign-off column for eco2 is ``report.json``
  (-0.073826 ns). For eco it comes from a session that repeats the steps of
  sign-off's ``sta.tcl``, which gives -0.0738 ns on eco2.
* No full ECO pass was run with either change before they went into the
  flow. The last step was run in a fresh session on each kept
  ``6_final.odb``, not after the router in a live pass. Its cost there was
  about two minutes.
* The estimate change was run on the kept results, after detailed placement
  and with the antenna diodes in place. It was not run inside a repair, so
  how the resizer's own moves behave with it was not checked.
* The small hold differences after the fix were not traced. The flow SDC
  leaves ``test_mode`` and ``scan_en`` free where sign-off's mode func holds
  them.
* Whether the second pass is still needed with both patches was not checked.
* The SPEF reader warns of coupling capacitance to nets that the pass
  renamed (STA-1650, net not found). What it does with that capacitance,
  and how much there is, was not checked.

The files read were kept copies of the top-eco-4 results: the base, eco
and eco2 databases, sign-off's parasitics runs on the base and eco
layouts (their SPEFs and extraction scripts), sign-off's whole run on eco2
(``report.json``, its STA scripts and reports, its parasitics and Liberty
folders), both passes' own logs, and the partition's views.
