===============================================================================
Maitland-MLE Cache-Mirror Link Engine: Specification
===============================================================================

.. contents::
   :depth: 2

1. Design
=========

The mirror link engine (top module ``mle``) carries mirrored cache writes
between the two controllers of a dual-controller storage array over one 2GFC
backplane link. Each controller has one engine, and the two engines are
identical.

On the outgoing side the engine takes 128-bit mirror descriptors, reads the
source data from the local cache over a 64-bit AXI4 manager, cuts it into
frames of up to 2,048 bytes with FC-FS headers and sends them to the external
PCS as 32-bit transmission words. On the incoming side it checks the frames
from the partner, writes each good frame into the partner's slot in local
memory over the same AXI4 manager, and reports committed exchanges on the
completion channel. A retransmit unit resends from the first unacknowledged
frame of an exchange after a CRC error at the partner, a timeout or a lost
credit.

The block is one flat level in sky130hd with eight kit SRAMs, and is closed
at end-of-life grade at 80 MHz. At ``HOT_ENTRIES`` = 8, the low end of the
accepted range, the block has about 45,000 cells after synthesis and 55,000
after placement, against the 37,000 placed standard cells of the
requirements. The prefetch buffer in flops, the exchange table's range
comparators and the retransmit unit's queues account for the difference
(sizing record, section 2). The locked cell limit is a ceiling on the
synthesized netlist, not a planned size. The ports and registers are
specified in the interface document (Maitland-MLE Interface, sections 2
to 6).

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has three clock inputs, listed in the table below.

=============  ==========  ================  ==============  ========================================
Clock          Frequency   Period in SDC     Reset           Relation
=============  ==========  ================  ==============  ========================================
``clk_core``   80 MHz      12.5 ns           ``rst_core_n``  main clock
``clk_reg``    40 MHz      25.0 ns           ``rst_reg_n``   divided from ``clk_core`` outside the
                                                             block, rising edges aligned
``clk_link``   53.125 MHz  18.82 ns          ``rst_link_n``  asynchronous to ``clk_core``
=============  ==========  ================  ==============  ========================================

The register clock enters as a port and is timed together with ``clk_core``.
Every crossing between the link clock and the core or register clock passes
through a two-flop synchronizer (``mle_sync``) or an asynchronous FIFO with
Gray pointers (``mle_cdc_fifo``). The link period is rounded down from
18.8235 ns.

2.2 Resets
----------

Each reset input is asserted asynchronously and released through a
synchronizer (``mle_rst_sync``) in its own domain. A reset of one domain alone
leaves the others running. No port accepts a transfer while the logic behind
it is in reset.

The effect of each reset alone is given in the table below.

==============  ==========================================================================
Reset           Effect
==============  ==========================================================================
``rst_core_n``  ``desc_ready``, ``cpl_valid`` and every AXI4 valid and ready output are
                low. Within four ``clk_link`` cycles the link transmitter ends a frame
                in progress with EOFa, may send R_RDY or BB_SC_r, and then sends
                idles, and the link is down. Every core register, queue and hot line
                is cleared. After release the four context SRAMs are cleared through
                port 0 (256 cycles), and until then ``desc_ready`` stays low and
                received frames are discarded.
``rst_link_n``  Received words are dropped and idles are sent. The core sees the link
                as down and abandons a received frame that the cleared FIFO cut
                short, releasing its buffer. Link counters restart at zero.
``rst_reg_n``   The AXI4-Lite port accepts nothing. Registers other than the counters
                return to their reset values, ``CTRL.CFG_VALID`` is cleared, and the
                engine keeps its last configuration (section 8.2).
==============  ==========================================================================

Each side of an asynchronous FIFO is reset with its own domain, and is cleared
on its own clock while either domain is in reset, so the Gray pointers always
restart together. The AND of ``rst_core_n`` and ``rst_link_n`` is caught by a
reset synchronizer of each clock, so a pulse of any width clears both sides,
and is taken on two more edges, so the logic that reads a side never sees the
clear change between clock edges. The clear is then held 4 more core cycles
and 2 more link cycles, so neither side leaves it before the other side's
pointer is cleared and has passed its synchronizer, and the third stage of
each write pointer is cleared with the read side.

The AXI4 fabric port behind the block must be reset together with
``rst_core_n``. A core reset in the middle of a write burst otherwise leaves the
fabric waiting for the remaining W beats, which the next burst would complete
at the wrong addresses. This is an integration rule (Maitland-MLE Interface,
section 7).

2.3 Recovery after a reset
--------------------------

After a reset of the core or the link domain the link transmitter runs the FC
link reset (LR answered by LRR, section 6.5) before it sends frames again, so
both ends restart with 4 credits and empty buffers. After the link reset the
engine resends every open outgoing exchange from its first unacknowledged
frame.

A core reset also clears the engine's contexts, so its exchange generations
restart. After the link reset that follows a core reset, the engine sends a
RESTART frame and sends no data frame until the partner has answered with
RESTART_ACK (section 6.7). The partner clears all its incoming contexts and
restarts all its own open outgoing exchanges from frame 0 before it answers.
This keeps a new exchange of the reset engine from matching a completed
generation at the partner, and keeps the partner from resending into contexts
that no longer exist.

2.4 Modes
---------

The block has two modes. In ``func`` the clocks run as in section 2.1. In
``shift`` every clock runs at 20 MHz (50 ns) from the tester, ``test_mode`` and
``scan_en`` are high, every clock gate is enabled and the reset synchronizers
are bypassed. The tester holds the three reset inputs released while the
chains shift. The scan chains are stitched after placement, one group of chains
for each clock, so no chain mixes clocks. ``scan_in[7:0]`` and ``scan_out[7:0]``
are declared in the RTL, and the scan outputs are tied low until stitching.

3. Units and pipeline
=====================

3.1 Units
---------

The units are listed below in the order of the data flow.

=====================  =================  ======  ===========================================
Unit                   Module             Clock   Function
=====================  =================  ======  ===========================================
Descriptor queue       ``mle_desc_q``     core    4-entry descriptor queue, field checks,
                                                  32-entry table of exchanges in flight
Segmenter              ``mle_seg``        core    frame jobs, frame cutting, FC-FS headers,
                                                  fetch requests, ACK and RESTART frames
AXI4 read              ``mle_axi_rd``     core    AR and R channels, up to five 16-beat
                                                  bursts in flight, 80-beat prefetch buffer
Transmit CDC           ``mle_cdc_fifo``   both    8-word asynchronous FIFO of 36-bit words
Link transmit          ``mle_ltx``        link    SOF, header, payload, CRC-32, EOF, idles,
                                                  R_RDY, BB_SC, LR and LRR
Credit                 ``mle_credit``     link    BB_Credit, BB_SC recovery, credit timeout
Link receive           ``mle_lrx``        link    word decode, delimiting, CRC check,
                                                  primitive detection
Receive CDC            ``mle_cdc_fifo``   both    8-word asynchronous FIFO, status on EOF
Receive intake         ``mle_rx_in``      core    header check, payload into its buffer,
                                                  context pin, ACKs to ``mle_rtx``
Commit                 ``mle_commit``     core    bitmap merge, find-first-zero, commit
                                                  pointer, ACK requests
AXI4 write             ``mle_axi_wr``     core    AW, W and B channels, payload buffer to
                                                  memory
Hot contexts           ``mle_ctx``        core    ``HOT_ENTRIES`` context lines in flops,
                                                  fill, write-back, clear
Retransmit and timers  ``mle_rtx``        core    sweep, exchange allocation, ACK handling,
                                                  timeouts, resend, retry limit, restart
Completions            ``mle_cpl``        core    8-entry completion queue
Registers              ``mle_regs``       reg     AXI4-Lite register file, counters, interrupt
CRC-32                 ``mle_crc32``      link    32-bit parallel CRC, one in each direction
=====================  =================  ======  ===========================================

SRAMs, clock gates and synchronizers stand behind the wrappers
``mle_sram_512x32``, ``mle_sram_256x32``, ``mle_clk_gate`` (the kit's
``sdlclkp``, with its test enable from ``test_mode``), ``mle_sync`` (two flops)
and ``mle_rst_sync``.

3.2 Outgoing path
-----------------

``mle_desc_q`` checks each descriptor and holds it until its byte range
overlaps nothing in flight and no older held descriptor (section 7.2). It then
takes a free entry of the exchange table, which keeps the slot, offset, length
and tag of the exchange until it completes, and hands the entry to
``mle_seg``. ``mle_seg`` asks ``mle_rtx`` for an exchange index and
generation, and turns the exchange into a frame job.

``mle_seg`` runs one frame job at a time. A job is an exchange, a first frame
and a round, and comes from a new exchange or from a resend request of
``mle_rtx``. Resend requests go first. Jobs are issued in round-robin order of
their table entries, starting after the entry of the last new exchange issued.
A new exchange therefore waits for at most one new exchange of every other
entry, and for resends, which the retry limit bounds. For each frame the
segmenter gives ``mle_axi_rd`` a fetch request (source address and beat count)
and queues the frame's header fields. The transmit side takes the queued
headers in the same order, writes the six header words and then the payload
beats from the prefetch buffer into the transmit FIFO, two 32-bit words for
each 64-bit beat. When the last frame of a job has been written, ``mle_seg``
tells ``mle_rtx``, which starts the exchange's timeout.

A data frame starts only when its first beat is in the prefetch buffer, 64 of
its beats (or all of them, if it is shorter) have been buffered or requested,
and a start wait set by the read unit has run out (section 10.2). Final ACKs
that are due ride in the ``RX_ID`` field of the next data frame. ACK frames and
RESTART frames are written between data frames (section 6.4).

3.3 Incoming path
-----------------

``mle_lrx`` delimits each frame, checks its CRC and writes the header and
payload words into the receive FIFO, followed by a status word (section 5.3).
``mle_rx_in`` checks the header, pins the context line of the frame's exchange
index in ``mle_ctx`` and writes the payload into the payload buffer that the
frame's credit gave it. The status word reaches ``mle_commit``, which decides
in one cycle whether the frame is committed. The status word is read even if
the frame's line is still being filled, and then waits for its pin in the
commit's request register. The intake stops reading the receive FIFO only
while that register still holds the previous frame's status. A committed frame becomes a write
job for ``mle_axi_wr``, which reads the buffer through port 1 and writes it to
memory. When every write response of the frame has returned, the writes
outstanding count of its exchange is decremented, the line is unpinned and the
buffer is released, which returns its credit with an R_RDY.

ACK frames and final ACKs carried in ``RX_ID`` go from ``mle_rx_in`` to
``mle_rtx`` through a 4-entry queue. Each entry keeps its frame's buffer
occupied until ``mle_rtx`` takes it, so the queue has room for every frame
that the credit admits. The buffer of an ACK frame is released when its entry
is taken.

3.4 Commit step
---------------

The commit step is one cycle. The hot line was selected by a registered entry
number in the cycle before, so the commit cycle holds only the bitmap merge, a
32-bit find-first-zero and the pointer update, and writes the line back in the
same cycle. Back-to-back commits to one exchange need no bypass. The context
read-modify-write loop is not pipelined.

