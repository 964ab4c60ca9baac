Top-level testbench
===================

The bench ``sde_tb`` (``tb/sde_tb.sv``) drives one ``sde_top`` as instance
``dut`` through its ports only. It was written from the Sandflat-SDE
interface specification and does not look inside the design. Every run
checks every output it can in every cycle and ends with ``BENCH PASS`` or
``BENCH FAIL``. We build it with Verilator (``--binary --timing``) and run
it with ``make bench``, which writes one log a run into ``build/bench/``.

How the bench drives the design
-------------------------------

The clock period comes from ``+period_ns`` (8.333 ns by default). All
inputs change a fixed fraction of a period after the rising edge of
``clk``, and all outputs are sampled at the falling edge, so a transfer at
an edge is decided by the values sampled in the cycle before it. Each bench
process has its own offset after the edge, which fixes their order within a
cycle.

``clk_axi`` is internal, so the AXI4-Lite master follows ``axi_phase``. It
changes its signals, and takes the slave's outputs, only at ``clk`` edges
that end a cycle in which ``axi_phase`` was high. ``s_axi_bready`` and
``s_axi_rready`` are held high. Write address and write data can be offered
with a lag of their own, and a write and a read can be offered at the same
edge.

The link driver offers the words of the program in order and holds
``link_valid`` and the data until the word is taken. Random gaps, when a
run asks for them, go only before a word.

The bench changes a reset input in the cycle after a ``clk`` edge. We call
that edge f, so ``rst_n`` falls between edges f and f+1. The core's
reset synchronizer has its second stage on ``clk_axi``, so the core
enters reset at the first clk_axi edge after edge f+1, which is f+2 or f+3,
and leaves it at the first clk_axi edge after the first edge that sees
``rst_n`` high again. These are the entry and release edges of a core
reset in the checks below. The bench finds both from ``axi_phase`` as they
come, and it restarts the link and its expected shifts at the entry edge.
A core reset of 4 cycles keeps the core in reset for exactly 4 cycles in
either phase. The AXI side enters reset at the second edge after
``axi_rst_n`` falls and leaves it at the second edge after it rises.

Programs
--------

A program is a list of headers in commit sets, the CFG writes for the maps,
the link words in link order, and the expected ``ch_out`` and ``ch_first``
of every shift cycle. It comes either from a case in ``tests/cases`` (read
with ``$readmemh``) or from the bench's own generator.

The generator draws random tokens for every engine (repeat, fill and
literal), random padding after the last token, random extra words within
the count limit, and random bits in every header bit that is not a field.
It orders the link words by the deficit rule of the specification
(section *Word order on the link*), so the design's router is checked
against an order that was computed apart from it. Maps are random lane
selects with random bits in the unused bits of each CFG word. A run can fix
an engine's count, or ask for a quiet stream of repeats and a few fills
that fits in one link word.

For a case, the bench applies the same rule to the header counts, so it
knows the engine of every link word in every program.

The bench has a parameter NUM_MAPS (3 by default) for its expectations,
which must equal the design's setting in ``rtl/sde_config.vh``. Every case is made for one value of NUM_MAPS and must
agree with it, so a build with another value runs only generated programs.

Software writes a set into bank ``s mod 2`` through HBANK and the HEADER
window (words 0 to 2 of each header, word 3 is unused), commits it with
CTRL.COMMIT, and refills each bank once STATUS shows that the hardware has
returned it.

Checks in every cycle
---------------------

====================  ==========================================================
item                  rule
====================  ==========================================================
channels              ``ch_shift`` equal on all four groups. In a shift cycle,
                      every ``ch_out`` bit and ``ch_first`` of each group equal
                      the next expected shift. In other cycles ``ch_out`` and
                      ``ch_first`` are zero. A shift beyond the program fails.
core reset            From the entry edge to the release edge, ``link_ready``
                      and every channel output are low. ``s_axi_awready``,
                      ``s_axi_wready`` and ``s_axi_arready`` are low at every
                      clk_axi edge after the entry edge up to and including
                      the release edge, also when ``axi_rst_n`` falls with
                      ``rst_n``.
