===============================
First top-level bench runs
===============================

1. First run
============

The first run of the ten bench runs on the integrated RTL passed four
(link_errors, axi_errors, overlap, commit_race) and failed six. The sign-off
check printed, among others::

   fail run/test=latency,seed=7: ... OX_ID 0101 frame 0 in slot 0711, exchange in slot 00000701
   fail run/test=restart,seed=10: ... OK completion out tag=1001 slot=0901 ox_id=0100
        frames=8 status=0 before all its frames were sent
   fail run/test=resets,seed=2: BENCH FAIL watchdog ... traffic not done within 30000 core cycles

2. Causes and fixes
===================

- Resends of finished exchanges (workload, timeouts, latency). The pass of the
  retransmit unit that follows a link-up marked every open exchange, also
  those allocated before the first link-up, for a resend once their last
  frame was sent. Such a resend could still be queued when the final ACK
  freed the exchange's table entry, and the segmenter then read a reused
  entry and sent a frame of the old exchange with a new slot. The link-up
  pass now resends only exchanges whose frames were all sent, a queued job of
  an ended exchange is dropped, and an exchange whose job the segmenter holds
  keeps its entry until the job is reported sent (specification, sections 6.3
  and 6.5).
- Stale final ACKs after a core reset (restart). The reset engine reuses
  OX_IDs, and the partner's pending final ACK completed a new exchange. ACKs
  are now ignored until RESTART_ACK, and an engine answering RESTART drops
  its queued ACKs first (section 6.7).
- No recovery after a link reset alone (resets). Clearing both FIFO sides
  left the receive intake waiting in the middle of a frame with its buffer
  occupied, so the link never reset. The intake now abandons a frame cut
  short when the link goes down. A core reset also cut a frame in the
  transmit FIFO, which the transmitter took for an underrun and then dropped
  the RESTART frame as the rest of it. A frame cut by a FIFO reset now ends
  with EOFa without that (section 5.3).
- The register reset alone cleared ``LINK_ENABLE``, which now comes from the
  core's configuration copy with the other link settings (section 8.2).
- The bench counted DESC_ERROR records in ``CNT_OUT_DONE`` and allowed the
  register port three cycles after its reset; both now follow the interface
  document, section 5 and section 6.

3. Result
=========

The table below compares the two runs.

=============  ===================  ===================
Run            First run            After the fixes
=============  ===================  ===================
workload       fail                 pass
resets         fail                 pass
link_errors    pass                 pass
timeouts       fail                 pass
axi_errors     pass                 pass
overlap        pass                 pass
latency        fail                 pass
registers      fail                 pass
commit_race    pass                 pass
restart        fail                 pass
=============  ===================  ===================

After the fixes the workload gives ``FIGURE tx_frame_cycles 787.4`` and
``FIGURE rx_frame_cycles 787.4`` against the goal of 790, and the ten runs
take 33.5 s together in the simulator. The mutation check was then run once
and failed on control logic (10 of 20 caught, 14 needed). Phases aimed at the
missed faults were added to the runs, after which the check passed both bars,
and the third full sign-off run left the four survivors of section 4.

4. Surviving mutants
====================

The full sign-off run on commit fcc76d1 caught 28 of 30 mutants over all modules and 18
of 20 in control logic, above the bars of 26 and 14. Each survivor was
studied from the specification and given a new check, which was run on a
copy of the RTL with the mutant (for 26, 94 and 107 from the patches in
``tests/mutants/``). The
table below gives each survivor, its new check, whether that check fails on
the mutant, and the run that holds the check.

========  ===========================  ======================================  ==================  ===================
Mutant    Fault                        New check                               Fails on mutant     Run
========  ===========================  ======================================  ==================  ===================
16        ``u_ctx1`` port 0 read data  17-frame exchange with a write error,   yes                 ``axi_errors``
          bit 15 stuck at 0            line pushed out by 20 short
                                       exchanges, final ACK sent again
