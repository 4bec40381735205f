===============================================================================
Run Record: Protocol and Commit Pipeline Models
===============================================================================

1. Summary
==========

The protocol model and the commit pipeline model were run with Rumur
v2025.02.02 on four threads, ahead of the RTL of ``mle_rx_in``,
``mle_commit``, ``mle_ctx`` and ``mle_rtx``. Seven counterexamples were
found. Four were fixed in the model and the fixes are proposed for the
specification, two are kept as runs that must fail, and one is an open
weakness of the generation rule. Each becomes a testbench test. The final
runs of ``make model`` are listed in the table below.

============  ==========  =====  ===========================================
Run           States      Time   Result
============  ==========  =====  ===========================================
normal        4,451,878   102 s  pass
wire_loss     454,815     8 s    pass
wire_crc      142,341     3 s    pass
rrdy_loss     212,476     5 s    pass
link_reset    3,889,527   51 s   pass
core_reset    842,124     15 s   pass
commit_main   41,969,827  189 s  pass, bounded at 48 rules (8 cycles)
commit_hot3   24,339,683  104 s  stops on "a fill found every hot entry
                                 pinned", as expected
commit_dr04   103,124     0 s    stops on "no update is lost", as expected
============  ==========  =====  ===========================================

Engine A is engine 0 and engine B is engine 1 in the traces.

2. RESTART_ACK while a repeated RESTART is due
==============================================

Run with every fault budget at one, before the fix. Both engines are idle
with full credit.

1. A has a core reset, sends LR, and B answers with LRR. A sends IDLE and both
   reach UP.
2. A sends RESTART. Its RESTART timer expires before an answer, so a second
   RESTART is due.
3. B clears its incoming contexts and answers with RESTART_ACK.
4. A receives RESTART_ACK while its second RESTART is still waiting to be
   sent.

The model stopped on the unexpected message::

    RESTART_ACK before RESTART was sent
    885369 states, 2296723 rules fired in 7s.

Fix: a RESTART_ACK ends the restart whether a repeated RESTART is due or has
been sent, and a RESTART_ACK that arrives while the engine runs normally is
consumed and dropped. The specification, section 6.7, must say both.

3. LR while waiting for IDLE
============================

Run with every fault budget at one, before the fix. The trace uses one credit
timeout and one core reset. A and B each have an exchange open.

1. A sends two frames and its credit is 0. The credit timeout starts a link
   reset, and A sends LR once its buffers are empty.
2. B commits the frames, drains its buffers and answers with LRR.
3. A sees LRR, goes to IDLE_WAIT and sends IDLE.
4. B has a core reset before it sees IDLE and sends LR.
5. A sees LR in IDLE_WAIT, which the link state table does not cover.

The model stopped on ``LR while waiting for IDLE`` after 4,439,576 states.
Fix: IDLE_WAIT goes to LRR_SENT on LR, as LR_SENT does. The buffers are
already empty there. Section 6.5 must add the transition.

4. Repeated RESTART clears a completed exchange
===============================================

Run with A starting 2 exchanges, one core reset and an early RESTART timer,
before the fix. The partner deferred the clearing until its buffers were
empty, as section 6.7 states, and kept accepting frames meanwhile.

1. A opens index 0 and index 1 and sends frames. B commits some of them.
2. B has a core reset. The link reset completes and A resends both exchanges
   in round 1.
3. B sends RESTART, its timer expires early, and B sends RESTART again.
4. A clears on the first RESTART and answers with RESTART_ACK. The second
   RESTART arrives, and its clearing waits for A's buffers to empty.
5. B receives RESTART_ACK, opens index 0 in generation 0 and sends frames 0,
   1 and 2. They are behind the second RESTART on the wire, but A accepts
   them before the deferred clearing. A commits all three, issues the
   incoming completion and queues the final ACK.
6. A's buffers drain and the second clearing wipes that context and its
   pending final ACK.
7. B's exchange times out and is resent in round 1. A opens a fresh context,
   commits the frames again and issues a second completion for the same
   exchange.

The model stopped on ``exchange completed twice`` after 1,889,234 states.
Fix: a RESTART takes effect in frame order. Frames received after a RESTART
wait in their buffers until its clearing is done, and only then reach the
header check. The model now holds them, and the same run passes. Section 6.7
must say that frames behind a RESTART are held, not processed.

