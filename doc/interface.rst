Sandflat-SDE interface
======================

This note gives what is seen at the ports and in the registers of ``sde_top``
and ``sde_group``, cycle by cycle where a verifier needs it. Cycle numbers
count rising edges of ``clk``. A transfer on a valid/ready pair happens at a
rising edge where both are high.

Stream format
-------------

Link words and engines
~~~~~~~~~~~~~~~~~~~~~~

The block has 16 engines. Engine ``e = 4g + k`` is engine ``k`` of group
``g``, and the groups are numbered 0 (NW, ``u_group_nw``), 1 (NE), 2 (SW)
and 3 (SE). A link word (128 bits) belongs to exactly one engine. Bits
[63:0] are the engine's earlier SRAM word and bits [127:64] the later one.
An engine's stream for a pattern is the concatenation of its link words in
link order, read LSB first: stream bit ``b`` is bit ``b mod 128`` of the
engine's link word number ``b div 128`` of that pattern.

Tokens
~~~~~~

The decoder reads one token a cycle from the stream, starting at bit 0 of
every pattern. ``s[i]`` is the stream bit ``i`` places after the token's
first bit.

============  ======  =====================================================
first bits    length  slice
============  ======  =====================================================
s[0] = 0      1       repeat: the previous slice of this pattern, or zero
                      at the pattern's first token
s[1:0] = 01   3       fill: sixteen copies of s[2]
s[1:0] = 11   18      literal: s[17:2], with s[2] as slice bit 0
============  ======  =====================================================

Exactly L tokens are decoded for a pattern of shift length L. The stream
bits after the L-th token, up to the end of the pattern's link words, are
padding and are never interpreted.

Stream underrun
~~~~~~~~~~~~~~~

A token whose last bit lies beyond the engine's ``128 * count`` stream bits
is an underrun. That token and every later token of the pattern give a zero
slice, the engine raises ``st_error`` for one cycle, and the engine reads no
SRAM word beyond the pattern's count. The slices before the underrun are
unaffected, and the next pattern starts normally at its own first word.
A fill or literal whose first bit is the stream's last bit is an underrun,
while a repeat there is not.

Channel mapping
~~~~~~~~~~~~~~~

Slice bit ``i`` of engine ``k`` of a group is the group's lane ``16k + i``.
In a cycle in which a group shifts, its output is
``ch_out[j] = lane[map[m][j]]`` for ``j`` in 0 to 63, where ``m`` is the
pattern's map select for that group and ``map[m][j]`` is a 6-bit lane index.
At the top, group ``g`` drives ``ch_out[64g+63:64g]``, ``ch_shift[g]`` and
``ch_first[g]``.

Headers
-------

A header is four 64-bit words. Header ``h`` of a bank is held at SRAM
words ``4h`` to ``4h+3``.

======  ========  =========================================================
word    bits      field
======  ========  =========================================================
0       [11:0]    shift length L, 16 to 4095
0       [12]      continuation: 1 suppresses ``ch_first`` for this pattern
0       [23:16]   map select, group ``g`` at [17+2g:16+2g]
1       [63:0]    stream counts of engines 0 to 7, engine ``e`` at
                  [8e+7:8e], each 1 to 128 link words
2       [63:0]    stream counts of engines 8 to 15, engine ``e`` at
                  [8(e-8)+7:8(e-8)]
3       [63:0]    not used
======  ========  =========================================================

Bits not named above are ignored. The pattern's link word total is
``T = sum of the 16 counts`` (16 to 2048).

A header is malformed when L is below 16, a count is 0 or above 128, or a
map select is not below NUM_MAPS. The header fetch then sets ERROR.HDR,
queues neither this header nor any later one, and leaves the bank owned by
the hardware. Patterns queued before it are routed and shifted normally.
Once they are routed, ``link_ready`` stays low. Only a core reset clears
this state.

Word order on the link
----------------------

The controller and the router order the T link words of a pattern alike.
The order depends only on the header. Each engine keeps a signed deficit
``a[e]`` and a count of words sent ``n[e]``, all zero at the pattern's
start. For each word ``w`` from 0 to T-1:

.. code-block:: text

   for every engine e:  a[e] = a[e] + c[e]
   candidates = engines with n[e] < c[e] that were not chosen for
                words w-1, w-2 or w-3 of this pattern
   if candidates is empty:
       candidates = engines with n[e] < c[e]
   d = the candidate with the largest a[e], the lowest index on a tie
   word w goes to engine d
   a[d] = a[d] - T
   n[d] = n[d] + 1

