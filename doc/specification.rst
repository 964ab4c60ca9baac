Sandflat-SDE specification
==========================

Sandflat-SDE is the compressed scan delivery engine of a tester channel
ASIC. It takes a compressed scan stream of 128 bits a cycle from the
pattern-memory controller and drives 256 scan channels with one bit each per
cycle of a 120 MHz clock. It is built in IHP SG13G2 as two levels:

* ``sde_top``, the hub: link FIFO, header store with two 256x64 SRAMs,
  router, sequencer, AXI4-Lite slave, clock divider and reset synchronizers
  (about 10,000 cells of its own);
* ``sde_group``, one scan channel group with four decode engines, each with a
  512x64 SRAM, and a transpose crossbar (about 18,000 cells), hardened once
  and placed four times in L outlines around the hub.

Ports, registers, stream and header formats and the reset rules are given
in :doc:`interface`. The floorplan is derived in :doc:`floorplan` and the
constraints in :doc:`constraints`.

Data flow
---------

* The link FIFO takes ``link_data`` under ``link_valid``/``link_ready``.
  Its ready is registered, so it keeps two of its four entries as headroom.
* Software fills a header bank over AXI4-Lite and commits it. The header
  fetch reads committed banks in turn, checks each header and queues it in a
  4-entry header FIFO, which bounds how far the router runs ahead of the
  sequencer to four patterns.
* The router takes one header at a time and steers the pattern's T link
  words to the engines in the order of :doc:`interface` (word order on the
  link). It sends a word only against a credit for the engine and never two
  words to one engine less than four cycles apart. The controller may send
  a pattern's link words before its header is committed. The link FIFO
  takes up to three of them, and they are routed once the header is queued.
* Each engine writes its words into its SRAM and returns one credit per
  link word slot. A buffer holds 256 link words and a count is at most 128,
  so the router can deliver pattern n+1 while pattern n is still buffered.
* The sequencer starts each pattern and broadcasts the start to the four
  groups through pipelines of equal depth. No engine waits for data inside a
  pattern, so the 16 engines stay in lockstep without a global stall.
* Each engine decodes one token a cycle into a 16-bit slice. The crossbar
  maps the group's 64 lanes onto its 64 channels with the pattern's map.

Engine
~~~~~~

The engine contains a port arbiter, write staging, a head buffer, a
prefetch and the decoder.

* Write staging holds two link words (four SRAM words). The SRAM is written
  at a circular write pointer, low half first.
* The head buffer holds the next pattern's first link word. Its address is
  known once the previous pattern has started (first address plus twice the
  count), and it is read as soon as both words are written.
* The prefetch holds four SRAM words behind the window and reads only words
  of the running pattern. At a start the window is loaded from the head
  buffer and the prefetch is flushed, so a pattern switch takes no cycle.
* The decoder holds a window of two SRAM words and a 6-bit pointer. The
  token pointer loop (pointer, 2-bit opcode select, length add, window
  shift) is one cycle with no register inside. The 16-bit literal select
  runs beside it into the slice register.
* Read data of the SRAM goes straight into the prefetch and head registers,
  because its clock-to-output is 6.6 ns at the slow corner.

Port arbitration
~~~~~~~~~~~~~~~~

The SRAM has one port and serves one access a cycle. A read goes first while
the prefetch or head buffer has room, unless staging holds more than one
link word (three or four SRAM words), in which case the write goes first.

Staging never overflows. A link word adds two SRAM words, and words for one
engine arrive at least four cycles apart. If staging holds at most two words
when a link word arrives, it holds at most four afterwards. While it holds
three or four, a write is made every cycle, so it falls to two or fewer
within two cycles, before the next link word can arrive.

Reads never starve. Writes take at most two of any four cycles while
staging is above one link word, and the decoder needs at most 18 bits a
cycle, so a window word lasts at least 3.5 cycles. Inside a pattern the read
load is at most 64 / (3.5 x 64) = 0.29 words a cycle, and each switch adds
the next pattern's first link word (two reads) at most once per 16 cycles,
so the load is at most 0.29 + 2/16 = 0.41 words a cycle, against at least
0.5 available.