AXI reset             While the AXI side is in reset, every AXI ready and valid
                      output is low at the clk_axi samples from the third cycle
                      of the reset on.
responses             ``s_axi_bvalid`` or ``s_axi_rvalid`` with no access open
                      fails, so a transfer dropped by an AXI reset must never be
                      answered.
axi_phase             High in exactly every second cycle, with the phase kept
                      through a reset of one domain.
====================  ==========================================================

Every AXI response and every read value is compared exactly, under a mask
only where the specification leaves bits open (STATUS bits [7:4] and
[31:16], ERROR bits [15:1]). At the end of a program the bench reads STATUS
(RUN and IDLE set, both banks with software, no pattern waiting), PATTERNS
(the number of patterns) and ERROR (the engine bits of the expected
underruns, HDR clear), and checks that every link word was taken.

STATUS.IDLE is also read while the design is busy. When the last pattern
of a program has L of 100 or more, STATUS is read once that pattern has
shifted 4 bits, with the header FIFO empty and the router done, and IDLE
must be clear. The core samples STATUS somewhere between the request and
the response, and a started pattern reaches the channels 6 cycles later,
so the read is judged only if ``ch_shift`` stays high from the request to
8 cycles after the response. A read that cannot be judged fails the run.
A program whose last pattern is shorter prints a NOTE and skips the read.
IDLE must also be clear while committed headers wait for START or after a
STOP (latency and axi runs).

Checks at every link transfer
-----------------------------

The link FIFO holds four words, so the edge that takes link word ``w`` has
seen word ``w - 4`` leave for its engine. From the edges at which the
words were taken, the bench bounds when each word can have left, and it
checks two rules of the specification on word ``w - 4``:

==========  ===================================================================
rule        check when word ``w`` is taken
==========  ===================================================================
spacing     A word leaves no sooner than it is taken and no sooner than four
            cycles after the previous word of its engine, across patterns
            too. Word ``w - 4`` must be able to have left by this edge.
credits     An engine has 256 slots, and no slot of a pattern that has not
            started is credited. The engine of word ``w - 4`` may hold at most
            256 words of patterns that surely have not started.
==========  ===================================================================

A pattern surely has not started when it lies two beyond the last pattern
seen shifting. Its predecessor would have had to start 16 cycles before it
and would have reached the channels 6 cycles after its own start. While
RUN is clear and no START has been written since, the pattern one beyond
the last one seen has not started either. Every bound leans towards
passing, so a design that keeps the rules never fails these checks.

Runs
----

Each run is selected with ``+test=NAME``. ``+seed=N`` changes the
generator's content and the link gaps (default 1).

===========  =================  =================================================
run          program            what it checks besides the channels
===========  =================  =================================================
workload     case workload      three sets with bank swaps inside the run,
                                set refill by polling STATUS, the two
                                throughput figures
latency      generated, 3       start latency on every channel, STOP after the
             patterns           running pattern, a second START, IDLE clear
                                with patterns queued
tokens       case tokens        every token at every pointer offset
maps         case maps, then    map writes with the byte strobes off, read-back
             part num_maps      of every map word, then every word from
                                16 x NUM_MAPS to 63 of every group written
                                with all select bits set, read as zero, and
                                every map word read back again, then a core
                                reset and part ``num_maps``
short        case short, then   back-to-back L = 16 patterns, counts that exceed
             16 credit rounds   the tokens, headers that reach the fallback of
             of 3 patterns      the word order, an engine whose buffer stays
                                full and waits on credits, then a core reset
                                and the credit rounds below
late128      case late128       counts of 128, 30% random gaps on ``link_valid``
underrun     case underrun      ERROR engine bits as the case gives them, later
                                patterns exact
axi          generated, 12      values after reset, HBANK, header window with
             patterns           strobes, address and data apart, unmapped
                                addresses, commit errors (COUNT 0 and 65, owned
                                bank) with START acting, SLVERR and no change on
                                an owned bank, write and read together, ERROR
                                write 1 to clear, START and STOP together