A frame's EOF reaches its commit decision in at most 12 core cycles: 2 link
cycles (3 core cycles) from the EOF word to the FIFO write, 3 core cycles
through the Gray-pointer synchronizer and the read, 1 cycle for status decode,
1 cycle for the commit, and 4 cycles of margin. The context line is pinned when the
header arrives, so no SRAM access lies between EOF and the decision. A short
frame can reach EOF while its line is still being filled, and its commit then
waits for the fill.

Several units can update one hot line in the same cycle (a commit, a write
response and a received ACK, for example). Each field has its own write enable,
and the writes outstanding count is updated by one adder that takes an
increment and a decrement together.

3.5 Hot contexts
----------------

``mle_ctx`` holds ``HOT_ENTRIES`` context lines in flops, each with its
exchange index, a valid bit, a dirty bit and a pin count. A unit that needs a
line pins it by index. On a miss the line is filled: a victim that is not
pinned and not hit by a pin request in the same cycle is chosen, written back
through port 0 if dirty, and the new index is read through port 0 into the
victim's entry, which is pinned for the requester as it is installed. The
victim takes no hit from then until the install. The requester waits until
the line is hot. A line is unpinned by entry number.

At most seven lines can be pinned at once: four received frames (one for each
payload buffer), one sweep or ACK action of ``mle_rtx``, one exchange
allocation and one frame being sent. Eight entries therefore always leave a
victim, and ``HOT_ENTRIES`` is at least 8.

After every core reset all 256 lines of the four context SRAMs are cleared
through port 0, one index per cycle, before any line is filled.

3.6 Sweep
---------

``mle_rtx`` walks the 256 indices continuously, one index per cycle, reading
the outgoing and incoming words of each line through port 1 of ``u_ctx0``,
``u_ctx1`` and ``u_ack``. Where the swept index is held in a hot line, the hot
copy is used, since the SRAM copy may be stale. A sweep result is discarded and
the index read again if a write-back to that index happened between the read
and the decision.

The sweep starts a resend on a timeout (section 6.3) and fails an exchange at
the retry limit. In its special passes it sends an ACK frame for each
unfinished incoming exchange after a lost frame (section 6.6), resends every
open exchange after a link reset, and clears the incoming contexts and
restarts the outgoing ones after a RESTART (section 6.7). An action pins the
line through ``mle_rtx``'s own pin.

4. Context line
===============

Each of the 256 exchange indices owns one 128-bit context line, held across
the four 256x32 SRAMs at the same address. The line holds the outgoing
exchange of that index, its acknowledge and retry state, and the incoming
exchange of the same index from the partner.

The slot, offset, length and tag of an outgoing exchange are kept in the
32-entry exchange table of ``mle_desc_q``, which needs them for the overlap
check anyway, and the line holds the table entry number. The outgoing
descriptor fields and the incoming state together do not fit 128 bits.

The fields of the four words are given in the tables below. A cleared line
(all zeros) is an idle index.

``u_ctx0``, outgoing exchange and incoming slot:

=========  ============  =====================================================
Bits       Field         Meaning
=========  ============  =====================================================
[7:0]      ``o_gen``     generation of the last outgoing exchange of the index
[12:8]     ``o_entry``   exchange table entry
[15:13]    reserved      zero
[31:16]    ``i_slot``    slot of the incoming exchange (relative offset [31:16])
=========  ============  =====================================================

``u_ctx1``, incoming exchange:

=========  =============  ====================================================
Bits       Field          Meaning
=========  =============  ====================================================
[0]        ``i_valid``    an incoming exchange has been seen on this index
[1]        ``i_done``     the final ACK of generation ``i_gen`` is due or sent
[2]        ``i_err``      a write of this generation returned SLVERR or DECERR
[10:3]     ``i_gen``      generation of the incoming exchange
[16:11]    ``i_commit``   commit pointer: frames committed in order (0 to 32)
[22:17]    ``i_frames``   frame count, 0 until the End_Sequence frame is
                          committed
[25:23]    ``i_wout``     writes outstanding (0 to 4)
[29:26]    ``i_round``    round of the newest frame received
[30]       ``i_esent``    an early ACK has been sent in round ``i_round``
[31]       reserved       zero
=========  =============  ====================================================

``u_bmp``, reassembly bitmap: bit *n* is set when frame *n* of the incoming
exchange has been committed.

``u_ack``, outgoing acknowledge and retry state:

=========  =============  ====================================================
Bits       Field          Meaning
=========  =============  ====================================================
[0]        ``o_open``     the outgoing exchange is in flight
[1]        ``o_waiting``  every frame of the current round has been sent
[2]        ``o_gap``      an early ACK of the current round arrived while
                          frames were still being sent
[8:3]      ``o_frames``   frame count of the exchange (1 to 32)
[14:9]     ``o_acked``    first unacknowledged frame (0 to 32)
[18:15]    ``o_round``    resend round, sent as ``SEQ_ID``
[26:19]    ``o_stamp``    timer tick of the last progress
[31:27]    reserved       zero
=========  =============  ====================================================

5. Link words and frames
========================

5.1 Transmission words
----------------------

The link ports carry one 32-bit transmission word per ``clk_link`` cycle. Bit
31 to 24 is the first byte on the wire, and ``k[3]`` flags it as a control
character. The block uses the ordered sets in the table below; the PCS does the
8b/10b coding and the running disparity. Received ordered sets are recognized
on their first two bytes and their third byte, and ``0x95`` and ``0xB5`` are
both accepted in the second byte of an EOF.

=============  ==============  ====  =============================================
Ordered set    Word            k     Use
=============  ==============  ====  =============================================
IDLE           ``BC95B5B5``    1000  fill between frames
R_RDY          ``BC954A4A``    1000  one receive buffer released
BB_SC_s        ``BC959696``    1000  after every 2^BB_SC_N frames sent
BB_SC_r        ``BC95D6D6``    1000  after every 2^BB_SC_N R_RDYs sent
LR             ``BC49BF49``    1000  link reset, sent continuously
LRR            ``BC35BF49``    1000  link reset response, sent continuously
SOFi3          ``BCB55656``    1000  start of frame 0 of an exchange
SOFn3          ``BCB53636``    1000  start of any other frame, and of every ACK, RESTART
                                     and RESTART_ACK frame
EOFn           ``BC95D5D5``    1000  end of frame
EOFt           ``BC957575``    1000  end of the last frame of an exchange and of
                                     every ACK or RESTART frame
EOFa           ``BC95F5F5``    1000  end of an aborted frame
=============  ==============  ====  =============================================

A receiver accepts either SOF on any frame. A word with any ``k`` bit set
that is not one of these, or a data word outside
a frame, is a code error. Inside a frame it aborts the frame; outside a frame
it is counted and ignored. LR and LRR are recognized after three consecutive
words, the other ordered sets on one.

5.2 Frame format
----------------

A frame is SOF, six header words, 0 to 512 payload words, the CRC word and
EOF. The CRC-32 of FC-FS (IEEE 802.3 polynomial, initial value all ones,
result inverted) covers the header and payload as a byte sequence, bits
[31:24] of each word first, each byte least significant bit first. For a CRC
value *C* so computed, the CRC word is {*C*\[7:0], *C*\[15:8], *C*\[23:16],
*C*\[31:24]}, so its first byte carries the lowest bits of *C*. The receiver
runs the CRC over the CRC word too and checks for the residue ``0xDEBB20E3``.
As an example, the bytes of the ASCII string "12345678" give *C* =
``0x9AE0DAAF`` and the CRC word ``0xAFDAE09A``. The header words are given in
the table below.

====  ============  =============  ================  ==============
Word  [31:24]       [23:16]        [15:8]            [7:0]
====  ============  =============  ================  ==============
0     ``R_CTL``     ``D_ID``       ``D_ID``          ``D_ID``
1     ``CS_CTL``    ``S_ID``       ``S_ID``          ``S_ID``
2     ``TYPE``      ``F_CTL``      ``F_CTL``         ``F_CTL``
3     ``SEQ_ID``    ``DF_CTL``     ``SEQ_CNT``       ``SEQ_CNT``
4     ``OX_ID``     ``OX_ID``      ``RX_ID``         ``RX_ID``
5     Parameter     Parameter      Parameter         Parameter
====  ============  =============  ================  ==============

The field values are given in the table below. ``D_ID`` is ``PARTNER_ID`` and
``S_ID`` is ``LOCAL_ID`` on frames sent, and a received frame must carry
``D_ID`` equal to ``LOCAL_ID`` and ``S_ID`` equal to ``PARTNER_ID``.
``CS_CTL`` and ``DF_CTL`` are zero.

=============  ================  ==================  ==================
Field          Data frame        ACK frame           RESTART, RESTART_ACK
=============  ================  ==================  ==================
``R_CTL``      ``0x01``          ``0xC0``            ``0xC8``, ``0xC9``
``TYPE``       ``0xE5``          ``0xE5``            ``0xE5``
``F_CTL``      ``0x000008``,     ``0x800000``        ``0x800000``
               ``0x080008`` on
               the last frame
``SEQ_ID``     round             round               0
``SEQ_CNT``    frame number      commit pointer      0
``OX_ID``      {gen, index}      acknowledged        ``0xFFFF``
                                 exchange's OX_ID
``RX_ID``      final ACK or      ``0xFFFF``          ``0xFFFF``
               ``0xFFFF``
Parameter      relative offset   [0] final,          0
                                 [1] write error
Payload        2 to 512 words,   none                none
               an even number
=============  ================  ==================  ==================

``F_CTL`` bit 19 is End_Sequence, bit 23 Exchange Context (set on frames of the
responder) and bit 3 Relative Offset Present.

``OX_ID`` holds the exchange index in its low byte and the generation in its
high byte. Generation ``0xFF`` is never allocated, so ``0xFFFF`` never names
an exchange, and an ``RX_ID`` of ``0xFFFF`` means that the frame carries no
final ACK. The generation that follows ``0xFE`` is ``0x00``.

Payload bytes travel in address order. Bits [31:24] of a payload word hold
the byte at the lowest address, and byte lane *i* of a 64-bit AXI4 beat holds
the byte at the beat's address plus *i*. The first payload word of a beat is
therefore {``data[7:0]``, ``data[15:8]``, ``data[23:16]``, ``data[31:24]``}
and the second is made the same way from ``data[63:32]``.

The relative offset is slot times 65,536 plus offset plus 2,048 times the
frame number. Frame *n* of an exchange of *L* bytes carries
min(2,048, *L* - 2,048 *n*) bytes. The last frame sets End_Sequence.

5.3 FIFO words
--------------

Both asynchronous FIFOs carry 36-bit words, 32 bits of data and 4 flags.

In the transmit FIFO, bit 32 marks the first header word of a frame (the link
transmitter sends SOF before it), bit 33 the last word of a frame (the
transmitter sends the CRC and EOF after it), bit 34 selects SOFi3 on a first
word and EOFt on a last word, and bit 35 on a last word selects EOFa. If the
FIFO runs empty inside a frame, the transmitter ends the frame with CRC and
EOFa at once, counts an underrun, and drops the FIFO's words up to the next
last word. A frame cut because the FIFO was cleared by a reset also ends with
EOFa, but is not counted as an underrun, and nothing is dropped after it.

In the receive FIFO, bit 32 marks the first header word. The CRC word is not
written. After the last payload word comes a status word with bit 33 set, whose
data bits are given in the table below.