26        ``CNT_UNDERRUNS`` read       1,100 one-frame exchanges that run      yes                 ``latency``
          value bit 10 stuck at 0      dry, count read back exactly
94        ``ox_id`` loaded outside a   equivalence of the mutated RTL with     no answer           ``make
          frame                        the RTL from reset                                          mutant_equiv``
107       receive FIFO ``wr_live``     10 ns core resets as a partner frame    no, outputs alike   ``short_resets``
          stuck at 1                   starts, outputs traced against the RTL
========  ===========================  ======================================  ==================  ===================

4.1 Mutant 16
-------------

Bits [16:11] of ``u_ctx1`` hold the commit pointer ``i_commit``, and bit 15
is its bit 4. The pointer is computed again from the bitmap at every commit,
so a wrong value read back from the SRAM is repaired by the next frame. The
plainest way for the stored value to reach the link is a final ACK with an
error sent again for a completed generation, whose SEQ_CNT is the stored
pointer (specification, sections 5.2 and 6.2). That needs an incoming
exchange of 17 to 31 frames, a final ACK lost after it, and a line that
leaves the hot entries before the resend.

The run ``axi_errors`` now sends a 17-frame exchange with a write SLVERR in
its first frame. The partner ignores the first final ACK, 20 exchanges of 8
bytes on other indices then pass through the hot entries, and the partner
resends after its timeout. Every final ACK frame with an error in that run
must carry a SEQ_CNT equal to the frame count of its exchange, and the phase
fails unless the final ACK was seen twice. Built on a copy of the RTL with the
fault, the run printed::

   ERROR engine final ACK frame with an error for OX_ID 0102 carries SEQ_CNT 1, the exchange has 17 frames
   PHASE FAIL write SLVERR in a 17-frame exchange, its line reloaded before the resend, 1 errors
   BENCH FAIL run axi_errors: 2 bench errors, 0 partner errors

The same run passes on the RTL as it stands. It grows from 437 us to 537 us
of simulated time.

A final ACK without an error that went out as an ACK frame, from the final
ACK queue when no data frame was waiting, carried SEQ_CNT 0 and SEQ_ID 0,
whereas the field table of section 5.2 gives the commit pointer and the
round for every ACK frame. The queue kept the ``OX_ID`` alone. The receiver
ignores both fields in a final ACK, so no exchange was affected. The check
was widened to every final ACK frame and failed on the frozen RTL in the
``axi_errors`` run::

   ERROR engine final ACK frame for OX_ID 0101 carries SEQ_CNT 0, the exchange has 2 frames
   ERROR engine final ACK frame for OX_ID 0103 carries SEQ_CNT 0, the exchange has 1 frames

That failing check is the reason for the one RTL change after the freeze:
``mle_rtx`` now queues the commit pointer and round with each final ACK,
and ``mle_seg`` sends them in the ACK frame. The check runs in every run of
the bench and passes in all ten.

4.2 Mutant 26
-------------

Bit 10 of the ``CNT_UNDERRUNS`` read value is set only from a count of 1,024,
and every count is one data frame that ran out of transmit FIFO words on the
link. A frame starts 174 cycles after its first read is issued
(specification, section 10.2), so a short frame underruns only when its
second beat comes later than that. The memory model now holds back the
second beat of every burst by a set number of cycles. The ``latency`` run
ends with 1,100 descriptors of 16 bytes, one frame each, at a read latency
of 170 cycles and a gap of 30 cycles after the first beat, with
``RETRY_LIMIT`` 1 and ``XCHG_TIMEOUT`` 1. The reads of the four queued frames
overlap, so the series takes about 51 core cycles a frame. Each exchange may
end OK or at the retry limit. The run counts the frames that the engine ends
with EOFa on the link and reads ``CNT_UNDERRUNS`` back, which must equal the
count before the series plus that number and reach 1,024.

On commit 2c9cc6f the run printed::

   1067 frames ended with EOFa in 1100 exchanges
   CNT_UNDERRUNS after the underrun series = 1068
   PHASE PASS more than 1,024 underruns of one-frame exchanges