reset_core   generated, 9       ``rst_n`` low for 4 cycles while a map write is
             patterns, then     accepted, SLVERR for it, a STATUS read and a link
             parts reset_held   word offered in the first cycle after the reset,
             and reset_ready    both banks with software, PATTERNS cleared, a
                                fresh program exact with bank 1 committed
                                before bank 0, then a core reset and parts
                                ``reset_held`` and ``reset_ready``
reset_axi    generated, 12      ``axi_rst_n`` low for 8 cycles during an open
             patterns           header write, the core keeps shifting exactly,
                                HBANK read in the first cycle after (zero), the
                                set written again
reset_both   generated, 4 x 4   both resets low for 8 cycles in mid-traffic, at
             patterns           offsets 0 to 3 from the edge that accepts a map
                                write, the first clk_axi edge after the release,
                                then a fresh program exact
malformed    generated, 4 x 4   L = 15, a count of 0, a count of 129, a map
             patterns           select of NUM_MAPS: earlier patterns exact,
                                ERROR.HDR set and not cleared by a write, the
                                bank kept by the hardware, ``link_ready`` low
                                for 100 cycles, a core reset clears it all
===========  =================  =================================================

Runs ``maps`` and ``reset_core`` go on with the parts below once their own
checks are done. A part begins with a line ``PART RUN/PART`` and has its
own limit of 30 reported mismatches, whose lines name the part (for
example ``MISMATCH reset_core/reset_held``). Each part can also be run on
its own with ``+test=PART``, which ``make bench-num-maps`` does. Sign-off's
list and ``BENCH_RUNS`` hold the twelve runs above.

===========  ===========  ==================  ==================================
part         run          program             what it checks
===========  ===========  ==================  ==================================
reset_held   reset_core   none                a write and a STATUS read raised
                                              together and taken at the edge
                                              after ``rst_n`` falls, with f+1 or
                                              f+2 a clk_axi edge, the write to
                                              HBANK or to a map, a core reset
                                              of 4 cycles: each answered
                                              exactly once within 300 cycles
reset_ready  reset_core   none                core resets of 4 cycles with the
                                              AXI side idle, f+1 or f+2 a
                                              clk_axi edge, a write and a read
                                              offered from the first clk_axi
                                              edge after the entry edge and
                                              taken only after the release
                                              edge, then both resets for 8
                                              cycles at the same two phases
num_maps     maps         generated, 4        map NUM_MAPS - 1 selected on
                          patterns            every group in every pattern,
                                              then all 64 CFG words of every
                                              group written and read back,
                                              words from 16 x NUM_MAPS as zero
===========  ===========  ==================  ==================================

The credit rounds take every engine in turn to the end of its credits.
Round ``k`` has two patterns in which engine ``k`` has a count of 128 and
every other engine a few words, so each ends with over a hundred words to
engine ``k`` alone in the fallback of the word order, which the router must
space four cycles apart. The round's third pattern has quiet streams with a
count of 1, and 2 for engine ``k``, so its first word is engine ``k``'s
257th of the round. The round is committed with RUN clear. The link must
then take that word, which shows that the router sent every word before it,
and the credit check stops it from taking four more. No pattern of the
round may start before START. After START the bench waits for the third
pattern to shift, writes STOP and only then commits the next round, so
that round too is routed with RUN clear. Engine ``k`` regains all its
credits before its round, since the patterns before it have all started
and every slot of theirs that engine ``k`` holds has been switched away
from or is a head slot.

In ``reset_held`` the write is served first, so the read waits behind it
while the core enters reset. The core reset before the part clears RUN, so
that STATUS reads idle as it does after the power-up reset. The HBANK
write must be answered OKAY, since HBANK is on the AXI side. A map write
taken at the entry edge must be answered SLVERR, and one taken before it
OKAY or SLVERR. The read may be answered OKAY with STATUS idle, or SLVERR. An access that is not answered
within 300 cycles fails the part, and both resets then clear the slave for
the next variant. The part also fails if the two accesses were not taken
at the edge it aims at.