====  ===============  =============================================
Bit   Name             Meaning
====  ===============  =============================================
0     ``crc_ok``       the CRC matched
1     ``eof_abort``    EOFa, or the frame was cut by a code error, LR
                       or loss of sync
2     ``eof_last``     EOFt
3     ``too_long``     more than 6 + 512 + 1 words
4     ``too_short``    fewer than 6 + 1 words
====  ===============  =============================================

A frame is good when ``crc_ok`` is set and the other four bits are clear.

6. Link protocol
================

6.1 Exchanges and generations
-----------------------------

Each mirror descriptor becomes one outgoing exchange. ``mle_rtx`` allocates it
the next index, in round-robin order, whose outgoing exchange is not open, and
the generation that follows the index's ``o_gen``. At most 32 outgoing
exchanges are in flight, one for each entry of the exchange table.

The receiver keeps the incoming exchange of each index. A good data frame
whose index is not valid, or whose generation differs from ``i_gen``, starts a
new incoming exchange: the incoming fields and the bitmap are cleared, and
``i_gen`` and ``i_slot`` are set from the frame. A frame of generation
``i_gen`` belongs to the current exchange. Write responses of an older
generation change nothing.

A new generation opens only once the writes of the old one have all answered
(``i_wout`` zero), so that ``i_wout`` counts the writes of one generation.
Until then its frames are dropped like stale frames and the sender resends
them.

Writes to overlapping addresses land in the order of their commits, whatever
their exchange or index. Each payload buffer writes with its own AXI4 ID, and
AXI4 orders writes only within one ID, so ``mle_axi_wr`` starts the AW bursts
of a frame only when no unanswered burst of another buffer overlaps the
frame's byte range. The frames committed after it wait too, because the write
jobs are issued in commit order. The rule matters after an exchange that ends
without its final ACK (at the retry limit, on a read error, at a timeout),
which can still have writes outstanding while a later exchange on any index
writes the same addresses. The sender holds overlapping descriptors apart
while both are in flight (section 7.2), so steady traffic does not wait.

A frame of an older generation can never follow a newer one, because the link
keeps order and the sender reuses an index only once the segmenter has handed
every frame of the previous exchange to the link (section 6.3). The receiver
therefore need not know which generation is newer. Taking only the next
generation as new would stop an index for good once an exchange had failed
at the retry limit without the receiver seeing it, because every later
generation would then look stale until the counter wrapped.

6.2 Commit and acknowledgement
------------------------------

A good data frame of the current exchange is handled as follows, in this
order:

1. If ``i_done`` is set, the frame is not written and the final ACK is queued
   again.
2. If the frame's bitmap bit is set, the frame is a duplicate and is dropped.
3. Otherwise the bit is set, the commit pointer advances to the first zero,
   ``i_frames`` is set if the frame has End_Sequence, and a write job is
   queued (``i_wout`` plus one).

Then, if the frame is beyond the commit pointer and no early ACK has been sent
in the frame's round (``i_esent`` clear or ``i_round`` older), an early ACK
frame is queued with the commit pointer and the frame's round. The ACK keeps
that round even if a frame of a newer round arrives before the ACK frame is
sent. A frame of a
newer round sets ``i_round`` and clears ``i_esent``. A frame of a round older
than ``i_round`` sends no early ACK. A frame whose ``SEQ_CNT`` is not below a
known ``i_frames`` is dropped as stale, so a final ACK can never fall due in
the cycle of a commit. Where a commit opens a new generation in the same cycle
as a write response of the older one arrives, the commit wins and the response
changes nothing.

When a frame's last write response returns, ``i_wout`` is decremented and a
SLVERR or DECERR sets ``i_err``. A final ACK is due when ``i_frames`` is not
zero, ``i_commit`` equals it and ``i_wout`` is zero. ``i_done`` is then set, an
incoming completion is issued with the write outcome, and the final ACK is
queued. A final ACK with no error rides in ``RX_ID`` of the next data frame if
one is waiting, and is otherwise sent as an ACK frame. A final ACK with an
error is always an ACK frame. The receiver of a final ACK ignores its
``SEQ_ID`` and ``SEQ_CNT``.

The ACK queues hold 4 entries each and empty only as frames leave. A write
response whose final ACK finds less than two free entries waits for at most
two timer ticks (2,048 core cycles), because no frame leaves while a link
reset waits for the receive buffers to empty. After that, and always for the
early and repeated final ACKs of the commit step, an ACK that finds its queue
full is dropped. The sender's timeout then resends, and the repeated frame is
answered again (rule 1).

6.3 Sender side
---------------

The sender keeps the first unacknowledged frame of each exchange
(``o_acked``). Received ACKs are applied only to an open exchange of the same
generation.

- A final ACK (in ``RX_ID`` or an ACK frame with Parameter bit 0) completes the
  exchange with status OK, or REMOTE_ERROR if Parameter bit 1 is set.
- An early ACK of an older round is ignored.
- An early ACK of the current round sets ``o_acked`` to its commit pointer if
  that is larger. If frames are still being sent, ``o_gap`` is set and the
  resend follows when the last frame has been sent. Otherwise a resend from
  ``o_acked`` in the next round is requested. An exchange in its last
  allowed round gets no ``o_gap``, and its timeout ends it. If
  ``RETRY_LIMIT`` is lowered after ``o_gap`` was set, the resend due at the
  report has no retry left and the exchange ends with RETRY_LIMIT then. The
  job just reported sent does not count as held by the segmenter, so the
  completion is issued at once.
- An exchange whose frames have all been sent (``o_waiting``) and whose
  ``o_stamp`` is ``XCHG_TIMEOUT`` ticks old or older is resent from ``o_acked``
  in the next round. If every frame has been acknowledged (``o_acked`` equals
  ``o_frames``) and only the final ACK is missing, the last frame is resent,
  so that the partner answers it with the final ACK again. Any resend with
  ``o_acked`` equal to ``o_frames`` sends the last frame.

Every resend starts a new round and counts one retry, so an exchange uses
rounds 0 to ``RETRY_LIMIT`` - 1, and a resend that would start round
``RETRY_LIMIT`` ends the exchange with an error completion (RETRY_LIMIT).
A ``RETRY_LIMIT`` written while an exchange is open applies at its next
resend, which ends it if its round would reach ``RETRY_LIMIT``.
Resends after a link reset and after a RESTART count too. With
``RETRY_LIMIT`` at 1 no resend is possible, so any frame that is lost or
dropped (including by the wait of section 6.1) ends its exchange with an error
completion. ``o_stamp`` is set
when the last frame of a round has been sent and whenever ``o_acked``
advances. A timer tick is 1,024 core cycles. An early ACK that arrives while a
resend job of the exchange is still queued only advances ``o_acked``, because a
job takes ``o_acked`` and ``o_round`` from the line when it is issued. The
first generation allocated on a cleared index is 1.

An AXI4 read error (SLVERR or DECERR) on any beat of a frame ends that frame
with EOFa and completes the exchange with status READ_ERROR.

An exchange that ends while a job of it is queued in ``mle_rtx`` loses the
job. One that ends while ``mle_seg`` holds a job of it keeps its table entry
until that job has been reported sent, because the segmenter reads the slot,
offset and length from the entry for every frame. Its completion is issued
then. The frames of such a job still go out, and the partner answers them as
frames of a completed generation.

6.4 Frames on the link
----------------------

Between two frames the transmitter sends at least ``MIN_GAP`` words (reset
value 2, and a value below 2 counts as 2), which may be idles or primitives.
R_RDY, BB_SC_s and BB_SC_r are sent only between frames, as soon as a gap
starts, in the order BB_SC_r, BB_SC_s, R_RDY, so that each BB_SC directly
follows its 2^N-th frame or R_RDY. Queued ACK and RESTART frames
are sent before the next data frame, but a final ACK with no error waits in
its queue for a data frame while one is being fetched.

The transmitter sends a data frame or an ACK frame only with a credit, and each
frame takes one.

6.5 Credit and link reset
-------------------------

BB_Credit is 4, one for each receive payload buffer. Every payload buffer that
is released returns its credit with an R_RDY, whatever the reason: written out,
an ACK or RESTART frame consumed, a duplicate, a completed generation, a stale
generation, a failed CRC or header check, or an EOFa.

The link reset brings both ends to 4 credits and empty buffers. Every state
goes to DOWN on loss of sync, disable or a core that is not ready. The link
states are given in the table below.

=============  =========  ===================================================
State          Sends      Leaves
=============  =========  ===================================================
DOWN           IDLE       to LR_SENT when the link is enabled, the core is
                          ready, sync is present and the local buffers are
                          empty
LR_SENT        LR         to IDLE_WAIT on LRR, to LRR_SENT on LR
LRR_SENT       LRR        to UP on IDLE, to IDLE_WAIT on LRR
IDLE_WAIT      IDLE       to UP on IDLE, to LRR_SENT on LR
UP             frames     to LRR_SENT on LR once the local buffers are
                          empty, to LR_SENT on a credit timeout once they
                          are empty, to DOWN on loss of sync, disable or a
                          core that is not ready
=============  =========  ===================================================

A frame that is being sent when the link leaves UP is ended at once with EOFa.
While a link reset waits for the local buffers to empty, no frame starts.
After entering UP the transmitter sends at least ``MIN_GAP`` idles before its
first frame, so that a partner in IDLE_WAIT sees an idle before any SOF.

An engine sends LR, or answers with LRR, only after all its own receive
payload buffers have been written out or dropped, and it sends no R_RDY for
buffers that were occupied when the link reset began. On entering UP both the
credit and the BB_SC counts are reset.

The core is told that the link is up through a synchronizer, and it then runs
the link-up pass over every open outgoing exchange. A frame that the link
reset cut was being sent by the segmenter's current job or had just been
written by it, because the transmit FIFO holds only 8 words. The segmenter
reports a job sent once it has written the job's last frame into the FIFO,
and the transmitter drops the rest of a cut frame at one word per link cycle
while the link is down. The pass therefore treats each open exchange by the
state of its line and of its job, as the table below gives.

=========================  ===================================================
Exchange                   Action of the link-up pass
=========================  ===================================================
Waiting                    Resent from ``o_acked`` in the next round, so the
                           frames lost in the link reset, a cut last frame
                           among them, are sent again. Its frames may still
                           stand in the transmit FIFO.
Job in the segmenter       ``o_gap`` is set. Once the job is reported sent,
                           the exchange is resent from ``o_acked`` in the
                           next round, as after an early ACK during sending
                           (section 6.3).
Job in the job register    Nothing. All of its frames leave after link-up.
Job queued in ``mle_rtx``  ``o_gap`` is set, and the job clears it when it is
                           issued, because a job takes ``o_acked`` and
                           ``o_round`` at issue and all of its frames leave
                           after link-up.
Any, after a core reset    Nothing, if the link reset began before this
                           engine's RESTART was answered, because no data
                           frame had left since the core reset.
=========================  ===================================================

The mark and the resend it causes count one retry, as the resend of a waiting
exchange does. An exchange in its last allowed round is not marked, and ends
with status RETRY_LIMIT at its timeout. An early ACK that sets ``o_gap`` as
well still gives one resend, and an early ACK of the current round only advances ``o_acked``. A
final ACK that crosses the link reset ends the exchange, and a queued resend
job is then lost. A second link reset before the resend marks the exchange
again, or finds it waiting.