5. Victim pinned in the cycle it was chosen
===========================================

Run ``commit`` with 3 hot entries and 4 indices, before the fix.

1. Entry 2 holds index 1, clean and unpinned.
2. In one cycle the frame being sent looks up index 1, hits entry 2 and
   requests a pin, which lands at the clock edge. In the same cycle a fill
   for a receive slot waiting on index 0 chooses entry 2 as its victim,
   because its pin count is still 0.
3. In the next cycle the fill installs index 0 into entry 2 while the send
   side holds its pin.

The model stopped on ``line evicted while pinned`` after 15,232,696 states.
Fix: a victim must have no pin and no pin request in the cycle it is chosen,
and it stops hitting from that cycle until the install, so a request for its
old index waits for a later fill. The installing fill pins the line for its
requester at the same clock edge. Section 3.5 must say all three.

6. No victim with fewer entries than pinners
============================================

Run ``commit_hot3``, 3 hot entries, 4 indices and 4 pinners, with a missing
victim made an error. It is kept to show the check failing::

    The following is the error trace for the error:
            a fill found every hot entry pinned
    24339683 states, 28909006 rules fired in 104s.

1. Entry 0 holds index 1 and is pinned by the sweep action, and entry 1 is
   pinned by receive slot 1, which commits in this cycle.
2. Receive slot 0 takes a new header for index 3, hits entry 2 and requests a
   pin in the same cycle.
3. The send side waits on index 2, and the fill finds every entry pinned or
   requested.

A requester holds no pin while it waits, because every unit holds at most one
pin and takes it only when its line is hot. The other pinners then hold at
most 3 lines, so 4 entries for 4 pinners always leave a victim, and the
specification's 8 entries for 7 pins keep one spare. The run with 4 entries
and 5 indices did not finish within five minutes, so this bound is argued and
not checked.

7. Lost decrement with one line write per cycle
===============================================

Run ``commit_dr04``, which writes the whole line from the commit when a commit
and a write response meet on one entry (DR-04)::

    invariant "no update is lost" failed
    103124 states, 121436 rules fired in 0s.

1. Receive slots 0 and 1 and the send side miss on index 0, and the fill
   installs it.
2. Slot 0 commits frame 1, so writes outstanding is 1.
3. In the next cycle slot 0's write response and slot 1's commit of frame 0
   land on the line together. The line takes the commit's count of 2, where 1
   is right.

With per-field enables and one adder for the count, ``commit_main`` passes.

8. Generation wrap after an unseen exchange
===========================================

A targeted protocol run with one index, generations modulo 2,
``RETRY_LIMIT`` = 0, A starting 3 exchanges and one credit timeout stands for
the wrap of the 255-value counter. It is not part of ``make model``, because
the fix is not yet decided.

1. A opens generation 0 (exchange 1). B commits frame 0 and then starts a
   link reset on its own credit timeout, so frames 1 and 2 are dropped.
2. A's exchange times out and fails at the retry limit. A opens generation 1
   (exchange 2), whose frames are dropped by the link reset, and it fails on
   the resend after the link reset. B never sees generation 1.
3. A opens generation 0 again (exchange 3). B still holds generation 0 of
   exchange 1 with bit 0 set, and accepts frame 0 of exchange 3 as frame 0 of
   that context.

The model stopped on ``frame of another exchange accepted under this
generation`` after 31,554 states. Frame 0 of exchange 3 would then be dropped
as a duplicate, and the final ACK would complete exchange 3 with the data of
exchange 1 in memory.

With 255 generations the same state needs one exchange that fails unseen,
after which every later generation of that index is dropped as stale (it is
neither the stored generation nor the next), so each fails at the retry limit
until the counter wraps back to the stored one. The proposed fix has two
parts: a frame of any generation other than the stored one opens a new
exchange, which is safe because the link is in order and an index carries
one exchange at a time, and an exchange that fails at the retry limit is
closed at the partner (an abort frame for its OX_ID, answered before the index
is reused). Neither part has been model-checked.

9. Not checked
==============

Several fault classes in one run, loss of primitives, a second early timer,
AXI errors, livelock and commit sequences beyond 8 cycles are not covered.
A run of two exchanges from A with a lost frame was stopped at 200 s without
a result, so the wire fault runs use one exchange from A. The README of the
models (Protocol and Commit Pipeline Models, section 4) lists the limits.