``make bench-num-maps`` copies the RTL into ``maps1/rtl`` and ``maps4/rtl``
under the bench folder, writes into each an ``sde_config.vh`` with NUM_MAPS
of 1 or 4 (and stops if the edit missed), builds the bench on each copy
with the bench's own NUM_MAPS set to match (``verilator -G``), and runs
``+test=num_maps`` in each, with the pass rule of ``make bench``.

Every run also starts from both resets held for 10 cycles. A watchdog ends
a run that has not finished within its budget of cycles, which each part
renews from its own first cycle (5000 cycles for ``reset_held``, 2000 for
``reset_ready`` and 40000 for ``num_maps``). An AXI access with no response
after 400 clk_axi cycles ends the run too.

Figures
-------

* ``shift_pct`` is the number of shift cycles of the workload over the
  cycles from its first pattern's first shift to its last pattern's last
  shift, in percent.
* ``compression_ratio`` is 256 channel bits a shift cycle over 128 link bits
  an accepted link word, over the whole workload run.
* ``start_latency_max_cycles`` and ``start_latency_min_cycles`` are taken
  from the edge that accepts the write of CTRL.START to the cycle in which
  the pattern's first bit is on a channel, over all 256 channels. Both
  patterns start with a fill of ones on every engine, so each channel is
  timed by its own first 1 after zero filler. We time two starts, the first
  of the run and one after a STOP. The run fails unless all channels agree
  and the value lies in 8 to 12, and ``ch_shift`` must rise with the first
  bit.

Results
-------

``make bench`` on the RTL as it stands passes all twelve runs, which took
11.9 s together:

===========  ======  =======  =================================================
run          result  seconds  figures
===========  ======  =======  =================================================
workload     pass    1.29     shift_pct 99.54, compression_ratio 1.996
latency      pass    0.33     start latency 8 cycles on every channel
tokens       pass    0.32
maps         pass    1.71
short        pass    2.37
late128      pass    0.79
underrun     pass    0.19
axi          pass    0.54
reset_core   pass    0.76
reset_axi    pass    0.48
reset_both   pass    1.92
malformed    pass    1.23
===========  ======  =======  =================================================

``make bench-num-maps`` passes both builds (NUM_MAPS = 1 and 4), and
``make bench-random-start`` passes every run with each of its eight seeds.
Sign-off's lock, design and bench checks pass with these twelve runs, whose
run times add up to 10.5 s there. Its coverage check reads 100% of lines
and 99.7% of branches (353 of 354), and its mutants check catches 28 of 30
mutants over all modules and 20 of 20 in control logic, with mutants 17
and 24 the survivors (below), on the RTL of c8ddb7a.

We also ran the bench on the RTL of commit c4ab83e, before the mends of the
core's reset synchronizer and of NUM_MAPS in the groups. There
``reset_core`` fails in part ``reset_held``, with one mismatch::

    MISMATCH reset_core/reset_held cycle 7491: HBANK write and STATUS read taken at f+1: write answered, read never answered within 300 cycles

and ``make bench-num-maps`` fails both builds (128 mismatches at
NUM_MAPS = 1, from ``CFG read of map 1, beyond NUM_MAPS``, and 2075 at
NUM_MAPS = 4, from the first shift of the program on map 3). The other
eleven runs pass there, ``reset_both`` and part ``reset_ready`` included.
The bench as it stood before the parts were folded in gives the same
results on that RTL (``reset_held`` fails with the same message,
``reset_ready`` and ``reset_both`` pass), because its ready check judges
the edges after the entry edge that it finds at clk_axi.

To see that the ready check can fail, the bench was also run on a copy of
the RTL whose AXI readys were not gated by the core reset. There
``reset_ready``, then a run of its own, failed where f+1 is a clk_axi edge,
with AW, W and AR taken at f+5, the first clk_axi edge after the entry
edge, and ``short`` and ``malformed`` failed on the monitor's ready check.
That copy is not kept.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes these readings:

* Both resets together restart the divider through the synchronizers. The
  divider leaves reset two edges after the release of the inputs, and
  clk_axi first rises two edges later, so ``axi_phase`` is first high in the
  third cycle after the release.