The deficit ``a[e]`` is ``T`` times the lag of engine ``e`` behind its share
``c[e]/T`` of the words sent so far. Every engine gets exactly ``c[e]``
words. A word goes to an engine chosen for one of the previous three words
only when no other engine has words left, so near the end of a pattern two
words to one engine can be closer than four. The exclusion looks only at
this pattern's words, so the order never depends on the previous pattern or
on link timing.

Independently of the order, the router never sends two link words to one
engine less than four cycles apart, across pattern boundaries too, and
sends a word only against a credit for its engine. Where either rule holds
the next word back, ``link_ready`` may fall, and the order is unchanged.

Pattern sequencing
------------------

The sequencer starts patterns in header order while CTRL.RUN is set. It
starts pattern n+1 in the first cycle in which all of these hold:

* pattern n has shifted its last bit (its L cycles have begun), and at least
  16 cycles have passed since pattern n started;
* the router sent the last link word of pattern n+1 at least D = 16 cycles
  earlier;
* CTRL.RUN is set.

The first pattern after a core reset needs only the last two. Cycles in
which a group does not shift are filler cycles: ``ch_shift`` is low and
``ch_out`` and ``ch_first`` are zero.

A pattern that starts in sequencer cycle ``s`` shifts on every group in
cycles ``s + 6`` to ``s + 5 + L`` at the top's ports, one bit a channel a
cycle. ``ch_shift`` is high in exactly those cycles. ``ch_first`` is high in
the first of them unless the pattern is a continuation.

Start latency
~~~~~~~~~~~~~

When CTRL.START is written with RUN clear and the first pattern already
buffered, and the write is accepted at ``clk`` edge 0, the register chain is:

=====  ===================================================================
edge   register
=====  ===================================================================
1      start request in the core domain
2      sequencer start
3      hub register beside the group's notch edge
4      partition input register
5      window loaded from the head buffer
6      slice register
7      lane register at the crossbar input
8      channel output register
=====  ===================================================================

The first bit of the pattern is therefore on every channel in the cycle
after edge 8, eight cycles after acceptance. The budget is 12 cycles with
spread 0, which leaves up to four transport stages, added equally to every
group, for layout.

AXI4-Lite
---------

The slave is clocked by ``clk_axi``. Its ports follow AXI4-Lite with 12-bit
addresses and 32-bit data. It serves one access at a time: when a write
(address and data) and a read are both pending, the write is served first.
Write address and write data may arrive in either order, and the slave
takes both before it answers. A write is accepted at the later of its AW
and W handshakes, and the start latency counts from that edge. Responses
are OKAY (0) or SLVERR (2). Every register is a 32-bit word, and the two
low address bits are not read.

``axi_phase`` is a ``clk`` register output that is high in exactly the
``clk`` cycles that end at a rising edge of ``clk_axi``. An AXI master clocks
its side of the interface on the ``clk`` edges that end those cycles.

Register map
~~~~~~~~~~~~

===============  ========  ======  ======================================
address          name      access  contents
===============  ========  ======  ======================================
0x000            CTRL      W       commands, reads as zero
0x004            STATUS    R       run and bank state
0x008            HBANK     RW      bank of the header window
0x00C            ERROR     R/W1C   sticky error flags
0x010            PATTERNS  R       patterns started since core reset
0x400 to 0x7FF   CFG       RW      configuration words of the groups
0x800 to 0xFFF   HEADER    RW      the header bank selected by HBANK
===============  ========  ======  ======================================

Any other address answers SLVERR, reads as zero and changes nothing. A
write to STATUS or PATTERNS answers OKAY and changes nothing.
``s_axi_wstrb`` is honoured in the header window and ignored elsewhere
(the whole word is written).

CTRL (write only):

=======  =========  =====================================================
bits     name       effect of writing 1
=======  =========  =====================================================
[0]      START      sets RUN
[1]      STOP       clears RUN at once. A pattern that has started
                    completes. A pattern whose first bit would come up
                    to 7 cycles after the STOP is accepted still starts,
                    and no later one does (STOP takes START's path in
                    the start latency table).
[4]      COMMIT     gives bank CTRL.BANK to the hardware with
                    CTRL.COUNT headers
[5]      BANK       bank for COMMIT
[14:8]   COUNT      header count for COMMIT, 1 to 64
=======  =========  =====================================================