and on a copy with the mutant::

   ERROR CNT_UNDERRUNS after the underrun series reads 44, expected 1068 to 1068
   BENCH FAIL run latency: 1 bench errors, 0 partner errors

The run grows from 259 us to 965 us of simulated time, and from 1.4 s to
about 3 s in the sign-off command's simulator.

4.3 Mutant 94
-------------

The mutant lets ``ox_id`` load from a word taken outside a frame while
``hdr_count`` is 4, which follows a frame that ended, cut or too short, before
its fifth header word. ``ox_id`` is read by the frame status to the commit,
also for an abandoned frame, and by the ACK queue. Each of these needs either
the frame's context line pinned or all six header words received. The pin is
requested in the cycle in which the fifth header word loads ``ox_id``, and a
complete header passes that word, so every read of ``ox_id`` follows a load
that the design and the mutant make alike. By this argument the mutant is
equivalent, but no proof has decided it.

``make mutant_equiv PATCH=tests/mutants/94_rx_in_ox_id.patch`` synthesizes
the mutated RTL and proves it against the RTL with all three resets held for
four clocks at the start, scan off and an unknown of the RTL taken as any
value. The table below gives the jobs that were run.

==================================  ========  =======  ===============================================
Job                                 Threads   Budget   Outcome
==================================  ========  =======  ===============================================
whole block, from reset             4         1,500 s  no answer after 1,100 s of search (18 min),
                                                       the 16 ``ox_id`` points undecided
whole block, ``make mutant_equiv``  2         1,200 s  no answer after 971 s of search (16 min),
                                                       the same 16 points undecided
``mle_rx_in`` alone, status fields  2         900 s    not equal in 26 cycles
taken only with ``st_valid``
==================================  ========  =======  ===============================================

The search found no relation between the ``ox_id`` registers of the two
designs, since they differ between frames and agree only where they are
read. The job on the unit alone has free inputs, and its difference drives
``pin_ack`` without a pin request, which ``mle_ctx`` never does, so it says
nothing of the block. The mutant stays a survivor.

4.4 Mutant 107
--------------

``wr_live`` is low while the write side of the receive FIFO is in reset and in
the first link cycle after it. Stuck at 1, it lets the FIFO take a word in
that first cycle. A core reset alone asserts the FIFO reset at once and
releases it two link cycles after ``rst_core_n`` rises, while the link stays
up until three link cycles after the reset began. A word of a frame being
received therefore meets that cycle only after a core reset shorter than
about two link cycles, and the first header word of the frame meets it only
after one shorter than one link cycle that starts just after the SOF.

The run ``short_resets`` applies nine core resets of 10 ns, starting 0 to
12 ns after the link edge at which the engine takes a partner SOF. By the
specification (section 2.2) each must end with the link reset once, one
RESTART frame from the engine, the partner's exchange ended OK and no header
error counted, since core counters restart at zero and a cut frame is not a
header error. The outputs of the block were printed in every clock cycle of
a build of the design and one of the mutated copy in the sign-off command's
simulator, and were alike in all nine cases. In each case the first header
word of the cut frame was offered in the FIFO's first cycle, which only the
mutated copy takes. Its receive intake then held payload buffer 0 for up to
three core cycles (seen in six cases) and released it without an R_RDY,
because the core already saw the link down. The link reset
that follows waits for the 256-cycle context clear, so those three cycles
never show. The mutant stays a survivor.

The same run fails on the RTL, at every one of the nine resets in the
simulator (``make short_resets``) and at eight of them in the sign-off
command's simulator::

   ERROR engine repeated its RESTART after 17 cycles with XCHG_TIMEOUT 64
   ERROR engine sent 2 RESTART frames after one core reset