* A read held behind a write when the core enters reset may be passed to
  the core after the release and answered there. The bench accepts OKAY
  with the value read, or SLVERR.
* The reset value of the maps is not given, so the bench writes the maps
  again after every core reset.
* A map write accepted at the clk_axi edge after ``rst_n`` falls must be
  answered SLVERR. The core enters reset at the next clk_axi edge, and the
  bench reads the specification as giving a map write no answer within one
  clk_axi cycle. A write whose reset comes later, or that is cut by an
  AXI reset, may be answered or dropped, and only the protocol is checked.

Not covered
-----------

* The timing of a map write within a running pattern (3 cycles after
  ``cfg_valid``), which the ports do not show.
* Credits and the four-cycle spacing are seen at the link only as far as
  the link FIFO lets the bench infer when a word left. Staging overruns are
  seen through the channel bits and the ERROR engine bits.
* A fault that only costs buffer room or speed is mostly not seen. An
  engine that keeps a few credits back leaves the router fewer than 256
  slots, which only delays the link. The credit rounds see it only when the
  router stops at least as many words early as the link FIFO holds, and the
  bench sets no throughput bound.
* Reset values of registers that are always loaded before they are read,
  and clock gate enables whose extra loads are overwritten before use, do
  not reach the ports.
* Mode ``shift``, the scan chains and ``test_mode`` are held low here and
  are covered by the scan shift simulation.
* A link word accepted in the same cycle as a malformed header is found is
  not aimed at a particular cycle.
* ``link_ready`` is checked low only where the specification requires it.
  A design that lowers it for a cycle too early after a malformed header,
  while earlier patterns are still being ordered, passes.

Mutants
-------

Sign-off's mutants check draws its own sample of mutants of the RTL and
runs the bench's runs against each, with the RTL's assertions left out.
The results below were taken before the parts ``reset_held``,
``reset_ready`` and ``num_maps`` were added to the bench.
Four mutants of a draw survived the bench without the link checks and the
credit rounds. Applied to a copy of the RTL and run with
``+verilator+noassert``, they now give:

======  ========================================================  ============================
number  mutant                                                    now
======  ========================================================  ============================
2       ``rtl/sde_router.v:142``, ``u_router.recent[11]`` stuck   ``short`` fails in credit
        at 0                                                      round 11 (spacing)
17      ``rtl/sde_sram_256x64.v:25``, ``A_REN`` of                not observable at the ports
        ``u_header_store.u_bank_0`` stuck at 1
24      ``rtl/sde_engine.v:87``, bit 6 of ``write_pointer -       equivalent
        read_pointer - 10'd1`` stuck at 0 in
        ``u_group_sw.u_engine0.read_ready``
100     ``rtl/sde_router.v:116``, bit 8 of the next value of      ``short`` fails in credit
        ``u_router.credit[10]`` stuck at 1                        round 10 (credits)
======  ========================================================  ============================

``recent`` is the router's spacing mask, the engines sent to in the last
three cycles. With bit 11 held low, the router sends to engine 11 in
consecutive cycles wherever the order gives it consecutive words, which
happens only in the fallback of the word order. No case left engine 11
alone there. With the mutant, ``short`` now fails from link word 4045 on,
whose word 4041 could not yet have left for engine 11, with 610
mismatches in all. The bench before the change passed all twelve runs.

``credit[10]`` is engine 10's credit counter. With bit 8 of its next value
held high it never falls below 256, so engine 10 never runs out. Only
engine 6 was taken to the end of its credits before, in case ``short``.
With the mutant, ``short`` now fails at link word 3963, which shows that
engine 10 holds 257 words of patterns that have not started, and then on
the channels and on ERROR. The bench before the change passed all twelve
runs.

Mutant 24 is equivalent. ``read_ready`` compares the 10-bit difference with
512 and so reads only its bit 9. A stuck bit 6 leaves it unchanged for every
pair of pointers, and no test can show it.

Mutant 17 changes no port either. With ``A_REN`` high during a write, the
kit's SRAM model writes through, so after a header write the bank's read
data is the word written instead of the last word read. The memory itself
is unchanged. The read data reaches two places only:

* The answer to a HEADER read uses the data of its own access, three cycles
  after the SRAM read. The core takes one access at a time, and the fetch
  does not touch a bank that software owns, so no write to that bank comes
  between. A write is answered without read data.
* A fetched header word is used two cycles after its read, while the
  hardware owns the bank. Software can write the bank only after its
  release, which follows the use of word 2 of its last header. Word 3 is
  read but never used.

Every later use of the bank's data follows a new read. Sign-off did not
set this mutant aside as a read that no output uses, so it stays a
survivor with mutant 24 whenever a draw holds them. Both are open items of
the bench.

In the same draw, the mutants check of ``sde_top`` now catches 28 of 30
mutants over all modules and 20 of 20 in control logic. The partition's
check, which runs this bench too, stays at 27 of 30 and 18 of 20, with
the five survivors below.

Survivors of the partition's check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's check mutates ``sde_group``, and the bench runs the
mutated group in all four places, so a mutant of ``u_engine3`` acts in
engines 3, 7, 11 and 15. None of the five survivors of its draw changes a
port of ``sde_top`` while the design keeps the rules of the specification,
so no better test of this bench can catch them.

======  ====================================================  =================================
number  mutant                                                result
======  ====================================================  =================================
4       ``rtl/sde_clock_gate.v:9``, clock of                  not observable without a
        ``u_engine0.u_prefetch_gate3`` inverted               starving read
16      ``rtl/sde_engine.v:162``, ``!start`` stuck at 1 in    equivalent under the start rule
        the enable of ``u_engine3.u_head_gate_high``
22      ``rtl/sde_engine.v:167``, ``u_engine1.head_low``      equivalent under the start rule
        never reset
93      ``rtl/sde_engine.v:89``, ``u_engine3.start_ready``    changes only ``cr_return`` timing,
        stuck at 0                                            which the router never waits for
104     ``rtl/sde_engine.v:87``, ``u_engine2.read_ready``     equivalent under the start and
        stuck at 1                                            credit rules
======  ====================================================  =================================

``head_high`` is loaded when the head buffer's read of the high word lands
and no start is present. Mutant 16 loads it at a start too. The read that
lands in a start cycle was issued for the head slot of the pattern that is
starting, so that pattern's head buffer is not yet full. By the start rule
(specification, *Start rule and D*) every start finds the head buffer
full, so the mutant's enable equals the original's in every cycle.

``head_low`` feeds only the decoder's window, at a start. A reset clears
the head buffer's valid bits, and the valid bit of the low word is set at
the edge that loads ``head_low``. Since every start finds the head buffer
full, ``head_low`` has been loaded since the last reset, and the value that
mutant 22 keeps through a reset never reaches the window.

``read_ready`` keeps the prefetch from reading a word that staging has not
written yet. The prefetch reads only words of the running pattern. The
last word of a pattern is in the SRAM 9 cycles after the router sends it
(the first five steps of the table in *Start rule and D*), its start
reaches the engine at least 16 cycles after the send, and the
credits keep the write pointer within 512 words of the read pointer. The
term is therefore true in every cycle in which the prefetch asks for a
word, and mutant 104 changes nothing.

The clock gate of prefetch entry 3 runs on the inverted clock in mutant 4.
Its latch is then open while ``clk`` is high, and the entry takes the SRAM
data at the falling edge inside the cycle in which the read lands, instead
of at the rising edge that ends that cycle. The SRAM data and the gate's
enable change only at rising edges, so the entry holds the same word from
that rising edge on. The window's high word, the entry's only reader,
could see the word half a cycle early only at a window shift onto entry 3
in the cycle in which entry 3 is loaded. The prefetch would then be empty
with a read in flight, so the decoder would be starving, which the read
budget of the specification (*Port arbitration*) rules out.

