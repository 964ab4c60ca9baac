Protocol models
===============

The delivery protocol of Sandflat-SDE runs between the header fetch, the
router with its credit counters, the link words in flight to the groups, the
engines with their single-port buffers, and the start rule of the sequencer.
We check it with two small Murphi models at the smallest size at which their
requests collide.
The first treats every transfer as a message and checks ownership, data,
order, credits and deadlock. The second follows one engine cycle by cycle,
where the port arbiter, the staging, the prefetch and the head buffer read
and write the buffer state that the first model treats as atomic.

Running the models
------------------

``make model`` runs both models and is not part of CI. The rules are in
``model/murphi/murphi.mk``. Each model is translated by rumur (Debian
package ``rumur``) with two threads, compiled with ``gcc -O2 -mcx16`` and
run with a limit of 300 s. The target fails unless every verifier reports no
error and finishes. Each model also keeps the rule variants that gave a
counterexample, selected by its ``VARIANT`` constant. The target builds every
variant and fails unless each one reports an error, so every check is seen
to fail on a bad rule in each run.

=======================  ==========  =============  ========
model                    states      rules fired    time
=======================  ==========  =============  ========
``sde_protocol``         1,779,768   12,265,973     84 s
``sde_engine_pipeline``  3,617,707   33,165,640     104 s
=======================  ==========  =============  ========

The whole target, with the seven variants and their translation, takes
about six minutes. The two threads search in a varying order, so a variant
can report a different property from one run to the next.

Message model
-------------

``sde_protocol.m`` holds two engines with 4 link-word slots each, stream
counts of 1 or 2 (so two whole patterns always fit, as 128 does in 256), a
header FIFO of two entries, two header banks of one or two headers, three
patterns and a link FIFO cut to one entry. Three patterns are the fewest with
which a bank is committed, released and committed again.

Software writes headers with any counts into the bank it fills and commits it
with one or two headers, alternating between the banks. It writes without
first reading STATUS, so a write can meet the release of a bank that the
fetch still owns. The core then answers SLVERR and software writes again.
The controller sends each pattern's link words in the interleave order of
the interface specification, which both the controller and the router take
from one table. The router sends the head link word only against a credit of
its engine. An engine writes a word into its next slot. Its decoder reads
whole slots in order and ends the pattern after any number of them, or in
the low half of a slot, or in an underrun after the last one. Credits travel
back one at a time. The sequencer starts the oldest queued pattern once both
engines have ended the previous one and every word of the new one has been
written, which is the message form of the rule that the last word was routed
D cycles before the start.

============================  =================================================
property                      how it is checked
============================  =================================================
bank ownership                the fetch asserts that it reads a bank the
                              hardware owns, and an invariant holds every
                              committed header unchanged until it is fetched
slot ownership                a write asserts that its slot has been read or
                              skipped
data                          every slot read is checked against the pattern
                              and word position that the decoder expects, and
                              the router checks each link word against its own
                              order
order                         patterns start in header order (asserted at the
                              start)
credits                       for every engine, the router's credits, the words
                              in flight, the occupied slots and the returning
                              credits add up to 4
sizing                        while a pattern runs, the next one never waits
                              for a free slot
deadlock                      no state other than the end of the run lacks a
                              successor, and from every state the run can
                              still end with all patterns started and every
                              credit back (liveness)
============================  =================================================

The model leaves out resets, malformed headers, CTRL.RUN and STOP, AXI reads
and STATUS, the maps, the four-cycle spacing of the router, the link FIFO
depth of four, and the timing of every unit.

Pipeline model
--------------

``sde_engine_pipeline.m`` follows one engine, one rule firing per clock
cycle. It keeps the delays and depths of the design:

* a link word passes the hub register and the partition input register
  before it enters the staging, and the start passes the same two registers
* words to one engine are at least 4 cycles apart
* the staging holds two link words and the prefetch four SRAM words
* D is 16 cycles and patterns are at least 16 cycles long
* a credit passes the ``cr_return`` register and a hub register on its way
  to the router

The buffer is cut to 8 slots with counts of 1 to 4. This is the smallest size
at which the rest of a pattern (up to 6 SRAM words after the head buffer)
does not fit in the prefetch. The header FIFO holds two entries, which lets
the router send the words of pattern n+2 into the slots that pattern n frees.
The other engines appear only as cycles in which the router sends nothing to
this one.

The port serves one access a cycle, chosen from the registers at the start
of the cycle in this order:

#. a write, while staging holds more than one link word
#. a prefetch read, while the prefetch has room and the running pattern has
   words left
#. a head buffer read, once both SRAM words of the next pattern's first link
   word are written
#. a write of one SRAM word from the staging, low half first

The decoder is reduced to the moves of its window from one SRAM word to the
next. A token is at most 18 bits, so two moves are at least 3 tokens apart
and never twice in a row 3 apart, and the first move of a pattern comes after
4 tokens at the earliest. A move takes the next word from the prefetch, which
is an error if the word is not there. SRAM read data is registered, so a word
read in a cycle reaches the window or the head buffer in the next one.

=============================  ==============================================
property                       how it is checked
=============================  ==============================================
staging                        a word that arrives at full staging is an error
decoder never waits            a window move inside the pattern's words finds
                               its word in the prefetch
head buffer                    both halves are loaded when the window is loaded
                               at the start
slot ownership and data        as in the message model, per SRAM word
credits                        credit counter, words in the registers and the
                               staging, occupied slots and returning credits
                               add up to 8
deadlock                       no state whose every successor is itself
=============================  ==============================================