The mark is conservative. A job that the segmenter took while the link was
down is marked, although its frames wait whole in the FIFO, and such an
exchange is resent once more than needed. The partner answers the repeated
frames as duplicates or as frames of a completed generation. This follows the
resend of waiting exchanges, whose frames may likewise have arrived. An exact
mark would need the transmitter to record the OX_ID of the frame that it cut
and carry it to the core.

The bound from the link being up at the core to the SOF of the resend's first
frame is derived below, for a cut last frame whose resend has no other job
ahead of it in ``mle_rtx`` or the segmenter, no ACK frame queued, ``MIN_GAP``
at 2 and read latency up to 180 cycles. At most 32 outgoing exchanges are
open.

=======================================  ===========
Term                                     Core cycles
=======================================  ===========
Edge after the synchronizer              1
Pass reaches the line                    259 + 12 *N*
Rest of the cut frame dropped            783
Report and job actions of the engine     2 x 20
Job to the start of the first frame      190
Transmit FIFO and gap                    10
=======================================  ===========

The pass reads 256 lines through a 3-stage pipeline and spends about 12
cycles on each of the *N* open exchanges. The rest of a cut frame is at most
520 words, which the transmitter drops at one word per link cycle. The job's
first frame starts after the read unit's start wait of 174 cycles and the
first beat (section 10.2). The pass and the drop overlap, so only the larger
of the two counts, which is the drop for any *N* up to 32. The bound is
1 + 783 + 40 + 190 + 10 = 1,024 cycles. Each job ahead of the resend adds up
to 788 cycles a frame.

The credit timeout starts when the credit is zero and a frame is waiting, and
runs ``CREDIT_TIMEOUT`` times 64 link cycles. A value of 0 disables it.

6.6 BB_SC credit recovery
-------------------------

With ``BB_SC_N`` = *N* greater than zero, the sender sends BB_SC_s after every
2^N frames and the receiver sends BB_SC_r after every 2^N R_RDYs. On BB_SC_s the
receiver compares its count of frames received since the last BB_SC_s with
2^N. If frames were lost, it sends one R_RDY for each (at most 4, the BB_Credit), and the core sends an ACK
frame for each unfinished incoming exchange (``i_valid`` set and ``i_done``
clear) with its commit pointer and ``i_round``. The sender resends as on an
early ACK. On BB_SC_r the sender compares its count of R_RDYs received with
2^N and adds the missing ones to its credit. R_RDYs owed by this recovery are
dropped when the link leaves UP, and the credit never exceeds the BB_Credit
of 4. The counts are modulo 2^N, so the loss of every frame or R_RDY of one
interval is not seen, and that credit returns with the next link reset.

6.7 Restart
-----------

After the link reset that follows a core reset, the engine sends a RESTART
frame. The reset engine sends no data frame until RESTART_ACK arrives, and
sends RESTART again if none has arrived after ``XCHG_TIMEOUT`` ticks. Until
then it also ignores every ACK it receives (in ``RX_ID`` or in an ACK frame).
Its new exchanges reuse OX_IDs of exchanges from before the reset, so a stale
final ACK would otherwise complete a new exchange before any of its data was
sent. The first RESTART_ACK ends the restart, whether a repeated RESTART is
still due or already sent, and a RESTART_ACK that arrives while no restart is
pending is dropped.

The partner answers a RESTART as follows. It waits until every receive
payload buffer is free, drops the final ACKs and ACK frame requests that it
has queued (they name exchanges of the reset engine from before its reset),
clears the incoming fields and the bitmap of all 256 lines, sets ``o_acked``
to 0 and requests a resend in a new round for each of its open outgoing
exchanges, and then answers with RESTART_ACK. An exchange that is still being
sent gets ``o_gap`` in place of the resend, and only if it has a retry left.

A RESTART that arrives when the partner has received no data frame and seen
no link reset since it last sent RESTART_ACK is a repeat of that one. The
partner answers it at once and clears nothing. A RESTART that arrives while an
earlier one is still being handled is judged once that one is answered, and
data frames are counted in link order, from the previous RESTART. The data frames that the reset
engine sends after the first RESTART_ACK may already stand behind the repeat,
and a clear that waited for the buffers would erase them after they were
committed.

A link reset during the restart makes RESTART due again (design review,
section 5, R5-3). When the link goes down at the core (``link_fall``) while
``restart_pending`` is set, ``restart_sent`` is cleared, and the register
``restart_relink`` is set if a RESTART had been sent. The repeat is then
held while ``restart_relink`` is set and the link-up pass has not ended: in
the cycle in which the link is up at the core and ``link_up_seen`` is still
clear, while ``pend_linkup`` is set, and while ``mode`` is MODE_LINKUP. It
is loaded into the control-frame register in the first cycle after that pass
in which the register is free. ``restart_stamp`` is loaded at the repeat, so
``XCHG_TIMEOUT`` counts from it. A RESTART_ACK that arrives during the pass
ends the restart, and no repeat is sent, because ``send_restart`` is blocked
in the cycle of a RESTART_ACK and ``restart_pending`` then clears. Such a
RESTART_ACK is usually one that the partner had queued before the link reset
and sends first after link-up.

The registers of the rule are given below.

==================  =====  ===================================================
Register            Reset  Next state
==================  =====  ===================================================
``restart_sent``    0      set by ``send_restart``, cleared by the restart
                           timeout and by ``link_fall`` while
                           ``restart_pending`` is set
``restart_relink``  0      ``link_fall`` AND ``restart_pending`` in every
                           cycle in which ``restart_sent`` is set, held
                           otherwise
==================  =====  ===================================================

``restart_relink`` stays set after a RESTART_ACK has ended the restart
during the pass, until the next core reset. This is harmless, because
``send_restart`` needs ``restart_pending``, which only a core reset sets, and
the core reset clears ``restart_relink``. The partner counts its RESTART_ACK
as sent when it issues it into its control-frame register, since
``answered`` is set there, so a link reset that follows the issue makes the
next RESTART new to it even while the RESTART_ACK still waits in its
transmitter.

The first RESTART after a core reset is not held, because ``restart_relink``
is 0 then. Holding it would let a RESTART_ACK that crossed the core reset end
the new restart before any RESTART was sent. A RESTART_ACK can also cross a
core reset of the engine, so that the partner's answer to the previous
restart ends the new one. The hold does not cover that case.

The repeat is due whatever became of the RESTART. The segmenter writes
frames into the transmit FIFO whatever the link state, and the transmitter
keeps a whole frame in the FIFO through a link reset and drops only the rest
of a frame that the link reset cut (section 5.3). The partner takes a
RESTART as new if it has seen a link reset or a data frame since its last
answer. The cases are given below.

=======================  ========================================================
Case at the link reset   What follows
=======================  ========================================================
RESTART sent             The partner has it. If it answers after its own link
                         reset, the repeat is answered at once as a repeat.
                         If its answer was lost or delayed, see the RESTART_ACK
                         rows.
RESTART cut              The partner discards it (EOFa). The repeat is the only
                         RESTART it takes, and it clears once.
RESTART queued           The RESTART, whole in the control-frame register, the
                         segmenter or the transmit FIFO, leaves first after
                         link-up, and the repeat follows after the pass. The
                         partner is then still handling the first, or has
                         answered it with no data frame and no link reset
                         since, so it answers the repeat at once. It costs one
                         RESTART and one RESTART_ACK more, and the engine drops
                         the second RESTART_ACK. If the first answer arrives
                         during the pass, no repeat is sent.
RESTART_ACK received     The restart has ended, and the rule does not act.
RESTART_ACK cut          The repeat leaves after the pass. The partner takes it
                         as new and clears again. No data frame of the engine
                         is lost, but each open outgoing exchange of the
                         partner loses one retry.
RESTART_ACK in the pass  Queued at the partner and sent after link-up, it ends
                         the restart during the pass, and no repeat is sent.
RESTART_ACK late         Queued at the partner and delayed beyond the pass, it
                         arrives after the repeat has left. The partner takes
                         the repeat as new while data frames of the engine
                         stand behind it (see below).
=======================  ========================================================

The bound from the link being up at the core to the SOF of the repeat is
derived below, with ``MIN_GAP`` at 2, a credit free when the repeat reaches
the head of the FIFO, and at most 32 open outgoing exchanges.

=====================================  ============
Term                                   Core cycles
=====================================  ============
Edge after the synchronizer            1
Pass already running at link-up        0 to 259 + 12 *N*
Link-up pass, up to ``send_restart``   259 + 12 *N*
Segmenter, register to FIFO            3
Frames ahead, three of 11 words        50
Primitives in their gaps               15
Transmit FIFO and gap                  10
=====================================  ============

The first, third and last terms are those of section 6.5, and the pass ends
one cycle before ``send_restart``. The segmenter takes the control-frame register in the
cycle after it is loaded and writes a word a cycle through its output
register. No data frame can be ahead of the repeat, because of the restart,
and the segmenter serves the control-frame register before the ACK-frame
queue. The frames ahead are therefore the header-only frame on the link,
the one in the FIFO and the segmenter, and an answer to a partner RESTART
that takes the register first, each 9 words and 2 gap words at 1.51 core
cycles a word. In their gaps come at most 6 R_RDY, 3 BB_SC_r and 1 BB_SC_s.
The rest of a frame that the link reset cut is a header-only frame during
the restart and is dropped during the pass, so it adds nothing.

With no other pass the bound is 338 + 12 *N*, 722 cycles at *N* = 32. A
pass that was running at link-up adds what is left of it. This can be the
link-up pass of a link-up less than a pass earlier, or a restart pass, which
also runs ahead of a pending link-up pass. With a whole pass ahead the bound
is 597 + 24 *N*, within 1,024 cycles only up to *N* = 17 and 1,365 cycles
at *N* = 32. A BB_SC pass counts as a pass only while its ACK frames find
room in their queue. Without a free credit the repeat also waits for an
R_RDY of the partner, which can follow one maximum-size frame (788 cycles,
section 10.1).

The rule works with the others as follows.

- A second link reset before the repeat leaves ``restart_relink`` set,
  since ``restart_sent`` stays clear, and the next link-up pass holds the
  repeat again. A link reset after the repeat was loaded clears
  ``restart_sent`` and sets ``restart_relink`` again, and the repeat is
  then treated as a RESTART of the table.
- A core reset during the restart clears ``restart_relink`` and
  ``restart_sent``, sets ``restart_pending`` and empties the control-frame
  register, the segmenter and the transmit FIFO. The RESTART after the link
  reset that follows is the first of a new restart and is not held. A core
  reset short enough that the core sees the link up for a cycle, loads a
  RESTART and then sees it fall leaves that RESTART queued, and it is sent
  after link-up with the repeat after the pass, as in the table (design
  review, section 3, R3-5).
- A RESTART_ACK during the link-up pass ends the restart before the repeat.
  The pass marks nothing, because ``link_cut`` is loaded clear when the link
  falls during the restart, and no exchange of the engine has sent a frame
  since the core reset (section 6.5).
- An ACK that crosses the link reset is ignored while the restart is
  pending, as every received ACK is.
- The rule takes no part in BB_SC recovery. It acts only on a link reset,
  so a RESTART or RESTART_ACK lost without one (a CRC error, or an SOF that
  the receiver missed) waits for ``XCHG_TIMEOUT``. After a lost
  RESTART_ACK the partner answers the timeout's RESTART at once, since no
  link reset came between. After a lost RESTART it takes it as new.