Start rule and D
~~~~~~~~~~~~~~~~

Pattern n+1 starts once pattern n has shifted its last bit, at least 16
cycles after n started, and at least D = 16 cycles after the router sent
n+1's last link word. D covers the path of that last word and the head read:

=====================================================  ======
step                                                   cycles
=====================================================  ======
hub register beside the notch edge                     1
partition input register                               1
staging entry                                          1
write behind up to four prefetch reads                 4
SRAM write of both halves                              2
head read of both words, data registered               3
=====================================================  ======

That is 12 cycles until the head buffer is full. The start itself needs
three cycles (sequencer, hub register, partition input register) before the
window is loaded, so D = 12 - 3 + 1 would suffice; we use D = 16 for
margin. At 2:1 the router runs a pattern ahead, so D costs no throughput.
The engine pipeline model (:doc:`protocol_model`) fails at D = 6 and passes
at D = 7 at its reduced size, so D = 16 leaves nine cycles.

Throughput and latency
----------------------

At 2:1 average compression, counted over link words with their padding,
256 output bits a cycle need 128 link bits a cycle. The link then stays
busy, routing pattern n+1 takes as long as shifting pattern n, and patterns
run back to back. The bench measures this in a sustained workload:

==============================  ==========================================  ============
figure                          meaning                                     bar
==============================  ==========================================  ============
``shift_pct``                   cycles with ``ch_shift`` high on all four   at least 99
                                groups, over the span from the first
                                pattern's first shift to the last
                                pattern's last shift
``compression_ratio``           channel bits delivered over link bits       at most 2.0
                                accepted in the workload
``start_latency_max_cycles``    CTRL.START accepted to first bit, worst     at most 12
                                channel
``start_latency_min_cycles``    the same, best channel                      equal to max
==============================  ==========================================  ============

The ``shift_pct`` bar holds for patterns of similar shift length, as in the
workload, whose twelve patterns all have L = 1000. At exactly 2:1 a run that
mixes short and long patterns loses cycles. The 4-entry header FIFO holds
the link once four patterns are routed ahead, and those link cycles are not
made up. With L from 60 to 2,000 in one run, ``shift_pct`` lies between
about 89 and 100, depending on the order of the lengths. The bench has no
run of such a mix, so these two figures are estimates.

The start path is eight cycles (:doc:`interface`, start latency). It
crosses the partition boundary twice, at the sequencer inputs and at the
channel outputs. The four spare cycles are for transport stages that layout
may need; every group gets the same number.

Clocks, resets and modes
------------------------

* ``clk``: 8.333 ns in mode ``func``, 40 ns in mode ``shift``.
* ``clk_axi``: ``clk`` passed by a clock gate every second cycle, on the
  same tree. The AXI4-Lite ports are timed against it, and crossings between
  ``clk_axi`` and ``clk`` are synchronous and timed. ``axi_phase`` gives its
  phase at the boundary.
* ``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both
  are synchronized on assertion and on release. While both are asserted, the
  divider holds its gate open, so every AXI register sees the reset on
  known ``clk_axi`` edges, even from an unknown power-up state.
* Mode ``shift``: ``test_mode`` and ``scan_en`` high, the divider's gate
  held open, reset synchronizers bypassed, every flop a scan flop. Mode
  ``func`` holds both low.
* Scan chains: four in each group and four in the top, 20 at the top's
  ports (0 to 3 top, then four for each group in the order NW, NE, SW, SE).

Sizing
------

NUM_MAPS, the number of register-held crossbar maps (1 to 4, planned 2), is
the parameter that moves the partition's size most. It was set from the
first synthesis to bring the partition nearest 18,000 cells, at unchanged
throughput. Logic cells without buffers and ties (ORFS synthesis, slow
Liberty):

