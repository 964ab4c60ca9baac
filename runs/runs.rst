Runs
====

One row for each run that decided something. Placement figures are at the
slow corner with placement parasitics and ideal clocks; the top's rest on
views of the partition's placed database, so they are estimates. Area is
standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - level, commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - group-place-1
     - sde_group, two maps
     - placement
     - -6.55
     - not kept
     - not kept
     - not run
     - not run
     - not kept
   * - group-place-2
     - sde_group, two maps, 14ed575
     - placement
     - +0.070
     - 0
     - -0.469
     - not run
     - not run
     - 482,100 (with scan)
   * - group-place-3
     - sde_group, three maps, first box
     - global route (failed)
     - +0.057
     - 0
     - -0.474
     - 18,923
     - not run
     - 582,253
   * - group-place-4
     - sde_group, three maps, e1c5641
     - global route
     - +0.457
     - 0
     - -0.471
     - see sde_group_grt.rst
     - not run
     - 582,105
   * - group-cts-1
     - sde_group, three maps
     - clock tree
     - -0.54
     - -3.27
     - see record
     - not run
     - not run
     - see record
   * - top-place-1
     - sde_top, first run
     - placement
     - -5.24
     - -5,177
     - not kept
     - not run
     - not run
     - not kept
   * - top-place-2
     - sde_top, eeda184
     - placement
     - -0.326
     - -2.5
     - -0.054
     - not run
     - not run
     - 495,790
   * - top-place-3
     - sde_top, bf06ec6
     - placement
     - -1.302 (clk)
     - -302.2
     - +0.013
     - not run
     - not run
     - see record
   * - top-place-4
     - sde_top, 5553bb6
     - placement
     - -0.106 (clk)
     - -0.2
     - -0.011
     - not run
     - not run
     - see record
   * - group-route-4
     - sde_group, 4770e66
     - detailed route, GDS
     - +0.193 (flow), +0.095 (sign-off)
     - 0
     - -0.015 (flow), -0.036 (sign-off, fast)
     - 0
     - 0 router violations, DRC and LVS pass at sign-off
     - 702,374
   * - group-eco-4
     - sde_group, 013e8db
     - ECO on route 4, GDS
     - +0.094 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - DRC, LVS and antennas pass at sign-off
     - 703,367
   * - group-eco-5
     - sde_group, frozen budgets, 036e614
     - ECO on a new route, GDS
     - +0.117 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - DRC, LVS and antennas pass at sign-off
     - 704,305
   * - top-grt-3
     - sde_top, 4770e66
     - global route (failed)
     - not reached
     - not reached
     - not reached
     - 430
     - not run
     - not kept
   * - top-grt-5
     - sde_top, a58f36d without the lower hub blockage
     - global route
     - -2.171
     - -165.5
     - -0.240
     - 0
     - not run
     - not kept
   * - top-grt-6
     - sde_top, a58f36d
     - global route
     - -0.597
     - -12.4
     - -0.104
     - 0
     - not run
     - not kept
   * - top-grt-7
     - sde_top, b9875dd with reserves 0.65, 0.5, 0.15 (not kept)
     - global route
     - -1.034
     - -100.6
     - -0.110
     - 0
     - not run
     - not kept
   * - top-route-7
     - sde_top, top-grt-6 routed at fea2aac, finished at 199be93
     - GDS
     - -0.556 (flat, extracted)
     - -28.5
     - -0.029 (flat, fast)
     - 0
     - 8 router markers, 2 antenna nets; deck not finished
     - not kept
   * - top-grt-8
     - sde_top, 6cc8e44 on group-eco-5's views
     - global route
     - -0.150
     - -1.00
     - -0.109
     - 0
     - not run
     - not kept
   * - top-route-8
     - sde_top, top-grt-8 routed
     - detailed route, stopped
     - not reached
     - not reached
     - not reached
     - 0
     - 527 router violations after pass 10
     - not kept
   * - top-grt-9
     - sde_top, rows beside the SRAMs with rails (sram_rows.tcl)
     - global route
     - -0.373
     - -4.61
     - -0.083
     - 0
     - not run
     - not kept
   * - top-route-10
     - sde_top, top-grt-9 routed at 30824d3
     - GDS
     - -0.46 (flow's final report)
     - -16.8
     - not kept
     - 0
     - 0 router markers, 4 antenna nets
     - not kept
   * - top-eco-1
     - sde_top, ECO on top-route-10 at f40f3ff
     - GDS, whole sign-off
     - -0.598 (sign-off)
     - -28.97
     - +0.012 (sign-off)
     - 0
     - DRC and LVS pass, 5 antenna nets
     - 598,458 (sign-off's cell area)
   * - top-grt-11
     - sde_top, chains end on reset registers, 676bc4c
     - global route
     - -0.280
     - -3.34
     - -0.094
     - 0
     - not run
     - not kept
   * - top-route-11
     - sde_top, top-grt-11 routed
     - GDS
     - -0.29 (flow's final report)
     - -12.67
     - not kept
     - 0
     - 0 router markers, 2 antenna nets
     - not kept
   * - top-eco-2
     - sde_top, ECO of 07dc7f8 on top-route-11
     - GDS, sign-off's slack, electrical and antenna checks
     - -0.193 (sign-off)
     - -1.38
     - -0.003 (sign-off)
     - 0
     - no antenna net; DRC and LVS not run
     - 600,010 (sign-off's cell area)
   * - eco2trial
     - sde_top, ECO of 07dc7f8 on a copy of top-route-10
     - GDS, sign-off's slack, electrical and antenna checks
     - -0.266 (sign-off)
     - -2.67
     - +0.066 (sign-off)
     - 0
     - 1 antenna net
     - not kept
   * - top-eco-3
     - sde_top, two ECO passes of 3d033ba on top-route-11
     - GDS, sign-off's slack, electrical and antenna checks
     - -0.142 (sign-off)
     - -0.82
     - -0.007 (sign-off)
     - 0
     - no antenna net; DRC and LVS not run
     - not kept
   * - top-eco-4
     - sde_top, two ECO passes of acc66b9 on top-route-11
     - GDS, whole sign-off run
     - -0.074 (sign-off)
     - -0.28
     - +0.085 (sign-off)
     - 0
     - DRC: 1 TM1.b; routing: 1 TopMetal1 spacing (``_05520_``); LVS pass
     - 600,646 (sign-off's cell area)
   * - top-grt-12
     - sde_top, fc6b5d4 with the west strips, 426077e
     - global route
     - -0.783
     - -4.72
     - -0.028
     - 0
     - not run
     - not kept
   * - top-grt-13
     - sde_top, TopMetal2 straps of 2.2 um (eca01b8)
     - global route
     - -0.969
     - -7.73
     - -0.031
     - 0
     - not run
     - not kept
   * - top-route-12
     - sde_top, top-grt-12 routed (426077e)
     - GDS
     - -1.29 (flow's final report)
     - -13.73
     - not kept
     - 0
     - router 0; DRC gate: 3 TM2.bR (grid), no TopMetal1 notch
     - not kept
   * - top-route-13
     - sde_top, top-grt-13 routed (1ecc7e1)
     - GDS
     - -1.08 (flow's final report)
     - -9.06
     - not kept
     - 0
     - router 0; DRC gate (base): no violation
     - not kept
   * - top-eco-5
     - sde_top, two ECO passes of 527bcaa on top-route-13
     - GDS, whole sign-off run
     - -0.052 (sign-off)
     - -0.052
     - +0.087 (sign-off, fast)
     - 0
     - DRC, LVS and antennas pass; electrical and routing pass
     - 610,439 (sign-off's cell area)
   * - group-eco-6
     - sde_group, clock buffers up to buf_8 (a34fd81), closing run
     - ECO, GDS, whole sign-off run
     - +0.112 (sign-off)
     - 0
     - +0.051 (sign-off, fast)
     - 0
     - DRC, LVS and antennas pass; ``record`` fails on the new area and power
     - 660,799
   * - top-ecoskew
     - sde_top, trial ECO pass of 68044c2 on top-eco-5's first-pass layout
     - routed ECO database (no GDS, no sign-off run)
     - +0.080 (own extraction)
     - 0
     - +0.086 (own extraction, fast)
     - 0
     - router 0 after one antenna repair
     - not kept
   * - closing-1 (sde_group)
     - sde_group, group-eco-6 in the closing run's build folder (9a1f357)
     - whole sign-off run
     - +0.112 (sign-off)
     - 0
     - +0.051 (sign-off, fast)
     - 0
     - SIGNOFF PASS sde_group, 30 checks
     - 660,799
   * - closing-1 (sde_top)
     - sde_top on group-eco-6's views (9a1f357)
     - detailed route, not finished
     - not read
     - not read
     - not read
     - 0
     - router 2 (Metal3 spacing) after 4 h 19 min; 6, 13, about 30 and 24 after four antenna rounds; stopped in the fifth after 11 h 51 min
     - not read
   * - closing-1 (sde_top, 05b7fb3)
     - sde_top placed again, word registers held in the band, clock pin apart (05b7fb3, gate 162fb3f); whole run on the checkout of a3c0d08
     - whole sign-off run and own checks
     - -0.234 (sign-off, 2 of 8,715 endpoints); -0.190 after the first pass; -1.071 at global route
     - -0.403 (sign-off)
     - +0.103 (sign-off, fast); -0.025 in the own flat run
     - 0
     - router 0 (1 h 20 min); DRC, LVS and antennas pass; SIGNOFF FAIL sde_top (record, slack and the two tool rows)
     - 614,050
   * - closing-2 (sde_group)
     - sde_group on the mended RTL, NUM_MAPS from rtl/sde_config.vh, notch 777.60 um (aadab22)
     - ECO routed; whole run and the top started at this landing
     - +0.11 after the ECO (flow report, slow); +0.16 at global route
     - 0
     - no violation (flow report after the ECO)
     - 0
     - router 0
     - 588,174 placed
   * - closing-3 (sde_top)
     - sde_top of the mended RTL on the rebuilt partition's views, diode-only antenna repair at global route (75efcc4)
     - detailed route, not finished (build folder lost with the machine)
     - -0.186 at global route
     - -0.706 at global route
     - +0.027 at global route
     - 0
     - not read
     - not read
   * - closing-4 (sde_group)
     - sde_group rebuilt from an empty build folder (a7afc5e)
     - ECO, GDS, whole sign-off run
     - +0.098 (sign-off)
     - 0
     - +0.046 (sign-off, fast)
     - 0
     - SIGNOFF PASS sde_group, 30 checks; DRC, LVS and antennas pass
     - 653,521 (sign-off's cell area)
   * - closing-4 (sde_top)
     - sde_top of the mended RTL on closing-4's partition views (a7afc5e)
     - detailed route, not finished
     - -0.186 at global route
     - -0.706 at global route
     - +0.027 at global route
     - 0
     - router 387 after iteration 15, 879 after iteration 19; still routing at this landing
     - not read

* group-place-1 to 2: the stock repair had strung 23 buffers on the start
  broadcast. Removing the synthesis buffers, buffering high-fanout nets by
  gain and repairing timing after detailed placement took the slack from
  -6.55 to +0.070 ns (doc/floorplan.rst, placement).
* top-place-1 to 2: repair took the word-order loop from -5.24 to -0.326 ns;
  the remaining 14 endpoints were all in that loop, which was then cut in
  the RTL (commit eaf1b79; a quick placement of the top alone went from
  -1.30 to +0.12 ns, not yet repeated in the flow).
* group-place-3 to 4 (sde_group_place.rst, sde_group_grt.rst): the first
  three-map box overflowed in the corridor east of the SRAMs; a narrower
  notch, far-half buffering and copies of the map select let global
  routing pass.
* The L-outline probe is recorded in probe_l_outline.rst.
* top-place-3 (sde_top_place3.rst): with the word-order loop cut and the
  deficits widened to 15 bits, the worst clk paths are the router's credit
  update (-1.302 ns) and the new stall control into the deficit registers
  (-1.244 ns), so the top misses the -0.42 ns placement target. The worst
  clk_axi figure (-2.264 ns) is a path from rst_n through the reset
  synchronizer's test bypass to the AXI readys, which exists only because
  the flow SDC leaves test_mode free; in mode func it is cut by case
  analysis.

* top-place-4 (sde_top_place4.rst): the router keeps its queue head as a
  one-hot register and a registered nonzero flag for each credit, and the
  word order has both deficit sums ready before the stall selects one. The
  top meets the placement target at -0.106 ns. The clk_axi path through the
  reset test bypass has an exception in the flow SDC.
* group-route-4 (sde_group_route.rst): lockup latches in the chains and
  repair margins at placement and global routing. Setup is met in the flow
  and at sign-off. The whole sign-off run failed on hold at the SRAM data
  inputs (-0.036 ns, fast), four slew pins, the bracketed names of the scan
  port buffers, which stopped power and IR, and gate simulation, which an
  RTL assertion stopped before the reset had acted. Utilization over the L
  reached 60.8%.
* group-eco-4 (sde_group_eco.rst): the whole sign-off run on the eco
  layout passed every item of every check. Six checks still failed, each
  only on a pending row that had nothing left to list. With the rows
  removed, a second whole run gave SIGNOFF PASS.
* group-eco-5 (sde_group_route5.rst): the partition again from synthesis
  on the frozen budgets and RTL. Sign-off's parasitics put the base 0.403
  ns short at slow on the map read-back, where the flow read +0.12 ns. The
  ECO now sizes cells on those parasitics before its hold repair, and the
  whole sign-off run gives SIGNOFF PASS sde_group with setup at +0.117 ns.
* top-grt-3 to 6 (sde_top_route.rst): the tree builder had pushed the leaf
  buffers out of the groups' bounding boxes into the hub's middle row, the
  SW group's notch pins fell in gcells under the group, and later the
  placer split the hub's logic round the header SRAM stack. With the tree
  builder's obstruction handling off, the groups 1.26 um higher and a soft
  blockage under the stack, global routing has no overflow.
* top-grt-7 (sde_top_route.rst): reserves of 0.65 on Metal2 and 0.5 on
  Metal3 at global route, on the same placement and tree as top-grt-6,
  gave no overflow but a longer route (4,636,332 um against 4,382,316) and
  setup at -1.034 ns against -0.597. The flow keeps 0.15 on every layer.
* top-grt-8 and top-route-8 (sde_top_route.rst): repair to half the slew
  limit and 70% of the load limit took global-route setup from -0.597 to
  -0.150 ns. Detailed routing then stalled at about 530 violations over the
  upper header SRAM, crossed by nets from the hub's logic above it, since
  the floorplan had left out the rows beside the SRAMs. A second route of
  top-grt-8 capped at 10 passes reached the same figures and was stopped
  before its antenna rounds.
* top-grt-9 (sde_top_route.rst): the rows beside the header SRAMs are
  back, with rails that pdngen draws on full-width rows and a script cuts
  back from the SRAMs. 126 nets cross the upper SRAM again, against 229 in
  top-grt-8 and 120 in top-route-7. No overflow, -0.373 ns at global
  route, not yet routed.
* top-route-7 (sde_top_route.rst, sde_group_rebudget.rst): the detailed
  route of top-grt-6 finished after hooks for the fill check, extraction
  and netlist names. The whole sign-off run found cells without supply
  beside the header SRAMs, slew and capacitance misses on long hub nets,
  two antenna nets, and the merged reset synchronizer and engine
  assertions, both since fixed in the RTL. The flat run's figures set the
  partition's port budgets once.
* top-route-10 and top-eco-1 (sde_top_route.rst): the floorplan of
  top-grt-9 routed to no router violation, with VDD and VSS each in one
  piece. The ECO on sign-off's parasitics mended hold, load and slew. The
  whole sign-off run passes grid, IR, crossings, LVS and DRC, and leaves
  setup in the hub (-0.598 ns), 5 antenna nets and the unbuffered ports of
  the west groups. Its two gate-level failures came from the bench's
  power-up reset, which is mended.
* top-grt-11 and top-route-11 (sde_top_route.rst): each top chain now ends
  on a register with a reset, and the four-state run passes on the routed
  netlist. Detailed routing reached no violation at pass 44, after passes
  8 to 29 stayed between 17 and 77 violations over the upper header SRAM.
* eco2trial (sde_top_route.rst): the ECO that buffers weak drivers and
  reads the extracted wires again after each edit, tried on top-route-10.
  It met the word order's paths at sign-off and left 15 endpoints of the
  header FIFO's total at -0.266 ns, which its own timer read as met.
* top-eco-2 (sde_top_route.rst): the same ECO on top-route-11, the
  layout of record. Sign-off's slack check reads -0.193 ns on 13 endpoints
  of the header FIFO's total and -0.003 ns of hold on one link input; the
  antenna check passes. The whole sign-off run was not repeated.
* top-eco-3 (sde_top_route.rst): a second ECO pass on sign-off's
  extraction of the first (``make top-eco`` now runs both). It buffered
  ``_27193_`` and the load pin over the limit, and sign-off read
  -0.142 ns on 9 endpoints of the header FIFO's total; the hold miss on
  ``link_data[33]`` stayed, since the resizer's hold repair read it as
  mended.
* top-grt-12 (sde_top_route.rst): the top from synthesis on the header
  store change, with the west groups off the die edges and a fixed buffer
  at every outer-edge group pin. The gcell rule set the south strip, the
  spine and the east shift together; pdngen set the north strip. No
  overflow, -0.783 ns on the word order's select at global route.
* top-eco-4 (sde_top_route.rst): both passes with weak drivers on 60 fF
  or more buffered up to 0.3 ns above the setup margin and a delay cell
  before each D pin that hold repair leaves below zero. Hold is met
  (+0.085 ns); setup misses by 0.074 ns on 6 endpoints of the header
  FIFO's total, behind ``word_bank``'s buffer chain. The second pass's
  route left a Metal5 short, which a last stage routed again; the whole
  sign-off run then finds one TopMetal1 notch on that net (routing and
  DRC) and passes LVS.
* top-grt-13, top-route-13 and top-eco-5 (sde_top_route.rst): the top on
  the 2.2 um TopMetal2 grid. The base layout's DRC gate found no
  violation. The first ECO pass left clk without a wire, and the result
  check now routes such a net again. Sign-off reads setup -0.052 ns on the
  word order's select, the same figure as the ECO's own reading; the
  electrical and routing checks now pass. The top's layout of record.
* group-eco-6 (doc/floorplan.rst, growth): the partition of the closing
  run, with clock tree buffers up to ``sg13g2_buf_8``. Every check passes
  but ``record``, since the cell area fell from 704,305 to 660,799 um2 and
  the power from 33.99 to 27.70 mW.
* closing-1: ``make -j2 signoff`` on a clean checkout of a34fd81 into an
  empty build folder. It built the partition to its ECO (group-eco-6, with
  the same stage keys as group-eco-5 up to placement) and began the top.
  The checkout was brought to 793c799 while the top routed, which changes
  no input of a stage that had run. It outlasts a working session, and
  goes on in the same build folder. In its second part (checkout of
  9a1f357) the partition's whole run (``signoff run signoff/sde_group.toml
  -j 3``, beside the top's stages rather than after them, since the two
  share no file) passed all 30 checks, ``record`` among them, in 5,886 s:
  SIGNOFF PASS sde_group. The top's detailed route took 4 h 19 min to 2
  Metal3 spacing violations; the antenna loop's first round put in 122
  diodes and routed again in 36 min to 6, and its second round (29 diodes)
  was routing at this landing (sde_top_route.rst, closing run). Not
  finished: the top's fill, ECO passes, DRC gates, whole run and the own
  checks are still to run. The route did not finish: the antenna rounds
  after the first each ended with more markers, and the stage was stopped
  in the fifth. The router's markers pointed to two causes (the clock
  pin's neighbours and the word registers' inputs at the upper header
  SRAM's edge, sde_top_route.rst), and the top was placed again with both
  changed (05b7fb3), in the same build folder: closing-1 (sde_top,
  05b7fb3). Its detailed route reached no violation in 1 h 20 min, and the
  stage took 2 h 04 min with five antenna rounds of 3 to 6 minutes. The
  base layout's DRC gate passed. The first ECO pass left -0.190 ns on
  sign-off's extraction, on three ends of the word order's select. The
  second pass kept a sizing round that read worse and found no clock to
  delay; its own extraction reads -0.234 ns (sde_top_route.rst). After the
  route fix and its DRC gate, the top's whole run (``signoff run
  signoff/sde_top.toml -j 8``, checkout of a3c0d08) gave SIGNOFF FAIL
  sde_top with 27 checks passed: setup -0.234 ns from
  ``u_router.u_order.fresh`` to ``value[12][14]`` (2 of 8,715 endpoints,
  TNS 0.403 ns), the two tool rows open, and ``record`` failed (power
  169.93 mW against 195.13, setup -0.234 against -0.052 in
  runs/signoff.csv). Hold +0.103 ns, DRC (4,596 s), LVS, antennas,
  levels, routing, electrical and IR passed; cell area 614,050 um2, 26,907
  synthesized cells. ``make own-checks`` failed on flat timing: setup
  -0.234 ns at the slow corner, and fast hold -0.025 ns on 2 endpoints
  (TNS -0.049 ns) in modes func and shift, which sign-off's top run does
  not see; those endpoints were not traced. Scan shift, four-state,
  targets and SRAM wells passed. The machine was then replaced, and the
  build folders of closing-1 and release-1 went with it.
* closing-2: ``make group-eco`` then ``make top-eco`` (chained, 8 and 12
  threads) on a clean checkout into an empty build folder on the new
  machine, with the partition's whole run (``signoff run
  signoff/sde_group.toml --record -j 3``) beside the top. Started at
  a3c0d08, it built the partition to its ECO in 2 h 02 min (route stage
  1 h 22 min), and the synthesized netlist stayed byte for byte the same
  when the partition's NUM_MAPS moved into one make setting. It was
  restarted at b9307a5, where NUM_MAPS moved into ``rtl/sde_config.vh``:
  the partition then synthesizes to 17,540 cells against 17,936, since the
  flow's chparam no longer re-elaborates it, and the L fell to 50.92% at
  global placement, below the 52% target's band (CI trial of 8c0f004).
  It was restarted again at aadab22 with the notch 14.4 um wider: 51.21%
  at global placement, 55.8% placed. Its route stage ended with no router
  violation and no antenna violation after 1 h 29 min, and its ECO ended at
  +0.11 ns of setup with no hold violation in the flow's report. Its whole
  run (``--record``) then read setup -0.461 ns at the slow corner in mode
  func (u_xbar.map_copies[3].select[0] to u_xbar.ch_out[26], 6 of 10,402
  endpoints); size, structure, equiv, rtl, crossings, placement, macros,
  grid, antenna, parasitics, electrical, corners, lvs, routing, bench,
  power and coverage passed, and it was stopped in its mutants with the
  working session. The ECO had sized seven cells with no estimate behind
  the nets that it changed; a trial second pass read -0.347 ns at
  sign-off. The top, placed on the views of that ECO, read setup -0.364 ns
  and hold -0.240 ns in its placement report, and its global route failed
  (GRT-0116, overflow 113, every overflow on s_axi_bresp[0] across the SW
  group's lower arm): that port's tie and buffer had been placed over the
  group and legalized below its arm.
  The partition's ECO then took the top's repair (8c20bf4, 00b663c;
  runs/sde_group_eco.rst) and ran again: 18 weak drivers buffered, setup
  +0.098 ns and hold +0.046 ns in its own routed reading. Its whole run at
  5962eb3 (``--record -j 3``, 6,800 s) gave SIGNOFF PASS sde_group with 29
  checks: setup +0.098 ns, hold +0.046 ns, 24.94 mW, IR drop 0.222%, DRC,
  LVS and antennas clean, mutants 27 of 30 and 18 of 20 (survivors 4, 16,
  22, 93 and 104); runs/signoff.csv takes its figures. A trial of the two
  tool rows on the earlier top at global route (858d8ea, ``--only
  placement,macros``) failed as before. The top (``make top-eco``, 12
  threads) started again on the signed-off partition's views: placement
  report setup -0.329 ns and hold -0.251 ns, floorplan check passing, the
  constant ports' cells at their pins, global route with no overflow
  (setup -0.186 ns, hold +0.063 ns). Its first detailed route ended with
  no violation after 9,616 s in the router, with 72 nets over the antenna
  ratio; the flow's repair loop, then in the same stage, inserted 151
  diodes (131 legalized away from their first site; a scratch repair with
  a 20% ratio margin on the route stage's database below inserted the same
  151 and moved no other cell), and its reroute went from 3,284 violations
  to 113 at its 33rd iteration when the run was cut off, with nothing of
  the route kept. The route and the repair were then split into two stages
  (2e61704). The route stage, started on 6eb57ce with the split's
  flow/top.mk in the working tree (the content that 2e61704 committed,
  and found current there), took 3 h 13 min (11,545 s in the router) to
  the same result: no violation, 3,691,957 um of wire, 287,781 vias, 72
  nets and 89 pins over the antenna ratio. Read with ``check_antennas
  -verbose`` on its database, the 72 nets miss on Metal3 (48 layer
  checks), Metal4 (46), Metal2 (5) and Metal5 (5), mostly just above the
  cumulative ratio of 200 (the most, 1,282, on link_data[16]). The repair
  stage (``make top-eco`` from 2e61704) inserted the same 151 diodes; its
  first reroute, from a database read anew, started at 1,821 violations
  and had 42 left after its 42nd iteration, 1 h 35 min into the stage, at
  this landing. Not finished; the fill, the final stage, the ECO passes and
  sign-off follow in the same build folder.
* closing-3: the machine was replaced again and closing-2's build folder
  went with it, so both levels were built again from a clean build folder
  (``make group-eco``, 8 threads, then ``make top-eco``, 12 threads, with
  the partition's whole run beside the top at 3 threads). The partition
  took 58 min from synthesis to its ECO, whose routed reading equals
  closing-2's (slow setup +0.098 ns, fast hold +0.046 ns, 18 weak drivers
  buffered). The top's placement report also equals closing-2's (setup
  -0.329 ns, hold -0.251 ns). A trial global route of a top placed on
  the partition's placement views, in a scratch folder, showed how the
  stock antenna repair at global route works: of 430 nets in violation it
  lifted 369 into 565 jumpers, which live only in the route guides, and
  gave diodes to 74 more; held to diodes it inserted 1,282 diodes, and
  five rounds left 5 nets. closing-2's detailed route, after the stock
  repair, had ended with 72 nets over the ratio, and the reroute after
  their repair had not converged. The top's repair at global route now
  runs five diode-only rounds, then the stock repair for any net left
  (75efcc4). On the top, it found 456 nets in violation and inserted
  1,284 diodes in four rounds (1,248, 31, 3 and 2), which left no net for
  the stock repair: no jumper, and ``check_antennas`` clean at global
  route. Global route had no overflow, setup -0.186 ns (as in closing-2)
  and hold +0.027 ns (+0.063 ns in closing-2). The detailed route was
  running when the working session ended, and the machine was replaced
  with its build folder.
* closing-4: both levels built again from an empty build folder at
  a7afc5e, with the same commands and thread counts as closing-3. The
  partition took 1 h 22 min from synthesis to its ECO, whose routed
  reading equals closing-2's (slow setup +0.098 ns, fast hold +0.046 ns).
  Its whole run (``signoff run signoff/sde_group.toml -j 3``, without
  ``--record``, 67 min beside the top) gave SIGNOFF PASS sde_group with 30
  checks: ``record`` passed all 18 of its items against runs/signoff.csv,
  mutants 27 of 30 and 18 of 20, DRC (4,312 s) and LVS clean. The top
  repeated closing-3 up to global route, figure for figure: placement
  report setup -0.329 ns, 1,020 diodes at the group pins, 1,284 diodes in
  four diode-only rounds, no overflow, setup -0.186 ns and hold +0.027 ns.
  A run of placement and macros alone on the global-routed top
  (``signoff run signoff/sde_top.toml --only placement,macros``, 1.6d)
  failed both tool rows as before (padding on all four groups, 34,490
  overlaps), while ``check_l_overlap`` passed 38,987 instances clear of
  the four outlines. The detailed route fell to 1,444 violations at its
  fourth iteration and then stalled: 387 after iteration 15, 926 after
  17 and 879 after 19, nearly all over the upper header SRAM, where 62
  output nets of the header word registers cross it (sde_top_route.rst).
  A scratch route of the same global route with Metal4 blocked over the
  header SRAMs did worse (641 against 435 after iteration 8) and was
  stopped. The route was still running at this landing, 2 h 50 min in.
* top-ecoskew (sde_top_route.rst): a trial of the ECO's useful-skew step as
  a second pass on top-eco-5's first-pass layout, in the main build folder
  at 3 threads. It delayed the clock pin of value[14][14] only, routed
  clean after one antenna repair, and its own extraction reads +0.080 ns of
  setup and +0.086 ns of fast hold. It decided that the closing run's
  passes run the step unchanged.
* release-1: ``make -j2 group-eco`` and ``make -j2 top-eco`` at nice 19 on
  a clean checkout of 9a1f357 into an empty build folder. Its first
  partition route stopped, since the caller's -j2 reached the flow's make
  and its fill step started beside the route. The flow's make now runs at
  -j1 (a3794e1, a file that keys no stage); the checkout was brought to
  a3794e1 and the stage ran again, and to f282632 before the top began.
  Its partition ECO gives the same report as closing-1's (setup +0.270 ns
  and hold +0.059 ns in the flow's report, the same cell areas by class),
  and its placed top the same placement report (setup -0.461 ns, hold
  -0.165 ns). Its top route was stopped with the working session. The
  checkout was brought to 162fb3f, and its top placed again gives the
  same placement report as closing-1's second placement, byte for byte
  (setup -0.803 ns, hold -0.165 ns), and its detailed route the same
  violation counts in every iteration. It was in the top's first ECO pass
  when its working session ended, and its build folder went with the
  machine. Not finished.