- The restart timeout clears ``restart_sent`` before the RESTART is loaded
  again. A link reset between the two leaves ``restart_relink`` clear, and
  the RESTART after link-up is then not held. The hold also applies to the
  timeout's RESTART while ``restart_relink`` is set, and it lasts only while
  a link-up pass is pending or running, so it never holds a RESTART for
  longer than the passes of the bound above.
- Each link reset during the restart can cost each open outgoing exchange
  of the partner two retries (the link-up mark and a second clear), so
  several link resets in one restart can end such an exchange at any
  ``RETRY_LIMIT``.

The hold leaves one known open case, a RESTART_ACK delayed beyond the
link-up pass (design review, section 7, R7-1). A RESTART_ACK that the
partner issued before its own link went down waits behind the rest of a data
frame that the link reset cut at the partner, which its transmitter drops at
one word per link cycle after link-up too (up to 520 words, 783 core cycles,
section 6.5). If it reaches the engine after the pass, the repeat has left,
and the old RESTART_ACK then ends the restart. The engine's first data
frames follow the repeat in link order. The partner has seen a link reset
since its answer, so it takes the repeat as new. It waits for its receive
buffers, commits the data frames that are already there, clears the incoming
state of all 256 lines and drops its queued final ACKs and ACK frames. With
the pass at 259 + 12 *N* cycles, this needs more than about 170 words of the
cut frame left at link-up at *N* = 0 and 420 words at *N* = 32. A partner
that is sending a resend when it answers and a link reset in the few hundred
cycles before its RESTART_ACK leaves are both needed, so the case follows
only a link reset during a restart that itself follows a core reset. Closing
it needs a hold of at least 850 cycles after link-up, which needs a 10-bit
count and leaves only about 90 cycles against the bound, or a partner that judges a repeat by
the departure of its RESTART_ACK rather than by its issue.

The cost falls on the engine's exchanges that had a frame committed before
that clear. The partner takes the next frame of such an exchange as a new
exchange, and its early ACK with commit pointer 0 gives a resend from
``o_acked`` in the next round, so the partner writes the erased frames twice.
An exchange that was whole at the clear had its completion issued, and its
final ACK is dropped, so it is resent after ``XCHG_TIMEOUT``, and the
partner writes it twice and completes it twice. Each such exchange costs one
retry. At ``RETRY_LIMIT`` 1 each ends with status RETRY_LIMIT, although the
partner may have written and completed it. An exchange whose ``o_acked`` an
early ACK had moved past an erased frame before the clear never sends that
frame again, and ends with status RETRY_LIMIT after its last round.

The protocol model holds the rule and the hold. Its run in which the
RESTART_ACK arrives after the pass must stop on a deadlock, which is the
open case above. The model counts no words and resends nothing on either
timeout, so the restart of the timeout count at the repeat is checked by
the testbench alone. The commit-pipeline model holds none of the restart
state, since the rule adds no update of a context line. What the models
leave out is listed in Protocol and Commit Pipeline Models, section 4.

A repeat that the partner takes as new (after a cut or a late RESTART_ACK)
costs the partner's own open outgoing exchanges one retry each, as its first
clear did. The clear resends each waiting exchange in a new round and gives
``o_gap`` to each exchange still being sent that has a retry left, and an
exchange whose job is still queued is sent from frame 0 by that job at no
cost. With the link-up pass of the same link reset, an exchange of the
partner loses at most two retries to each link reset during the restart,
besides the one of its first clear. At ``RETRY_LIMIT`` 1 no resend is
possible. The second clear ends every waiting exchange of the partner with
status RETRY_LIMIT, even where the engine has written and completed it, and
an exchange still being sent gets no ``o_gap`` and ends at its timeout unless
its final ACK arrives. At ``RETRY_LIMIT`` 15, the largest value, an exchange
has rounds 0 to 14, and one link reset during the restart takes at most
three of its 14 retries. The engine's own restart has no retry limit, and
the repeat costs its exchanges nothing while none of them has sent a frame.

7. Outgoing exchanges
=====================

7.1 Descriptors
---------------

The descriptor fields are given in the interface document (Maitland-MLE
Interface, section 3). A descriptor fails its field checks when the offset or
the length is not a multiple of 8 bytes, when offset plus length exceeds
65,536, or when a reserved bit is set. It then takes no exchange and is
completed at once with status DESC_ERROR.

The source address of frame *n* is ``CACHE_BASE`` plus slot times 65,536 plus
offset plus 2,048 times *n*, and the partner writes it at ``REGION_BASE`` plus
the relative offset. Both base registers are aligned to 4 KB.

7.2 Ordering
------------

A descriptor whose byte range (slot times 65,536 plus offset, for length
bytes) overlaps an exchange in flight, or an older descriptor that is still
held, is held until that one completes, so two mirror writes to one partner
range land in order. Later descriptors that overlap nothing pass a held one.
The queue holds 4 descriptors and ``desc_ready`` is low while it is full.

7.3 Reads
---------

Reads are 16-beat INCR bursts of 64 bits that never cross a 128-byte boundary,
so a burst is shorter at the ends of a frame whose address is not aligned. A
read is issued only when its beats of buffer space are free, and up to five
are in flight. All reads use ID 0.

8. Registers and configuration
==============================

8.1 Register file
-----------------

The register map is given in the interface document (Maitland-MLE Interface,
section 6). The register file runs on ``clk_reg``.

8.2 Configuration held by the core
----------------------------------

The core keeps its own copy of every configuration register it uses. The copy
loads from the register file in every cycle while ``CTRL.CFG_VALID`` is set,
and holds while it is clear. ``CFG_VALID`` is set by software and cleared by
``rst_reg_n``, so a register reset alone leaves the engine running with its
last configuration. After a core reset the copy is invalid until it has been
loaded, and until then ``desc_ready`` is low and received data frames are
dropped with their R_RDYs.

The register reset is sampled on ``clk_reg`` through ``mle_sync``, and
``CFG_VALID`` and the other registers are cleared together at the third or
fourth ``clk_reg`` edge of the reset, over paths timed to ``clk_core``. The
copy therefore never loads a partly cleared register file.

``CTRL.LINK_ENABLE``, ``BB_SC_N``, ``MIN_GAP`` and ``CREDIT_TIMEOUT`` are used
in the link domain and are taken from the core's copy, so that they too hold
through a register reset. ``LINK_ENABLE`` crosses through a synchronizer. The
other three must be changed only while ``LINK_ENABLE`` is clear, and cross as
static signals.

8.3 Events and counters
-----------------------

Every event is counted in its own domain by a 16-bit wrapping counter and
crosses to the register clock as a toggle, a Gray count or a handshake, never
as a one-cycle pulse. Core counters are read over the timed path between the
related clocks, and link counters through Gray counts and ``mle_sync``.
The synchronizer of the link counts and the underrun count that
``IRQ_STATUS`` compares against have no reset, so a register reset alone
changes no count and raises no underrun interrupt.

9. Memories
===========

The eight SRAMs are the kit's 1RW+1R macros. Every SRAM input is driven from a
flop, and every SRAM output is captured in a flop with no logic in between.
The kit SRAMs give read data after the falling edge, so a read has half a
cycle, and the capture flops are placed beside the macro pins.

The memory map is given in the table below.

==========================  =====================================  ========================  ===================  ==================
Instance                    Macro                                  Contents                  Port 0 (RW)          Port 1 (R)
==========================  =====================================  ========================  ===================  ==================
``u_pay0`` to ``u_pay3``    ``sky130_sram_2kbyte_1rw1r_32x512_8``  receive payload, one      receive intake       AXI4 write reads
                                                                   frame each                writes
``u_ctx0``, ``u_ctx1``      ``sky130_sram_1kbyte_1rw1r_32x256_8``  outgoing and incoming     fill, write-back,    sweep reads
                                                                   words                     clear
``u_bmp``                   ``sky130_sram_1kbyte_1rw1r_32x256_8``  reassembly bitmaps        fill, write-back,    unused
                                                                                             clear
``u_ack``                   ``sky130_sram_1kbyte_1rw1r_32x256_8``  acknowledge and retry     fill, write-back,    sweep reads
                                                                   state                     clear
==========================  =====================================  ========================  ===================  ==================

The SRAM Liberty sets a 0.04 ns transition limit on the address and mask pins
that no cell can meet at the slow corner. The flow reads a run-time copy of
that view without the limit, and the SDC holds those pins to the 1.0 ns data
limit.

10. Budgets
===========

10.1 Line rate
--------------

A maximum-size frame is 521 words on the link (SOF, 6 header words, 512 payload
words, CRC and EOF). At the true word time of 18.8235 ns, a frame and a 2-word
gap take 523 words, or 787.6 core cycles, against the target of 790. A BB_SC_s
every 8 frames and a BB_SC_r every 8 R_RDYs add 0.25 word, giving 788.0 cycles.
A header-only ACK frame costs 11 words with its gap, so a separate final ACK
for every 2 KB exchange in both directions would take 804 cycles. Final ACKs
therefore ride in ``RX_ID``, and ACK frames appear only on errors and on an
idle link. A minimum gap of 6 words would take 793.6 cycles.

10.2 Read latency
-----------------

Within a frame the link drains one 64-bit beat every 2 x 18.82 / 12.5 = 3.01
core cycles. A read is issued when 16 beats of the 80-beat buffer are free, so
64 beats stand ahead of it, buffered or in flight, and they last
64 x 3.01 = 193 core cycles. A read therefore keeps line rate if its first
beat returns within 192 cycles of its request, which covers the stated maximum
of 180 cycles with 12 cycles to spare, and the 8-word transmit FIFO adds about
12 more. A 64-beat buffer with four bursts would give 48 x 3.01 = 145
cycles by the same count, short of 180.

At a frame boundary the next frame's reads are still in flight, because they
were issued only as the current frame freed space, so only about 16 of its
beats are buffered when its header could start. Waiting for 64 buffered beats
would cost about 145 cycles a frame (931.9 cycles a frame at 180
cycles of latency). The frame instead starts once its first beat is buffered,
64 of its beats have been buffered or requested, and a start wait has run out.
The read unit sets the wait on every read it issues to 174 - 3 *b* cycles,
where *b* is the read's first beat within the frame, so that the transmitter,
which reaches beat *b* about 10 + 3.01 *b* cycles after the frame starts,
never reaches a beat less than 184 cycles after its read was issued. The
unit test of the segmenter and read unit gives 787.4 cycles a frame at a
fixed latency of 180 and 190 cycles, and underruns from 195 cycles.

10.3 Receive drain
------------------

The drain of a payload buffer takes 512 cycles of port-1 reads for 256 beats,
plus the write-response latency, well inside the 3 x 787 cycles that the other
three credits cover.

10.4 Port budgets and derates
-----------------------------

The AXI4, descriptor and completion ports leave 12.5 - 5.6 - 0.4 = 6.5 ns
inside the block, so their first and last flops are placed within the north
band. The link ports leave 18.82 - 7.5 - 0.4 = 10.9 ns, and the AXI4-Lite
ports 25 - 12.5 - 0.4 = 12.1 ns.