START and STOP together leave RUN unchanged. A COMMIT of a bank that the
hardware already owns, or with COUNT of 0 or above 64, answers SLVERR and
commits nothing. START and STOP still act in that write.

STATUS (read only): bit 0 RUN; bit 1 OWN0 and bit 2 OWN1 (1 while the
hardware owns that bank); bit 3 IDLE (no pattern started and not yet shifted
out, header FIFO empty, router idle); bits [15:8] the number of patterns
routed but not yet started.

HBANK: bit 0 selects the bank that the HEADER window addresses. Other bits
read as zero.

ERROR (write 1 to clear): bit 0 HDR (malformed header seen; writing 1 does
not clear it, only a core reset does); bits [31:16] engine error, bit
``16+e`` set by a ``st_error`` pulse of engine ``e``.

PATTERNS: 32-bit count of pattern starts, cleared by a core reset.

CFG window: address bits [9:8] select the group, bits [7:2] give
``cfg_addr``. A group's configuration words are its maps: word
``16m + w`` holds the lane indices of channels ``4w`` to ``4w+3`` of map
``m``, channel ``4w+i`` in bits [8i+5:8i]. Other bits read as zero, and a core reset clears every map to zero. Words of
maps ``m >= NUM_MAPS`` and addresses above them read as zero and ignore
writes (OKAY).

HEADER window: address bits [10:3] give the SRAM word, bit 2 the half (0 for
[31:0]). An access to a bank that software owns reads or writes that half,
with byte lanes from ``s_axi_wstrb``. An access to a bank that the hardware
owns answers SLVERR, reads as zero and changes nothing.

Bank ownership
~~~~~~~~~~~~~~

Both banks belong to software after a core reset. The header fetch visits
the banks in the order 0, 1, 0, 1 and so on, starting with bank 0 after
reset. It waits until the bank it visits is committed, reads its headers
in order into the 4-entry header FIFO, and returns the bank to software
with the same clock edge at which the bank's last header enters the FIFO.
Software therefore commits the banks alternately. A commit of the other
bank while the fetch waits on one is held until the fetch gets there.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A header write and the fetch never meet on one bank, since each bank has
  one owner at a time. A write that arrives in the same cycle as the bank's
  release is judged by the owner at the cycle in which the core takes the
  access (after release it is accepted).
* A map write takes effect in the channel outputs 3 cycles after the
  group's ``cfg_valid``, within a pattern too. Software should change only
  maps that no running or queued pattern selects; the order of such a write
  against the pattern's bits is as given and no other protection exists.
* A link transfer accepted in the same cycle as a malformed header is found
  is kept in the link FIFO and never routed.
* Two engines never share a resource outside their group except the link
  and the router, whose order is given above.

Clocks and resets
-----------------

``clk`` runs at 120 MHz in mode ``func`` and 25 MHz in mode ``shift``.
``clk_axi`` is ``clk`` passed by a clock gate every second cycle, so it rises
at every second ``clk`` edge, with a high time of half a ``clk`` period.

Each reset input is asserted low and is synchronized on assertion and on
release by a two-stage synchronizer whose first stage runs on ``clk``. The
second stage for ``axi_rst_n`` runs on ``clk`` too, so the AXI side enters
reset at the second ``clk`` edge after ``axi_rst_n`` falls and leaves it at
the second ``clk`` edge after it rises. The second stage for ``rst_n`` runs
on ``clk_axi``, so the core enters and leaves reset only at ``clk_axi``
edges. It enters reset at the first ``clk_axi`` edge after the first ``clk``
edge that sees ``rst_n`` low, which is the second or the third ``clk`` edge
after the fall, and leaves it in the same way after ``rst_n`` rises. A core
reset of the minimum length thus holds the core in reset for exactly 4
cycles. Registers that pass requests or responses between the two domains
are reset synchronously, so every change of a crossing is a timed path.

======================  ================  ====================================
reset                   minimum length    clears
======================  ================  ====================================
``rst_n``               4 ``clk`` cycles  link FIFO, header fetch, router,
                                          sequencer, credits, the groups,
                                          and both banks return to software
``axi_rst_n``           8 ``clk`` cycles  AXI slave state and the HBANK
                                          register
both                    8 ``clk`` cycles  all of the above and the clock
                                          divider
======================  ================  ====================================

While the core is in reset, ``link_ready`` is low, and ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are low at every ``clk_axi`` edge
after the one where the core enters reset, up to and including the one
where it leaves, also when ``axi_rst_n`` falls with ``rst_n``. While the AXI side is in
reset, the AXI ready and valid outputs are low.

