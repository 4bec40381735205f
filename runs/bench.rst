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
of 20 in control logic, above the bars of 26 and 14. The four survivors were
studied from the specification, and one of them now fails a new phase of the
``axi_errors`` run. The table below gives each survivor, the reason that no
run saw it, and what was done.

========  ============================  =================================  ===================================  ==================
Mutant    Fault                         Reason not seen                    New check                            Fails on mutant
========  ============================  =================================  ===================================  ==================
16        ``u_ctx1`` port 0 read data   no run read back a line whose      17-frame exchange with a write       yes
          bit 15 stuck at 0             commit pointer was 16 to 31 and    error, line pushed out by 20 short
                                        then sent the pointer              exchanges, final ACK sent again
26        ``CNT_UNDERRUNS`` read        the bit needs 1,024 underruns      none                                 not covered
          value bit 10 stuck at 0
94        ``ox_id`` loaded outside a    equivalent, see below              none                                 equivalent
          frame
107       receive FIFO ``wr_live``      no difference that the             none                                 not covered
          stuck at 1                    specification constrains
========  ============================  =================================  ===================================  ==================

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
link. At an assumed 200 core cycles for each such frame, which was not
measured, 1,024 of them take about 200,000 core cycles, or some 10 s of
simulation. The ten runs may take 40 s together and take about 34 s now, so
this survivor stays, as the long counters that the mutation bars allow for.
The low bits of the same counter are read in the ``latency`` run.

4.3 Mutant 94
-------------

The mutant lets ``ox_id`` load from a word taken outside a frame while
``hdr_count`` is 4, which follows a frame that ended, cut or too short, before
its fifth header word. ``ox_id`` is read by the frame status to the commit,
also for an abandoned frame, and by the ACK queue. Each of these needs either
the frame's context line pinned or all six header words received. The pin is
requested in the cycle in which the fifth header word loads ``ox_id``, and a
complete header passes that word, so every read of ``ox_id`` follows a load
that the design and the mutant make alike. The mutant is equivalent, and the
proof in the sign-off command ran out of time on it.

4.4 Mutant 107
--------------

``wr_live`` is low while the write side of the receive FIFO is in reset and in
the first link cycle after it. Stuck at 1, it lets the FIFO take a word in
those cycles. During the reset the pointers are held, so the word only lands
in entry 0, which is written again before it can be read. After a link reset
the link receiver leaves reset in the same cycle and offers nothing then.
After a core reset the link goes down within three link cycles of its
assertion, and the link receiver writes only frames that it accepted while the
link was up. A word therefore meets that first cycle only when a core reset of
less than about two link cycles cuts a frame that is being received. That
frame is discarded by the design and by the mutant alike, and its credit
returns with the link reset. The mutant may hold a payload buffer a few cycles
longer, which could delay that link reset, but the specification sets no bound
that this breaks. The mutant is not proved equivalent, and it remains a
survivor.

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

The table below compares the full sign-off runs of commits fcc76d1 and
5e73bd7.

======================================  ===============  ===============
Figure                                  fcc76d1          5e73bd7
======================================  ===============  ===============
Mutants caught over all modules         28 of 30         29 of 30
Mutants caught in control logic         18 of 20         18 of 20
Line coverage                           99.6%            99.6%
Branch coverage                         98.0%            98.0%
Ten runs in the simulator               32.7 s           33.6 s
``FIGURE tx_frame_cycles``              787.4            787.4
``FIGURE rx_frame_cycles``              787.4            787.4
======================================  ===============  ===============

The bench also passed on the synthesized and final netlists of 5e73bd7 in
that run (gate simulation).
