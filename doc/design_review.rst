Design review
=============

The plan was reviewed by reading alone before design work began. Each
finding below was worked as a concrete case against the plan and the kit's
views, and the plan was changed where the case held. The design as
specified in :doc:`specification` and :doc:`interface` is the fixed plan. No
requirement was eased. A second round of cases against the plan followed
(rows S1 to S4).

Bench runs are named as in :doc:`testbench`; "model" means the Python
reference model's self-tests (``make model-test``) and "Murphi" the protocol
models (``make model``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Round-robin order with a four-cycle spacing per engine: L = 1,024 at
       2:1, engine 0 with 124 link words and the rest with 60. After 60
       rounds only engine 0 is left and its last words go out one per four
       cycles, so shift_pct falls to 84%.
     - high
     - The link word order is an even interleave of the counts, computed
       alike by the controller and the router (see S2 for the exact rule).
     - model: interleave properties for random legal headers; bench
       ``workload`` with engines from 1.6:1 to 2.6:1, ``shift_pct`` at
       least 99.
   * - R2
     - Counts up to 255 with the rule that pattern n+1 is routed before it
       starts: with counts of 250, dense late, only 6 credits are free at
       n's start and shift_pct falls to about 77%. At L = 4,095 one engine
       would need 256 words.
     - high
     - Counts are 1 to 128, so two whole patterns always fit in 256 slots.
       Longer scan loads are sent as back-to-back patterns with the
       continuation flag, which suppresses ``ch_first``.
     - bench ``late128``; bench ``malformed`` (counts 0 and 129 rejected);
       continuation patterns in ``workload``.
   * - R3
     - Bank swap against the router's lead: the router would read the next
       bank while software may still write it, or wait a pattern time per
       set. Reading every header at once could queue 64 headers.
     - high
     - Bank ownership follows the header fetch. Software commits a bank,
       the fetch reads only a committed bank and releases it after its last
       header, a write to a hardware-owned bank gets SLVERR, and a 4-entry
       header FIFO bounds how far the router runs ahead.
     - bench ``workload`` (set boundaries inside the run); bench ``axi``
       (SLVERR, no change); Murphi model 1 (ownership).
   * - R4
     - 32 buffered patterns with L = 1 start one a cycle. Each switch needs
       a fresh link word and a header, the prefetch runs dry and the
       two-word staging overflows unseen.
     - high
     - Starts are at least 16 cycles apart with filler cycles, L is 16 to
       4,095, and the next pattern's first link word is read from its known
       address into a head buffer. A write goes first when staging holds
       more than one link word, so staging never overflows.
     - bench ``short`` (L = 16 back to back, padded patterns); RTL
       assertions on staging overflow and prefetch underrun.
   * - R5
     - Partition area: a 1,560 um box at 52% leaves 395,000 um2 where about
       470,000 um2 of cells are expected.
     - medium
     - Box of about 1,700 x 1,600 with an 850 x 800 notch, re-derived from
       the first synthesis.
     - first synthesis area in :doc:`floorplan`; floorplan rule check of
       utilization over the L in CI.
   * - R6
     - Rotated SRAMs: their Metal4 supply stripes would run parallel to the
       Metal5 straps and never be crossed.
     - medium
     - SRAMs are never rotated (R0 and MX only), all four in the west
       column as two facing pairs.
     - floorplan rule check (orientation); sign-off ``grid``, ``ir`` and
       ``lvs`` of the partition.
   * - R7
     - The ``clk_axi`` phase is not visible at the boundary and a core reset
       alone moved it, leaving an AXI input 0.58 ns instead of 8.92 ns.
     - high
     - ``axi_phase`` output; the divider is reset only while both resets
       are asserted.
     - bench ``reset_core`` (master follows ``axi_phase`` across the reset,
       phase unchanged), ``reset_axi``, ``reset_both``.
   * - R8
     - Scan flops on ``rst_n``, ``test_mode`` and ``scan_en`` at the
       partition boundary would let chain data reset the group and drive
       every scan enable.
     - medium
     - These ports and ``clk`` are only buffered; ``rst_n`` is timed for
       recovery and removal in its own port group.
     - scan shift simulation through every chain; flat timing (recovery
       and removal).
   * - R9
     - ``wr_data`` split over two notch edges; two header SRAMs side by side
       (1,569 um) do not fit a 1,470 um hub.
     - low
     - The write bus sits on the vertical notch edge; the header SRAMs are
       stacked with their pins facing a shared band.
     - floorplan rule check (pin sides); hub placement picture in runs/.
   * - R10
     - SRAM read path: clock-to-output of 6.42 to 6.6 ns at the slow corner
       leaves about 1 ns.
     - low
     - Read data goes straight into the prefetch and head registers.
     - slow-corner timing of the read path at placement (runs/).
   * - S1
     - A reset of one domain asserted asynchronously clears the registers
       that face the other domain at an arbitrary point of a ``clk`` cycle.
       A map request can then show address 0 with valid still 1, and the
       running core overwrites map word 0. STA does not time it.
     - high
     - Both resets are synchronized on assertion as well as on release, and
       the registers that pass requests or responses between the domains
       are reset synchronously, so every change is a timed path. The
       minimum reset lengths include the two synchronizer cycles.
     - bench ``reset_axi`` and ``reset_core`` in mid-traffic (the core's
       maps and outputs unchanged by an AXI reset); sign-off ``crossings``
       and timing.
   * - S2
     - The accumulator form of the interleave gives word 1 no engine for
       sixteen counts of 1, and with engines 0 to 14 at count 60 and engine
       15 at 76 (L = T = 976) it bunches engine 15's words, so routing takes
       at least 1,021 cycles for 976 shifts (95.6%).
     - high
     - The order is specified as exact pseudocode shared with the
       controller: each word goes to the engine furthest behind its share,
       excluding those chosen for the previous three words of the pattern,
       lowest index on ties. The router's four-cycle spacing check applies
       across pattern boundaries too.
     - model: both cases worked under both rules; interleave properties;
       bench ``workload``.
   * - S3
     - A stream too short for its L (count 1, L = 16, all literals) runs on
       into the next pattern's first link word and returns a credit for it,
       then returns it again after the switch. The router keeps one credit
       too many and later overwrites an unread word.
     - high
     - The decoder never reads beyond the pattern's count. The remaining
       tokens give zero slices, ``st_error`` pulses, and every pattern
       returns exactly ``count`` credits.
     - bench ``underrun`` (later patterns exact, error bit set); Murphi
       model 1 (credit conservation).
   * - S4
     - A core reset alone during an accepted AXI access and with bank 0
       committed: the AXI side may wait for ever, and the owner of bank 0
       and the fetch position are undefined.
     - medium
     - A core reset returns both banks to software, clears RUN and every
       queued pattern, and completes an accepted core access with SLVERR.
       The controller restarts at the first word of a newly committed
       pattern.
     - bench ``reset_core``, ``reset_held``.

Closure changes
---------------

After the first full pass, the closure changes (header FIFO total, port
buffers, TopMetal1 notch, flat timing on sign-off's extraction, utilization
and size) were read against the budgets in one more round (rows C1 to C5).
No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - Utilization measured at the floorplan cannot fail, since the L was
       sized from it. Routed, the partition is at 60.9% ((704,305 +
       600,410) / 2,143,291 um2), and a routed 52% would need an L 17%
       larger, against both die-area goals.
     - high
     - Not taken as a fault of the plan. The 52% is a die-cost figure that
       sizes the outline, as the flow's core utilization does. It is held
       two-sided within one point at global placement, so a changed netlist
       or outline fails it. The placed and routed figures are recorded
       beside it, and their growth is broken down by class.
     - utilization rule of ``scripts/check_floorplan.tcl`` at global
       placement in CI (51.21% on closing-2, aadab22) and
       ``make group-utilization-bad``; ``scripts/area_growth.tcl`` on the
       routed partition; die-area goals in both whole runs.
   * - C2
     - Equal strips for all four groups cannot hold. With the east channel
       at 39.48 um and the spine at 99.96 um, west strips of 31.5 um make
       the NE and SE strips 61.74 um.
     - medium
     - Every outer-edge port's top buffer stands in the first row outside
       the group's halo in all four contexts, so the group pin sees the same
       load. The buffer-to-port wire is timed by the top. The west strips
       are 18.06 and 15.12 um and the die is 31.92 um taller.
     - ``make top-floorplan-check`` and its bad case; ``port_buffers`` item
       of the top's whole run; flat timing of the channel group in all four
       contexts.
   * - C3
     - Narrowing the spine: 250 ports fit a 54.5 um spine, but with the
       routing reserves 125 tracks a layer carry only 193 wires to the hub.
     - medium
     - The spine is not narrowed.
     - ``channel/spine`` rule of ``make top-floorplan-check``; global route
       overflow of the top.
   * - C4
     - NUM_MAPS = 3 was chosen only to approach 18,000 cells and costs 1.5
       points of the L.
     - medium
     - Not taken. One to four maps are allowed once trial synthesis reports
       area, and three comes nearest the planned size at unchanged
       throughput. The third map is a working map. The top's overshoot is
       recorded with its cause.
     - first-synthesis table and the top's table by unit in
       :doc:`specification`.
   * - C5
     - A Metal2 to Metal5 range for the notch fix already stopped on other
       nets' TopMetal1 guides, and over the header SRAM TopMetal1 is the
       only vertical signal layer. A detour adds about 376 um.
     - medium
     - The layer range stays. The router holds same-net TopMetal1 shapes to
       the layer's spacing (``flow/top/detail_route_pre.tcl``), and the
       route and ECO stages end with sign-off's DRC.
     - ``make top-final-drc`` and the DRC gate of ``make top-eco``; DRC and
       routing items of the top's whole run.