The AXI side's registers on ``clk_axi`` take the reset at the first
``clk_axi`` edge after the AXI side enters reset, the third or the fourth
``clk`` edge after ``axi_rst_n`` falls. The AXI outputs are therefore low at every ``clk_axi``
edge from the fifth ``clk`` edge on. At the ``clk_axi`` edge where the AXI
side enters reset, a master may see ``s_axi_bvalid`` or ``s_axi_rvalid``
high, and under an AXI reset alone also a ready. Such a transfer is dropped
with the open one.

A core reset alone leaves ``clk_axi`` and ``axi_phase`` running with their
phase unchanged. It clears RUN, any pending START, every queued pattern and
all credits (back to 256 an engine), returns both banks to software with
their contents unchanged, and completes an AXI access that the core had
taken with SLVERR. The controller must restart at the first word of a newly
committed pattern. A core access that the AXI side has accepted but not yet
passed on is answered SLVERR at once and never reaches the core. A write answered SLVERR by a core reset
may still have taken effect, because the header banks are not cleared, and
software writes it again. HBANK is on the AXI side, so a core reset neither
clears it nor answers an access to it with SLVERR.

An AXI reset alone leaves the core running. The open AXI transfer is
dropped without a response. An access that had been passed to the core
completes there, and its response is discarded.

While both resets are asserted, the divider holds its clock gate open, so
``clk_axi`` follows ``clk``, every AXI register takes the reset on known
edges, and ``axi_phase`` is high. The divider starts to toggle again when
the first of the two synchronized resets is released, with ``clk_axi``
rising at the next ``clk`` edge. When both inputs rise in the same cycle,
``axi_phase`` is first high again, now at the divided rate, in the second
``clk`` cycle after they rise.

While the core is in reset, ``ch_out``, ``ch_shift`` and ``ch_first`` are
zero, as in filler cycles.

The first cycle after a reset ends is an ordinary cycle: a port whose ready
is high then takes a transfer.

Partition ports
---------------

The group's data ports are registered inside it next to their pins, and on
the top side by a hub register next to the notch edge. ``clk``, ``rst_n``,
``test_mode`` and ``scan_en`` are only buffered.

=========================  =====  ==================================================
port                       dir    meaning
=========================  =====  ==================================================
``wr_valid``               in     a link word for engine ``wr_engine``
``wr_engine[1:0]``         in     local engine
``wr_data[127:0]``         in     the link word
``cr_return[3:0]``         out    one credit for engine k in this cycle
``seq_start``              in     a pattern starts; the fields below are valid
``seq_length[11:0]``       in     L
``seq_map[1:0]``           in     the group's map select
``seq_first``              in     drive ``ch_first`` (not a continuation)
``seq_count[31:0]``        in     counts of engines 0 to 3, engine k at [8k+7:8k]
``cfg_valid``              in     a configuration access
``cfg_write``              in     write (1) or read (0)
``cfg_addr[5:0]``          in     configuration word
``cfg_wdata[31:0]``        in     write data
``cfg_rdata[31:0]``        out    read data, valid from the second cycle after
                                  ``cfg_valid`` until the next read
``st_error[3:0]``          out    one-cycle error pulse of engine k
``ch_out[63:0]``           out    channel bits
``ch_shift``               out    the group shifts in this cycle
``ch_first``               out    first bit of a pattern that is not a continuation
``scan_in[3:0]``           in     scan chain inputs
``scan_out[3:0]``          out    scan chain outputs
=========================  =====  ==================================================

At the group's pins a ``seq_start`` in cycle ``t`` gives the pattern's first
bit at ``ch_out`` in cycle ``t + 5``, and ``ch_shift`` high in cycles ``t + 5``
to ``t + 4 + L``.

Engine credits
~~~~~~~~~~~~~~

An engine buffers 256 link words in its 512x64 SRAM. It returns exactly one
credit for each link word that it receives. A slot of the running pattern
is credited once both of its SRAM words have been read into the prefetch,
or at the switch away from the pattern if it has not been credited yet
(never read, or read only in its low half). The slot held
in the head buffer (the next pattern's first link word) is credited at the
start that loads it into the window, because the router writes slots in
address order and an earlier credit would let it overwrite an unread slot
of the running pattern.
Credits queued in one cycle leave one a cycle on ``cr_return[k]``. A link
word that arrives while the engine's staging is full is dropped and raises
``st_error`` (an overrun); it cannot happen while the router keeps the
credit and spacing rules.