The model leaves out the token contents and the lanes, lockstep between
engines, counts above 4, and the words of the other engines, which appear
only as idle cycles. A liveness check ran past the time limit in a trial at
this size, so this model checks deadlock in the stuttering form only and the
message model covers liveness.

Decisions
---------

Writing the models needed readings of points that the specification leaves
open. These are the ones we took:

* A header FIFO entry is freed when its pattern starts, so the router runs at
  most as many patterns ahead of the sequencer as the FIFO holds.
* When both a prefetch read and a head buffer read wait, the prefetch read
  goes first, because the running pattern needs its words sooner.
* In the cycle of a pattern's last token no prefetch read is issued for it.
* The port arbiter decides from the registers at the start of the cycle, and
  SRAM read data is never bypassed into the window or the head buffer.
* In the pipeline model the engine's last word of a pattern also closes the
  pattern on the link. This leaves the least time between that word's write
  and the start.
* The start of pattern n+1 can load the window in the cycle after the last
  token of pattern n, with no filler cycle between them.
* With L of at least 16, the rule "at least 16 cycles after pattern n's
  start" is implied by the rule "after pattern n's last shift". The pipeline
  model uses one bound for both.

Counterexamples
---------------

Four of the counterexamples below came from rules that were open or too
loose when the models were written (``CREDIT_ONLY_IF_UNREAD`` and the three
rows of the port and head buffer). The other three break a rule that the
specification already gave, and show what the checks report then. The rules
in the right-hand column are in the committed models and belong in the
specification. The variant named in the first column brings the
counterexample back.

=============================  ===============================================  ==============================================
variant                        counterexample                                   rule
=============================  ===============================================  ==============================================
``CREDIT_ONLY_IF_UNREAD``      The specification returned a credit once both    At the switch, every slot of the pattern that
                               SRAM words of a slot are read, or at the switch  has not returned its credit returns it, read
                               if the slot was never read. A pattern whose      in part or not at all. Every pattern returns
                               L-th token ends in the low half of a slot        exactly its count of credits.
                               leaves that slot without a credit, and the
                               router stays one credit short for good. The
                               checks report a slot written again while its
                               credit is outstanding, a next pattern that
                               waits for a slot, or a credit missing at the
                               end of the run.
``CREDIT_PER_DECODED_SLOT``    A decoder that returns a credit for each slot    In an underrun the engine returns exactly
                               it decodes takes the slot after the count into   count credits and reads no slot beyond the
                               its window in an underrun and returns a credit   count.
                               for it. The router holds one credit more than
                               there are free slots.
``START_ON_LAST_ROUTE``        Starting a pattern as soon as its last word has  D covers every register and the staging
                               left the router lets the decoder read a slot     between the router and the SRAM write.
                               whose word is still in flight.
``WRITE_OWNED_BANK``           A header write that is accepted while the fetch  A header write is judged by the owner in the
                               owns the bank changes a committed header that    cycle in which the core takes it, and is
                               has not been fetched yet, or lets software       refused with SLVERR while the hardware owns
                               commit a bank that the hardware owns.            the bank.
``HEAD_CREDIT_AT_READ``        The slot read into the head buffer returned its  The slot in the head buffer returns its credit
                               credit at the read. That slot is not the oldest  when its pattern starts and the word moves
                               one, so the router wrote pattern n+2's word      into the window. Credits are returned in slot
                               into the last slot of the running pattern        order, because the engine writes its slots as
                               before the prefetch had read it.                 a ring.
``READS_ALWAYS_FIRST``         With reads always before writes, a switch gives  A write goes before the reads while staging
                               six reads in a row (four prefetch reads and two  holds more than one link word.
                               head buffer reads). Words arriving every 4
                               cycles overflow the two-word staging.
``HEAD_AFTER_WRITE``           With the head buffer read only while staging is  The head buffer read goes before a write while
                               empty, the next pattern's words and the          staging holds at most one link word, as a
                               prefetch keep the port busy, and the head        prefetch read does. D then covers the head
                               buffer loads its second word in the cycle of     buffer load.
                               the start, one cycle late.
=============================  ===============================================  ==============================================

Further runs check the sizes that the design rests on. With counts up to 3
in 4 slots the message model shows the next pattern waiting for a slot while
the current one runs, so two whole patterns must fit. In the pipeline model we
varied D and the shortest pattern, one at a time, with everything else as
committed:

========================  ============  ============================================
setting                   result        first error
========================  ============  ============================================
D = 5 or 6                fails         head buffer not loaded at the start
D = 7, 8, 10 or 12        passes
D = 16 (committed)        passes
shortest pattern 4 to 7   fails         head buffer not loaded at the start
shortest pattern 8 to 10  passes
shortest pattern 12       passes
========================  ============  ============================================

D has to cover the head buffer load as well as the write path. The step
count in the specification gives 10 cycles, the model needs 7 at this size,
and D = 16 leaves 9 cycles of margin. The 16-cycle start spacing leaves 8
cycles. Below that the head buffer, which is loaded only after the previous
start, is not full in time. Both margins hold for counts up to 4 only.

Bench cases
-----------

Each counterexample maps to a case for the top-level testbench:

* a pattern whose last token ends in the low half of a link word, followed by
  enough patterns to use every credit again
* an underrun on one engine, with the credit count checked afterwards
* a pattern whose last link word is routed exactly D cycles before its start
  while the prefetch and the head buffer of its engine are busy
* a header write in the cycle of the bank's release, and one just before it
* a count of 128 followed by patterns that fill the freed slots while the
  head buffer loads
* back-to-back 16-cycle patterns with words arriving every 4 cycles, so that
  prefetch, head buffer and writes meet at every switch