Cell delays carry the end-of-life derate on top of the 5% OCV in every mode.
Late factors multiply (1.05 x 1.08 = 1.134), and early factors take the
smaller of the product and the difference (0.95 - 0.03 = 0.92). The SRAMs
have only typical views, so they get 1.10 x 1.08 = 1.188 late and
0.90 - 0.03 = 0.87 early. Nets get 1.05 and 0.95.

10.5 Port environment
---------------------

Every port faces a neighbouring block of the same chip, the cache fabric on
the north edge and the PCS on the south, with the chip integration's own
buffers at the boundary. Each input is therefore taken as driven by a
``sky130_fd_sc_hd__buf_4``, an ordinary mid-strength driver, and each output
as loaded by 10 fF, the input pins of a few cells and about 100 um of wire.
The same environment holds for the clock and reset inputs, whose trees begin
with their own buffers inside the block. The table below lists it by
interface.

====================================  ===========================  ==========
Interface                             Input driver                 Load
====================================  ===========================  ==========
Descriptor, completion, AXI4          ``sky130_fd_sc_hd__buf_4``   10 fF
AXI4-Lite                             ``sky130_fd_sc_hd__buf_4``   10 fF
Link                                  ``sky130_fd_sc_hd__buf_4``   10 fF
Clocks, resets, test and scan         ``sky130_fd_sc_hd__buf_4``   10 fF
====================================  ===========================  ==========

11. Unit interfaces
===================

11.1 Conventions
----------------

Every internal channel is a valid/ready handshake unless it is marked as a
pulse or a level. Signals are named from the producer's point of view at the
top level (``mle``), which wires the units together and holds the eight SRAM
wrappers, so that each SRAM port is driven by exactly one unit. Every SRAM input
comes straight from a flop of the unit that drives it. The wrappers hold the
read capture flops, which load only in the cycle after a read. Read data is
therefore in the capture flops two clock edges after the unit's request flops
were loaded.

11.2 Between the core units
---------------------------

The channels between the descriptor queue, the segmenter and the retransmit
unit are listed in the table below.

=====================  =================  ===============================================
Channel                From, to           Payload
=====================  =================  ===============================================
``xchg``               desc_q to rtx      ``entry[4:0]``, ``frames[5:0]``: a new exchange
                                          for table entry ``entry``
``job``                rtx to seg         ``index[7:0]``, ``gen[7:0]``, ``entry[4:0]``,
                                          ``first[5:0]``, ``frames[5:0]``, ``round[3:0]``:
                                          send frames ``first`` to ``frames - 1``
``sent``               seg to rtx         ``index[7:0]``, ``gen[7:0]``: the last frame of
                                          a job is in the transmit FIFO
``rderr``              seg to rtx         ``index[7:0]``, ``gen[7:0]``: a read of the
                                          exchange failed
``done``               rtx to desc_q      ``entry[4:0]``, ``status[2:0]``, ``ox_id[15:0]``,
                                          ``frames[5:0]``: the exchange is over, free the
                                          entry and issue its completion
``fack``               rtx to seg         ``ox_id[15:0]``: a final ACK with no error is due
``ackf``               rtx to seg         ``ox_id[15:0]``, ``pointer[5:0]``, ``round[3:0]``,
                                          ``final``, ``error``: send an ACK frame
``ctlf``               rtx to seg         ``kind``: send RESTART (0) or RESTART_ACK (1)
``data_hold``          rtx to seg, level  send no data frame (restart not yet answered)
``icpl``               rtx to cpl         ``data[63:0]``: an incoming completion record
``table``              seg to desc_q,     ``entry[4:0]`` in, ``slot[15:0]``,
                       combinational      ``offset[15:0]``, ``length[16:0]`` out
=====================  =================  ===============================================

The retransmit unit is the only client of the hot contexts outside the receive
path, so it allocates exchanges, applies received ACKs, and issues final ACKs,
ACK frame requests and incoming completions for the whole core. The receive
intake, commit and AXI4 write units reach the hot contexts through
``mle_ctx`` directly, and their interfaces to it and to ``mle_rtx`` are
internal to that group.

11.3 Between the core and the link
----------------------------------

The signals that cross between the core and link clocks are listed in the table
below. Each is synchronized in the unit that reads it.

=====================  ====================  ======  ========================================
Signal                 From, to              Kind    Meaning
=====================  ====================  ======  ========================================
transmit FIFO          seg to ltx            FIFO    36-bit words (section 5.3)
receive FIFO           lrx to rx_in          FIFO    36-bit words (section 5.3)
``core_ready``         core to link          level   core out of reset, contexts cleared and
                                                     configuration loaded
``rx_empty``           core to link          level   no receive payload buffer is occupied
``rrdy_count[2:0]``    core to link          Gray    count of released buffers whose R_RDY
                                                     is due, one step a core cycle at most;
                                                     not advanced while the core sees the
                                                     link down
``link_up``            link to core          level   link state UP
``lost_toggle``        link to core          toggle  BB_SC_s found a lost frame
``link_enable``        reg to link           level   ``CTRL.LINK_ENABLE``
link configuration     reg to link           static  ``BB_SC_N``, ``MIN_GAP``,
                                                     ``CREDIT_TIMEOUT``
=====================  ====================  ======  ========================================

11.4 Registers, configuration and events
----------------------------------------

``mle_regs`` holds the register file on ``clk_reg``, the core's configuration
copy and the core event counters on ``clk_core``, and the link event counters
on ``clk_link`` with their Gray counts. Units report events to it as one-cycle
pulses (with a count where several can happen at once) in their own clock.

The configuration copy gives the core ``cfg_loaded`` (the copy has been loaded
since the last core reset), ``region_base[39:12]``, ``cache_base[39:12]``,
``local_id[23:0]``, ``partner_id[23:0]``, ``xchg_timeout[6:0]`` and
``retry_limit[3:0]``.

12. Floorplan
=============

12.1 Outline
------------

The outline is 3:1, with the PCS neighbour on the south long edge and the
cache fabric on the north. The core area is the standard-cell area plus the
1.901 mm2 of the eight SRAMs (4 x 683.1 x 416.54 um plus
4 x 479.78 x 397.5 um), divided by the starting utilization of 0.45. With
the planned 0.46 mm2 of cells this gives 5.25 mm2, or a core of about 3,970
by 1,323 um. The outline is computed from the area of the netlist
synthesized at RTL freeze, which gives a die of 4,074.22 by 1,373.60 um
(5.596 mm2) and a core of 4,053.98 by 1,351.84 um. It is a constant of the
floorplan, and the locked limits hold the die area to it. The margin
between die and core is 22 sites at the sides and 4 rows at the top and
bottom, for the pins and the ends of the supply straps.

12.2 Macro strip
----------------

The eight SRAMs stand in one east-west strip across the middle of the core,
turned by 90 degrees. Unturned they would need 4,651 um of width, more than
the core has. Turned they take 4 x 416.54 + 4 x 397.5 = 3,256 um, which
leaves nine channels of about 88.6 um on the final core, one at each end
included, because every side of a macro carries pins. The payload buffers (683 um tall when turned) stand in
the east half under the AXI4 write logic, turned so that port 0 faces the
south band and port 1 the north band. The context SRAMs (480 um tall) stand in
the west half under ``mle_ctx``, turned so that their read-write port faces
the north band. The strip leaves a south band of about 320 um and a north band
of about 320 um beside the payload buffers.

12.3 Bands and pins
-------------------

The south band holds the link units, the link side of both FIFOs and the
receive intake, which writes port 0 of the payload buffers. The north band
holds the AXI4 units, the segmenter, commit, hot contexts, retransmit,
completions and registers. Only the 36-bit transmit FIFO data, the receive
header fields and the context data pins cross the strip, all through the
channels. The capture flops of every SRAM read port are placed in the channel
beside its pins, and soft blockages keep other logic out of the channel
mouths.

North pins are grouped from west to east as AXI4-Lite, descriptor, completion
and AXI4, over the units that use them. The link pins sit on the south edge
under the payload buffers. Signals use li1 to met4, and power runs on met4 and
met5.

12.4 Spare cells
----------------

The layout holds spare cells for metal-only changes. They stand in fixed
clusters of two rows on a grid over the standard-cell area, in both bands
and in the nine channels, and never in an SRAM keep-out or a channel mouth.
A point of the rows has a cluster within 150 um (Manhattan), and the regions
of the retransmit, commit and credit units have one within 100 um. The
clusters are placed right after the well taps, before global placement, so
the placer works around them. They take 27,916 um2, which raises the
starting utilization from 45.0% to 45.5%. Their plan is given in section 14.

13. Power and clock structure
=============================

13.1 Power grid
---------------

The standard-cell rails are joined by met4 straps running north-south and met5
straps running east-west, and met5 alone crosses the SRAMs. The turned SRAMs'
rings run east-west on met4, and the met5 straps over them connect to those
sides. The block's supply pins are the met5 straps at the west and east edges,
where the chip grid continues them, and static IR drop is computed with those
ends as the sources and 5 mW for each SRAM. The limit is 3% for each rail.

13.2 Clock trees
----------------

Each clock has its own tree. From the port to the last level above the leaf
buffers, every clock net of ``clk_core``, ``clk_reg`` and ``clk_link`` is
routed on met3 and met4 at double width, and the three clock pins are on met4.
A trunk net is a clock net reached from the port through buffers, inverters
and clock gates that drives no flop and no SRAM clock pin.

The ``clk_core`` pin stands at the middle of the north edge, above the
central channel of the SRAM strip. Every driver of the tree is also a branch
point. No stage above the taps may show more than 0.45 ns of slew at any of
its loads at ss_100C_1v60 with the kit's maximum RC. Every load of such a
stage is the input of a clock cell, which is held to the 0.5 ns clock limit
like any clock pin, and the 0.05 ns below it is the margin for placement.
The timer holds only register clock pins to the constraints' clock limit,
so the stages above the taps are judged by ``make head_slew``. The
levels are:

- two ``clkbuf_16`` pin buffers, one for each band, each driving the trunk
  to the top of the channel;
- four ``clkinv_16`` central drivers there, one for each quarter of the
  core;