``start_ready`` lets an engine read its pattern's second link word in the
start cycle. With it stuck at 0 in mutant 93, the engine writes a staged
word in that cycle if it holds one, and its reads of the new pattern come
up to two cycles later, never sooner. The decoder needs the first prefetch
word no sooner than the fourth cycle after the start, and it has it by
then, so the channel bits do not change. Full staging holds reads back in
at most two of any four cycles, so the engine still reads the pattern's
second and third slots within three and seven cycles of the start and
queues their credits at once. The router spends at most one credit of an engine every four
cycles, so it cannot spend these two sooner than four and eight cycles
after the first credit of the start. It never waits for them, and every
word leaves it in the same cycle. Only a bench of the partition alone,
timing each credit at ``cr_return``, could see this mutant.

Each survivor was applied by hand to a copy of the RTL, in all four
groups as the check applies it. The twelve runs, without the parts, were
repeated on each with ``+verilator+noassert`` from all-ones start values,
as the check runs them, and latency, short, late128, axi, reset_core and reset_both also
with seeds 2 to 5 from random start values. Every run passed, and from the
first reset on every port of ``sde_top`` matched the RTL as it stands in
every cycle. Only mutant 93 changed ``cr_return``, where a credit of
engines 3, 7, 11 or 15 came at most one cycle late and never early.

The arguments for mutants 4, 16, 22 and 104 are also proved by
k-induction on the engine alone, as the next section describes.

Sign-off's own proof takes the group with free inputs at its pins, where
a start may come before its pattern is written, so it cannot set these
mutants aside. They stay survivors whenever a draw holds them.

Proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~

``make mutant-proofs`` runs the proofs of mutants 24, 4, 16, 22 and 104
from a clean checkout. ``tb/formal/generate.py`` writes their sources
from ``rtl/`` into ``build/formal/`` on every run, where each proof also
leaves its folder and log. The target fails if Yosys with its slang
frontend, SymbiYosys or Yices is missing, if a proof ends in anything but
PASS, and if a cover run leaves a cover unreached. An undecided induction
and the one-hour time-out of each run count as failures. At two threads,
the default of ``FORMAL_THREADS``, the whole target took 21 minutes 33
seconds on a machine that was also running the physical flow. The base
cases of mutants 4 and 104 take almost all of it, 21.5 and 17.5 minutes,
and every other run ends within 20 seconds.

Mutant 24 is checked with Yosys's equivalence passes
(``tb/formal/equivalence.ys``) on ``sde_engine`` with and without the
mutant. The decoder, the SRAM and the clock gates are black boxes, and
nothing is assumed of the inputs, so the mutant is equivalent for any
traffic.

The other four are proved with SymbiYosys on ``sde_engine`` alone
(``tb/formal/engine.sby``, one task per mutant, and the environment in
``tb/formal/harness.sv``). The generator turns each gated register into a
register with an enable on ``clk`` and leaves out the engine's own
checks, whose starving check needs the read budget. The SRAM's read data
is free in every cycle. Every task assumes the engine's side of the
specification. Link words arrive at least four cycles apart and never
more than 256 ahead of the returned credits, and a start comes only with
the head buffer full and every word of its pattern written. The task of
mutant 4 also assumes the pattern timing, with L tokens after each start
and the next start no sooner than the last of them and 16 cycles on.
Each task proves the assertion below, labelled with the task's name,
together with invariants of the head buffer and, for mutants 4 and 104,
of the buffer pointers and credits, which the induction needs.

=========  ==============================================================
task       assertion
=========  ==============================================================
mutant16   no start comes in a cycle in which the head buffer's read of
           the high word lands
mutant22   at every start ``head_low`` equals a copy loaded at the same
           enable that is never reset
mutant104  ``read_ready`` is true in every cycle in which the prefetch
           asks for a word
mutant4    the window never shifts onto prefetch entry 3 in the cycle in
           which that entry is loaded
=========  ==============================================================

The cover tasks ``covers`` and ``covers_timing`` run under the same
assumptions, the second with the pattern timing too. Each reaches all
eight of its covers, from a second start of a pattern longer than one
word to a load of prefetch entry 3 and a window shift onto it, so the
assumptions leave the engine real traffic.

``make mutant-proofs-bad`` runs the equivalence check on mutant 2 of the
top's draw, the router's spacing mask, which the bench catches in
``short``. It passes only when the check fails on ``sent_to[11]``.