After so short a reset the core's synchronizer of ``link_up`` leaves reset
while the link domain still shows the link up. ``mle_rtx`` then sees a link
rise and queues a RESTART, which the segmenter holds until after the link
reset, and it queues a second one when it sees the link fall and rise
again. The partner answers both, the second as a repeat, and the traffic
recovers, but section 6.7 allows a second RESTART only after ``XCHG_TIMEOUT``
ticks. The core reset of 30 cycles in the ``resets`` run does not show it.

This failing run is the reason for the second RTL change after the freeze.
``mle_rtx`` cleared its record of a sent RESTART whenever it saw the link
fall, so a RESTART queued before the link reset was followed by another
once the link came up. The specification repeats a RESTART only after
``XCHG_TIMEOUT`` ticks, and the protocol model has no such clearing either
(a link reset leaves its engine waiting for the answer or the timer). The
clearing was removed, so a RESTART lost in a link reset is sent again by
the timer. With the change ``make short_resets`` passes at all nine resets,
``make gen_wrap`` passes, and the sign-off's ``bench`` check passed 15 of
15 runs (run ``so_rfix``, tx and rx 787.4 cycles a frame). ``short_resets``
now runs in CI.

4.5 Result
----------

The checks ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` of
the sign-off command were run again on the new bench, first on the frozen
RTL and then with the RTL change of section 4.1, and passed both times. The
full sign-off run of commit 5e73bd7 gave the same survivors::

   PASS  mutants      2 of 2 items passed, 945 s
         note: survivor 26 (all): rtl/mle_regs.v:428: u_regs.link_counts[58] stuck at 0
         note: survivor 94 (control): rtl/mle_rx_in.v:277: 'in_frame && (hdr_count != 3'd6)' stuck at 1 as the condition of 'end else if (in_frame && (hdr_count != 3'd6)) begin', in the logic of u_rx_in.ox_id
         note: survivor 107 (control): rtl/mle_cdc_fifo.v:59: u_rxfifo.wr_live stuck at 1

The bench also passed on the synthesized and final netlists of 5e73bd7 in
that run (gate simulation).

After the checks of sections 4.2 to 4.4 the checks ``lock``, ``design``,
``bench`` and ``mutants`` were run on commit 1c1ce0c with
``signoff run signoff/mle.toml --only lock,design,bench,mutants -j 4``. All
four passed, mutant 26 now fails the ``latency`` run, and 94 and 107
survive::

   PASS  mutants      2 of 2 items passed, 425 s
         note: control: set aside by rule, without proof, and redrawn: 97. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
         note: survivor 94 (control): rtl/mle_rx_in.v:277: 'in_frame && (hdr_count != 3'd6)' stuck at 1 as the condition of 'end else if (in_frame && (hdr_count != 3'd6)) begin', in the logic of u_rx_in.ox_id
         note: survivor 107 (control): rtl/mle_cdc_fifo.v:59: u_rxfifo.wr_live stuck at 1

In control logic one further mutant was proved equivalent by the command
and 97 was set aside by its rule, and both were replaced by new draws. The
coverage check and the gate simulations were not run on 1c1ce0c. The table
below compares the sign-off runs of commits fcc76d1, 5e73bd7 and 1c1ce0c.

======================================  ===============  ===============  ===============
Figure                                  fcc76d1          5e73bd7          1c1ce0c
======================================  ===============  ===============  ===============
Mutants caught over all modules         28 of 30         29 of 30         30 of 30
Mutants caught in control logic         18 of 20         18 of 20         18 of 20
Line coverage                           99.6%            99.6%            not run
Branch coverage                         98.0%            98.0%            not run
Ten runs in the simulator               32.7 s           33.6 s           25.1 s
``FIGURE tx_frame_cycles``              787.4            787.4            787.4
``FIGURE rx_frame_cycles``              787.4            787.4            787.4
======================================  ===============  ===============  ===============

The ten runs of commit d98281d took 26.1 s in a run of the same day, so the
time of the runs follows the load of the machine more than the bench. The
``latency`` run alone grew from 1.4 s to 3.1 s.