- ``clkinv_16`` heads, each driving up to two band drivers, at the top of
  the channel for the north band and at its bottom for the south band. A
  head whose farthest band driver is more than 1,000 um away moves out along
  its band, by half of that distance less the run of its central driver (no
  run in the north band, the channel's length in the south band), so that
  the wire from the central driver to the farthest band driver is shared
  between the two nets;
- ``clkinv_16`` band drivers, each driving up to four sector drivers within
  1,000 um along its half band;
- ``clkinv_16`` sector drivers among their taps, up to 16 within 800 um;
- taps, each driving up to 14 gate copies or leaf buffers within 280 um, a
  ``clkbuf_16`` where the estimated load exceeds 0.06 pF and a ``clkbuf_8``
  below it;
- at the last level either a copy of a clock gate (``sdlclkp_4``), driving at
  most six of its flops within 100 um, or a leaf buffer driving at most
  twelve free sinks within 120 um, a ``clkbuf_4`` up to an estimated
  0.030 pF and a ``clkbuf_8`` above it.

The reach of a head follows from the slew limit. With the sign-off's
extraction and the kit's maximum RC, the double-width trunk nets carry
about 0.21 fF per um, and a ``clkinv_16`` input takes 0.038 pF. Heads that
are not moved read 0.30 ns at the farthest load at 0.28 pF, 0.43 ns at
0.37 pF and 0.54 ns at 0.44 pF, the last on 1,770 um of spine to two band
drivers. To stay within 0.40 ns at the far load, which leaves 0.05 ns of the
stage limit to placement, a net may carry about 0.35 pF, or 1,300 um of
wire with two inverter inputs. A head within 1,000 um of its band drivers
needs no move. A farther one shares the run with its central driver, so in
the north band neither net exceeds half of the 2,000 um from the channel to
the core's end, and in the south band, where the central driver also
carries the 760 um channel run, each net gets about 1,400 um at the
farthest band drivers that the core allows and 1,100 um at those of the
current placement. The central drivers are split between two pin buffers,
because four ``clkinv_16`` inputs on one pin net raise its load from 0.148
to 0.233 pF and make the latest sink 0.11 ns later.

Groups at each level are grown from the westmost free item by the item
nearest to the group's centre, as long as the group keeps to its count and
span. The flops of one gate are spread over 300 to 1,500 um, interleaved
with other gates' flops, because each sits beside the logic of its bit. So
ahead of detailed placement the flops of each gate are grouped in the same
way over 200 um, and each flop is moved half way to its group's centre,
19 um on average, which the detailed placer then legalizes. The tree then
needs 2,320 gates and copies. Every copy takes the gate's enables, and the
enable nets are buffered to hold the 1.0 ns data transition limit.

Most of the tree's power is spent at the full clock rate in the three lowest
levels. A copy's latch takes about 2.3 uW at each clock edge even while it
is closed, and its output switches only with its enable (2.2% of the cycles
on the workload, weighted by flops). Copies are therefore as few as the
150 ps clock-pin slew at the typical corner allows, which a ``sdlclkp_4``
holds up to about 0.045 pF. Smaller gate cells spend about the same energy in
the latch, so they save nothing. Leaf buffers are the smallest cells that
hold the clock-pin slew, because the internal energy of a ``clkbuf_16`` is
about five times that of a ``clkbuf_4``. Taps are ``clkbuf_16`` above
0.06 pF all the same, because ``clkbuf_8`` taps into the longer tap nets of
this tree take the latest sink over 3.5 ns with the kit's maximum RC.

A branch that the clock reaches early gets a delay cell at its input, from
the heads down, so that one cell serves a whole early branch. A branch is
padded to within 0.15 ns of the latest sink, which leaves 0.45 ns of the
skew limit to routing and the corners.

The table below gives the stage budget at ss_100C_1v60 with the late
derates (1.134 on cells, 1.05 on wires), from the kit's Liberty tables with
0.21 fF/um and 0.09 ohm/um of double-width wire down to the taps and
0.15 fF/um below them, and an estimate of each level's power at
tt_025C_1v80 from the Liberty energy tables at 80 MHz. Each level is taken
at its largest group of a routed tree of this floorplan with the spare
cells, with that tree's counts, so the power figures are upper bounds. The
port driver is the ``buf_4`` that the constraints assume.

==============  =============  =====  ======  =======  =======  ==========  ========  ======  ========
Level           Cell           Count  Fanout  Wire um  Load pF  Slew in ns  Stage ns  Sum ns  Power mW
==============  =============  =====  ======  =======  =======  ==========  ========  ======  ========
Port driver     ``buf_4``          1       2       40    0.023       0.010     0.249   0.249
Pin buffer      ``clkbuf_16``      2       2      520    0.186       0.124     0.499   0.748      0.13
Central driver  ``clkinv_16``      4       2     1000    0.287       0.301     0.451   1.199      0.32
Half-band head  ``clkinv_16``      8       2     1100    0.308       0.318     0.460   1.659      0.68
Band driver     ``clkinv_16``     14       4      900    0.342       0.320     0.512   2.171      1.32
Sector driver   ``clkinv_16``     37      16     1100    0.350       0.377     0.528   2.699      3.57
Tap             ``clkbuf_16``    241      14      400    0.140       0.367     0.559   3.258     12.18
Gate copy       ``sdlclkp_4``   2261       6      100    0.025       0.238     0.491   3.749      7.56
Leaf buffer     ``clkbuf_8``     457      12      200    0.050       0.238     0.424   3.681      9.14
==============  =============  =====  ======  =======  =======  ==========  ========  ======  ========

A path that met the largest group at every level would reach its sink at
3.749 ns. No path of the built tree does, because the large groups lie in
different branches and the balance pads only early branches. The insertion
limit is therefore judged on the routed tree. The tree on which the table
is based has its latest sink at 3.294 ns, against the 3.5 ns limit. The
power estimate leaves out the delay cells and the ``clk_reg`` and ``clk_link``
trees. The tree stage's own power run gives the whole clock network
(``make clock_power``). The table is printed by ``flow/clock_budget.py``
from the Liberty files (``make clock_budget``).

Skew is the spread of arrival times over the core sinks (flops and SRAM
clock pins) at each corner, measured on the routed database with the
corner's own extraction (the kit's maximum RC at ss_100C_1v60, its minimum
at ff_n40C_1v95) and the derates set to one, and must be 0.6 ns or less.
Insertion delay is the latest arrival at the slow corner, with its
extraction and the late derate, and must be 3.5 ns or less. The derates alone add about 0.5 ns between sinks whose clocks share
only the root, and that part is paid in the timing checks.

The ``clk_reg`` tree serves the register file in the north-west, and the
``clk_link`` tree serves the south band.

14. Spare cells
===============

14.1 Plan
---------

The layout holds spare cells, so that a change of a few tens of gates can
be made in metal alone. Within the reach of any one point of the retransmit
unit there are about five clusters, some 55 logic cells, so a change of that
size can be made in metal where it is needed. A change of 193 gates, the
size of the link-up resend change (about 290 spare cells once mapped to the
mix, and 140 repair cells), is beyond the spares near any one point. It
would draw cells from 350 to 600 um away, and repair buffers from over a
millimetre, so it stays an all-layer change. Each cluster has its own tie
cell ``spare_cN_tie``, which drives the nets ``spare_cN_lo`` and
``spare_cN_hi``, and its cells are named ``spare_cN_FUNCTION_I`` (for
example ``spare_c12_nand2_0``), where ``N`` numbers the cluster and ``I``
the cells of one function in it. ``flow/spare_cells.tcl`` places them at the
end of the tap-cell step. It finds the rows, the SRAMs and the channel-mouth
blockages in the database, and takes every mix, reach and region from the
floorplan settings. The clusters are of three kinds:

- grid clusters with the general mix, on a grid fitted to the core, each
  moved north or south out of an SRAM keep-out or a channel mouth to the
  nearest row with room;
- gap clusters with the general mix, wherever the grid leaves a point of the
  rows beyond reach, at the band edges and in the channels;
- control clusters with the control mix, wherever a point of a control
  region is beyond its shorter reach.

Spare flops are then added, one at most to a cluster, until every point of
the rows has a flop within 300 um, and every point of a control region one
within 150 um.

14.2 Mix
--------

The mix is based on the cells of the link-up resend change and of the
flow's repairs. The change adds 335 cells to a final netlist of 62,004
cells, giving 62,339, and removes or changes none. The added cells are
grouped by function below.

=========================  =====  ==========================================================
Cells of the change        Count  Masters
=========================  =====  ==========================================================
AND-OR and OR-AND gates      101  ``a22o_1`` 68, ``a221oi_1`` 14, ``a21oi_1`` 8, ``a22oi_1`` 3,
                                  eight others
Two-input gates               47  ``nand2``, ``nor2``, ``and2``, ``or2`` and inverted-input forms
Three- and four-input         24  ``nor3``, ``or3``, ``nand3``, ``nand4``, ``or4``, ``nor4`` and
gates                             inverted-input forms
XOR and XNOR gates            16  ``xor2_1`` 13, ``xnor2_1`` 3
Inverters                      6  ``inv_1`` 5, ``inv_2`` 1
Scan flop                      1  ``sdfrtp_1`` (``link_cut``)
Repair buffers               129  ``buf_2`` 69, ``buf_1`` 35, ``buf_4`` 11, ``buf_6`` 9,
                                  ``buf_12`` 2, ``clkbuf`` 3
Repair inverters              11  ``inv_2`` 9, ``inv_4`` 1, ``inv_6`` 1
=========================  =====  ==========================================================

Three of the logic cells (``xnor2_1``, ``or3_1``, ``inv_1``) come from two
cones that the repair rebuilt. With that inverter counted among the repair
cells, the change has 193 gates and 141 repair cells.

A routed database of the design with that change holds 9,954 buffers and
inverters of the flow's design and timing repairs (8,203 ``rebuffer``, 1,635
``load_slew``, 34 ``max_cap`` and 82 antenna buffers), besides 2,444 hold
cells and 552 port buffers. Of these 9,954, 60% are of drive strength 1 or 2
and 24% of strength 4 (``buf_4`` 1,339, ``inv_4`` 791, ``clkbuf_4`` 192,
``clkinv_4`` 82). Of the change's 140 repair cells, 91% are of strength 4 or
less.

The two mixes are given below. A metal-only change cannot resize a cell, so
each gate is of the smallest drive that reaches 150 um of wire within the
1.0 ns data limit (section 14.3). That is drive 1 for ``nand2_1``,
``a22o_1`` and ``mux2_1``, whose outputs are strong, and drive 2 for the
gates with stacked p-devices (``nor2``, ``a21oi``, ``o21ai``, ``xor2``),
whose drive 1 reaches only 106 to 126 um. A general cluster also holds a
delay cell, because the only hold repair that a metal-only change can make
is a cell added in a path, and a ``buf_4`` adds only 0.07 to 0.09 ns at
ff_n40C_1v95 against about 0.38 ns for a ``dlygate4sd3_1``. The control mix
takes a second ``a22o_1``, the change's most used cell, and no buffer or
delay cell, since a general cluster is never more than 150 um away.