=========  ===========
NUM_MAPS   logic cells
=========  ===========
1          12,280
2          14,358
3          15,004
4          14,857
=========  ===========

NUM_MAPS is 3. It is set once, in ``rtl/sde_config.vh``, which the top and
the group both include, so the hardened group and the top's header check
cannot differ. The group is instantiated without a parameter override, as
sign-off takes a hardened block. The flow's synthesis of the partition
then gives 17,540 cells besides its four SRAMs, 14,866 of them without
buffers and ties, under the planned 18,000, and nothing was added to close
the gap. A map select of 3 is a malformed header.

The top was planned at 10,000 cells of its own, and it misses that size.
Counted the same way, on the flow's flat synthesis of the top at fc6b5d4,
it has 24,136 logic cells. The count takes in the two header SRAMs and
leaves out the four partitions, 2,771 buffers and 2 ties. With those, the
flat top has 26,913 synthesized cells, above the 15,000 (1.5 times the
plan) at which sign-off bars a synthesized netlist, so the miss stands in
``signoff/pending``. Nearly half of the cells are in the word-order
select, which compares all sixteen deficits in one cycle. Nothing was cut
or padded to move the count. The same synthesis with the hierarchy kept
gives each unit apart:

======================================  ======================  ===========  =====
unit                                    instance                logic cells  flops
======================================  ======================  ===========  =====
word order                              ``u_router.u_order``    12,878       605
header store, with its two SRAMs        ``u_header_store``      4,979        985
router, without the word order          ``u_router``            3,205        802
link FIFO                               ``u_link_fifo``         2,610        650
core registers                          ``u_core_regs``         1,471        381
AXI slave                               ``u_axi_slave``         692          149
sequencer                               ``u_sequencer``         620          208
three reset synchronizers               ``u_*_reset_sync``      18           6
clock divider, with its clock gate      ``u_clock_div``         3            1
top level                               ``sde_top``             7            0
units apart                                                     26,483       3,787
flat top                                                        24,136       3,786
======================================  ======================  ===========  =====

Apart, the units add up to 9.7% more than the flat top, because ABC then
shares no logic across their boundaries. The word order holds most of the
difference. With only the word order kept apart the top has 25,101 cells,
12,476 of them outside the word order, so the word order takes about 11,660
cells of the flat top.

Verification
------------

* A Python reference model maps headers, maps and streams to each
  channel's bit sequence, and a generator writes the test cases
  (:doc:`verification`).
* Murphi models of the fetch, router, credits, engines and start rule check
  order, ownership, data and deadlock at the smallest colliding size
  (:doc:`protocol_model`).
* The self-checking top-level testbench is written from this specification
  (:doc:`testbench`).
* Own scripts cover scan shift through every chain, a four-state run after
  reset, flat timing of both levels, and the floorplan and scan rules.

RTL freeze
----------

The RTL was first frozen at commit 545d28b. Its last two changes before
that were asked for by reports: the engine's assertions wait for the
synchronized reset (a failing random-start bench run and the top's gate
simulation), and the first stages of the core and ready reset
synchronizers are kept apart (sign-off's crossings check on the routed
top).

One change followed the freeze. Sign-off's setup report on the routed top
(top-eco-4) put the header store's bank select on the worst path, through a
buffer chain to every bit of the sixteen-count sum into ``fifo_total``
(-0.074 ns after three ECO attempts). ``u_header_store`` now registers the
selected header word before the header check and the sum (commit fc6b5d4),
so the fetch takes one more cycle ahead of the header FIFO. The start
latency (8 cycles on every channel), the 16-cycle start spacing and the
throughput do not change. The twelve bench runs, the random-start runs,
the mutants and coverage were run again on it.

The RTL is frozen at commit fc6b5d4. Every later change to ``rtl/`` needs a
reason from a report, a review or a failing test, named in its commit. CI
runs coverage from the freeze on, at 90% of lines and branches, with no
exclusions.