=================  ========  ========  =========  ==============================================
Cell               General   Control   Area um2   Reason
=================  ========  ========  =========  ==============================================
``nand2_1``        2         2         3.754      two-input gates (24% of the change's gates),
                                                  which with inverters also make the three- and
                                                  four-input functions (12%)
``nor2_2``         2         2         6.256      the same
``inv_2``          2         1         3.754      inverters, and a small buffer stage
``a21oi_2``        1         1         8.758      AND-OR gates, the change's largest family (52%)
``o21ai_2``        1         1         8.758      OR-AND gates
``a22o_1``         1         2         8.758      68 of the change's 193 gates
``mux2_1``         1         1         11.261     a two-way select, which ``a22o_1`` served in
                                                  the change
``xor2_2``         1         1         16.266     XOR and XNOR gates (8%)
``buf_4``          1         0         7.507      repair buffer, 84% of the flow's and 91% of
                                                  the change's being of strength 4 or less
``dlygate4sd3_1``  1         0         10.010     hold repair
``conb_1``         1         1         3.754      tie cell
=================  ========  ========  =========  ==============================================

A general cluster thus holds 14 cells in 102.59 um2 and a control cluster
12 cells in 90.09 um2, tie cells included. Spare flops are ``sdfrtp_1``
(31.28 um2), the scan flop with reset that the scan swap gives a
``dfrtp_1`` and that the link-up resend change used.

14.3 Reach and grid
-------------------

The reach is the length of wire that every spare gate drives at the slow
corner within the data transition limit of 1.0 ns, less a third for the
route's detours. Wire capacitance is taken from the kit's maximum
extraction rules (``rules.openrcx.sky130A.max.calibre``) at minimum spacing
with neighbours on both sides, about 0.23 fF/um on met2 and met3, because a
spare's one wire may run between neighbours all the way. Two typical input
pins take 0.005 pF. The table below gives, from the kit's tables at
ss_100C_1v60 and an input transition of 0.63 ns, the load at which each
cell's slower output transition reaches 1.0 ns, the wire that this leaves,
and the transition at 150 um of wire.

=================  ============  ===========  ==================
Cell               Load at       Wire at      Transition at
                   1.0 ns, fF    1.0 ns, um   150 um, ns
=================  ============  ===========  ==================
``a21oi_2``        51.4          202          0.78
``xor2_2``         52.8          208          0.77
``o21ai_2``        53.5          211          0.76
``nor2_2``         56.9          226          0.71
``nand2_1``        62.7          251          0.64
``a22o_1``         65.9          265          0.61
``dlygate4sd3_1``  66.3          267          0.61
``mux2_1``         71.9          291          0.56
``sdfrtp_1`` (Q)   76.5          311          0.53
``inv_2``          139.3         584          0.35
``buf_4``          233.1         992          0.20
``a21oi_1``        29.4          106          1.31
``xor2_1``         29.9          108          1.29
``nor2_1``         34.0          126          1.15
=================  ============  ===========  ==================

The weakest gate of the mix, ``a21oi_2``, reaches 202 um, so the reach is
taken as 150 um, and a route up to a third longer than the Manhattan
distance still meets the limit. The last three rows are the drive-1 forms,
which would miss the limit at 150 um. The repairs of the flow keep a 35%
slew margin for the difference between their estimate and the sign-off's
extraction. A metal-only change is judged on the extracted wires by the
sign-off itself, so the reach is held to the limit. The spare flop's ``Q``
reaches 311 um, which gives the flops' reach of 300 um.

A point is counted as reached from a cluster's centre if the Manhattan
distance is within the reach and one of the two L-shaped routes between them
passes no SRAM. Clusters stand on a diamond grid, rows 135.2 um apart and
points 279.6 um apart along a row, every second row shifted by 139.8 um. No
point of such a grid lies farther from a grid point than the mean of the two
spacings, 137.5 um. The script fits the grid to the core with that mean
within 140 um, and checks the rows on a 10 um sample grid against the same
140 um, so that a point between samples is within 150 um. On an unbounded
plane this grid needs one cluster for each 39,200 um2 (2 x 140 x 140), about
90 for the 3.52 mm2 of rows. The band edges beside the SRAMs and the nine
channels take the rest. The control regions are covered in the same way at
100 um, more than twice the density of gates, and flops at 300 um over the
core and at 150 um in the control regions, since a flop is needed far less
often than a gate (one in the 335 cells of the link-up resend change) and
costs a clock pin at the full rate. The data that a used spare flop takes
from farther than 150 um needs a spare ``inv_2`` or ``buf_4`` on the way,
because the driving gate may be weak.

The control regions are based on a routed placement of the design without
spare cells. The cells of each unit whose instance names carry its prefix
(mostly registers) are counted in 100 um squares of its final DEF, and the
squares with five or more are joined into the boxes below, which the unit
picture of ``runs/mle_units.png`` also shows.

=====================================  ====================  ==========================
Region                                 Box (um)              Named cells in it
=====================================  ====================  ==========================
``u_rtx``, south band and the channel  1100 200 1900 800     805 of 1,438
between ``u_bmp`` and ``u_ack``
``u_rtx``, north band                  900 900 1800 1300     570 of 1,438, and 47 of
                                                             ``u_commit``'s 254
``u_commit``, channel between          900 600 1100 900      60 of 254
``u_ctx1`` and ``u_bmp``
``u_commit``, north band over          1900 1000 2400 1200   94 of 254
``u_pay0``
``u_credit``, channel between          1900 500 2100 1100    118 of 119
``u_ack`` and ``u_pay0``
=====================================  ====================  ==========================

14.4 Count, area and utilization
--------------------------------

The clusters are counted below as the script places them in the layout on
which the plan is sized. No spare cell stands in an SRAM keep-out or a
channel mouth. The coverage is measured by the script from the placed cells
on every row, and no point of the rows is beyond 150 um of a cluster or
300 um of a flop.

====================  ========  =====  =====  =========
Kind                  Clusters  Cells  Flops  Area um2
====================  ========  =====  =====  =========
Grid, general mix          142  1,988             14,568
Gap, general mix            31    434              3,180
Control mix                 75    900              6,757
Flops                             109    109      3,410
Total                      248  3,431    109     27,916
====================  ========  =====  =====  =========

The grid covers the whole core. Its points that fall in the SRAM strip
are moved to the strip's edges, so about 50 grid clusters stand at SRAM
edges, and the gap clusters close what the grid leaves at the band edges
and in the channels. The 27,916 um2 are 3.4% of the 829,752 um2 of the
function's standard cells in the routed database, and 5.0% of the
563,105 um2 synthesized. That is above the usual 1 to 3%, because
the gates with stacked p-devices are of drive 2 and each general cluster
holds a delay cell (section 14.2).

The function's cells and the spare cells of that layout are counted apart
below. Taps and fill are left out, and the routed function cells include the
clock tree, the repair, hold and port buffers and the antenna diodes.

=========================  ==============  =========  ===========  =========
Stage                      Function cells  Area um2   Spare cells  Area um2
=========================  ==============  =========  ===========  =========
Synthesis                          44,877    563,105            0          0
Routed                             63,193    829,752        3,431     27,916
=========================  ==============  =========  ===========  =========

The outline is that of section 12.1. The starting utilization, the
synthesized cells and SRAMs over the core, is 45.2% without the spare cells
and 45.7% with them, both within the target of 45% and the utilization
check's two points. The floorplan check's own figure, the placed cells
without taps, spare cells and the timing-driven placement's buffers over
the core, is 47.1%. It is 48.1% with those buffers and 48.6% with the spare
cells too. The check holds the figure without them to its three points,
because the core was sized for the function, and prints the others, which
are over the 48% that the tolerance allows.

14.5 Connections and repairs
----------------------------

The connections of the spare cells are listed below. Every cell of a
cluster is tied by the cluster's own tie cell. A cluster spans 13 to 75 um,
so its tie nets stay short.

=============  ==============================  ================================================
Pin            Spare gate or buffer            Spare flop (``sdfrtp_1``)
=============  ==============================  ================================================
Data inputs    ``spare_cN_lo``                 ``D`` on ``spare_cN_lo``
``RESET_B``                                    ``spare_cN_hi``
``CLK``                                        a ``clk_core`` leaf buffer
``SCE``                                        the ``scan_en`` tree
``SCD``                                        the previous flop of its chain
Output         open                            ``Q`` to the next flop's ``SCD``, through hold
                                               or repair buffers where the flow put them
=============  ==============================  ================================================

Gates, buffers, tie cells and tie nets are marked ``dont_touch`` as they
are created, so that no repair, buffer removal or resizing of the flow
changes them. The spare flops are marked at the start of the post-tree hook,
after the clock tree script and the scan stitch have connected them and
before the timing repair, because a ``dont_touch`` cell refuses any change
of its connections (ODB-0370). Each tie cell keeps a free site on each side
inside its cluster, and the tap-cell step sets the ``conb_1`` padding for
rule npc.2 as the later hooks do.

A metal-only change that uses a spare first clears its ``dont_touch`` mark
and that of the tie net it leaves, then moves its inputs from the tie nets
to the new logic and connects its output. A spare flop keeps ``CLK``,
``SCE``, ``SCD`` and its ``Q`` to the next scan input, so its chain stays
whole, and takes new loads on ``Q``. A register with a reset moves
``RESET_B`` from ``spare_cN_hi`` to the core reset net, which adds a
recovery and removal check, and a reset value of 1 needs an inverter on
``D`` and on ``Q``. The change lists the spares that it used, and the spare
check (section 14.7) must then hold every other spare to the listing and
the used ones only to their place. A used spare flop changes what its chain
captures, so the scan patterns are generated again. Timing repair in metal
is limited to the spare ``buf_4``, ``inv_2`` and delay cells near the
change, because no cell can be resized and a weak gate can only be helped by
a buffer of its own cluster.

14.6 Spare flops, clock and scan
--------------------------------

Spare flops are clocked from the ``clk_core`` tree and stitched into the
scan chains. Their ``CLK`` pins are put on the ``clk_core`` port net at
creation, so the clock tree script hangs them on leaf buffers like every
ungated flop, and the scan stitch orders them by location like every other
flop. A metal-only use of a spare flop then needs no change to the clock
tree, which is the part of the layout hardest to rebalance in metal, and
the flop and its chain stay tested. Note that a change to a unit on
``clk_link`` or ``clk_reg`` that needs a flop is beyond the spares, while
their gates serve every unit.

The cost is a clock pin at the full rate for each spare flop. From the
tt_025C_1v80 Liberty of ``sdfrtp_1``, the ``CLK`` pin takes 0.0181 pJ at a
rising and 0.0292 pJ at a falling edge (at an input transition of 0.12 ns)
and has 2.44 fF, so it spends 3.8 uW internally and 0.6 uW in switching at
80 MHz, 4.4 uW a flop and 0.48 mW for the 109 flops. A spare flop with no
core flop within the leaf span of 120 um also takes a leaf buffer of its
own. The tree of the layout on which the plan is sized has 457 leaf
buffers, against 407 without spare cells, and the clock network power of
the whole design is given by the sign-off (README).

The stitch treats a spare flop, whose ``D`` is tied, as the first stage of
a synchronizer, so no chain ends on one. The chain lengths with the spare
flops are given below, beside those without them, as traced from the
routed netlists.

=====  ============  =================  =================
Chain  Clock         No spare flops     With spare flops
=====  ============  =================  =================
0, 1   ``clk_core``  2,451 each         2,469 each
2      ``clk_core``  2,452              2,470
3, 4   ``clk_core``  2,451 each         2,469 each
5      ``clk_core``  2,451              2,470
6      ``clk_link``  807                807
7      ``clk_reg``   505                505
Total                16,019             16,128
=====  ============  =================  =================

The spare flops lengthen the longest chain, and so a scan load, by 18
shift cycles.

14.7 Listing and check
----------------------

``make spare_view`` writes ``views/mle_spare_cells.txt`` from the final DEF,
with each spare cell's name, master, lower-left corner in um and
orientation. ``make spare_check`` holds a later database to the same listing
written from the floorplan. Every planned cell must stand at its place, with
its orientation and master, fixed and ``dont_touch``. The inputs of every
gate and buffer must be on their cluster's tie cell, and their outputs
open. The tie nets must be ``dont_touch`` and tie their own cluster alone.
Every flop must have ``CLK`` on a ``clk_core`` leaf buffer, ``SCE`` driven
from ``scan_en``, ``SCD`` on a chain and ``Q`` feeding the next scan input
alone. No spare cell may be missing from the listing or added to it. The
check runs among the checks of the routed design, and ``make
spare_check_bad`` must see it fail on one cell moved by one site in a copy
of the database.
