===============================================================================
Run Record: Protocol and Commit Pipeline Models
===============================================================================

1. Summary
==========

The protocol model and the commit pipeline model were run with Rumur
v2025.02.02 on four threads, ahead of the RTL of ``mle_rx_in``,
``mle_commit``, ``mle_ctx`` and ``mle_rtx``. The first runs found seven
counterexamples (sections 2 to 8). The specification now states the fixes
(sections 3.5, 6.1, 6.5 and 6.7), and both models were brought to those rules
and run again. Their runs found two more faults (sections 9 and 10), which the
specification now also settles, in sections 6.1 and 6.7. Each counterexample
becomes a testbench test.

The runs of ``make model`` are listed in the table below, before and after the
change. The times are wall-clock times on four threads of a shared machine.

============  ==========  ==========  =====  ===================================
Run           States      States      Time   Result now
              before      now         now
============  ==========  ==========  =====  ===================================
normal        4,451,878   4,451,878   119 s  pass
wire_loss     458,961     458,961     10 s   pass
wire_crc      142,341     142,341     3 s    pass
rrdy_loss     212,476     212,476     5 s    pass
link_reset    5,553,917   5,553,917   90 s   pass
core_reset    3,157,250   2,921,070   64 s   pass
gen_wrap      26,351      5,252,691   90 s   pass (one resend and one early
                                             timeout, section 9)
commit_main   41,613,756  41,620,679  198 s  pass, bounded at 48 rules
                                             (8 cycles)
commit_hot3   1,826,021   1,347,978   6 s    stops on "a fill found every
                                             hot entry pinned", as expected
commit_dr04   93,133      106,088     0 s    stops on "no update is lost",
                                             as expected
============  ==========  ==========  =====  ===================================

Every run passes or stops where intended, and ``make -f
model/Makefile.model`` ends with no error after 13 min 38 s, compilation
included. ``gen_wrap`` passes with the wait of section 9. ``core_reset`` fell
by 236,180 states, because a RESTART that arrives while an earlier one is
pending is now held and answered on its own (section 10). The commit model is
unchanged, and the counts of its bounded and stopping runs vary from run to
run with the order of the four threads. ``commit_main`` took 198 s, against
283 s on a more loaded machine.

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
consumed and dropped. Fixed in the specification, section 6.7, and passing in
run ``core_reset``.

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
already empty there. Fixed in the specification, section 6.5, and the model
now goes from IDLE_WAIT straight to LRR_SENT. No run of ``make model`` holds a
credit timeout and a core reset together. The run that does (one of each, one
early RESTART timer, A 1, B 1) did not finish within five minutes (10,630,000
states, no error). With LR in IDLE_WAIT made an error again, the same run
stops on it after 67,790 states, so the case is reached but the fix is not
checked to the end. Still open as a check.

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
The first fix held frames behind a RESTART in their buffers until its
clearing was done. The specification, section 6.7, chose another rule: a
RESTART that arrives when the partner has received no data frame and seen no
link reset since it last answered a RESTART is a repeat, answered at once with
nothing cleared. The model now has that rule and no longer holds frames.
Without either rule, the settings of ``core_reset`` stop on ``exchange
completed twice`` after 228,128 states (A 1) and 1,285,453 states (A 2).
Fixed in the specification, section 6.7, and passing in run ``core_reset``.
Section 10 gives the reading of "answered" that the rule needs.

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
requester at the same clock edge. Fixed in the specification, section 3.5,
and passing in run ``commit_main``.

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
specification's 8 entries for 7 pins keep one spare (section 3.5). The run
with 4 entries and 5 indices did not finish within five minutes, so this bound
is argued and not checked. Still open as a check, and ``commit_hot3`` keeps
the failing case.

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

Per-field enables and one adder for the count are in the specification,
section 3.4, and the case passes in run ``commit_main``.

8. Generation wrap after an unseen exchange
===========================================

A targeted protocol run with one index, generations modulo 2,
``RETRY_LIMIT`` = 0, A starting 3 exchanges and one credit timeout stands for
the wrap of the 255-value counter. It is now run as ``gen_wrap``.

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
until the counter wraps back to the stored one. The specification,
section 6.1, now opens a new exchange on any generation other than the stored
one. The abort of a failed exchange at the partner, proposed with it, was not
taken up.

This trace also rested on a fault of the model. Exchange 2 was closed at
link-up without having sent a frame, where section 6.5 resends only an
exchange whose frames have all been sent. With that corrected, one link reset
can no longer hide a whole exchange, because an exchange has 3 frames and the
sender 2 credits. The settings were then run as ``gen_wrap`` in ``make
model``, which failed on the fault of section 9. With that fault kept out (an
index reused only when nothing of its last exchange is on the wire or in a
buffer), the same settings pass (323,345 states), so no generation wrap is
left at this size. With 255 values a wrap now needs 254 exchanges in a row on
one index, each lost whole in every round, which the models do not reach.
Fixed in the specification, section 6.1, for the case found, and passing in
run ``gen_wrap`` with the settings of section 9.

9. Late write of a failed exchange
==================================

Run ``gen_wrap`` before the fix.

1. A opens generation 0 (exchange 1) and sends frame 0. B has a credit
   timeout, and frame 0 is dropped in the link reset.
2. After the link reset A sends frames 1 and 2. B opens the exchange, queues
   both writes and sends an early ACK with commit pointer 0.
3. The early ACK shows a gap and a resend would pass the retry limit, so
   exchange 1 fails while frame 1 of it still waits for its write response
   at B.
4. A opens generation 1 (exchange 2) on the same index. B opens a new
   exchange and writes frames 0 and 1 of it. Writes of the older generation
   are not counted.
5. The write of frame 1 of exchange 1 lands after that of exchange 2 on the
   same address. Frame 2 of exchange 2 is written, and B issues the incoming
   completion while the memory holds data of exchange 1.

The run stopped on ``incoming completion before the memory holds the data``
after 26,351 states. An earlier run of the same settings stopped on the final
ACK of such an exchange instead (``final ACK before the partner memory holds
the data``).

The two writes use different AXI IDs (their buffer numbers), so the fabric
need not keep their order, and the interface notes, section 5, promise that
an overlapping later descriptor lands after the earlier one. Any exchange that
fails at the retry limit while the partner still holds one of its frames can
cause this, on any index whose range overlaps.

Fix: a new generation opens only once the writes of the old one have all
answered (writes outstanding zero). Until then its frames are dropped like
stale frames, with the buffer released and its R_RDY returned, and the sender
resends them after its exchange timeout. Fixed in the specification,
section 6.1, and passing in run ``gen_wrap``. With the wait taken out of the
model again, the same run stops on ``incoming completion before the memory
holds the data`` after 199,683 states, so the case is reached.

The settings of ``gen_wrap`` changed with the fix. With no resend allowed
(``RETRY_LIMIT`` = 0, as before), an exchange whose frames are all dropped
during the wait fails without the partner seeing it. The next exchange of the
index then comes back to the stored generation, and the run stops on ``frame
of another exchange accepted under this generation`` after 35,610 states.
This is the wrap of section 8 with a counter of 2 values. The exchange timer
fires only when nothing of the index is left in a partner buffer, so the old
writes have answered before the resend, and with 255 values the case still
needs 254 exchanges in a row lost whole. ``gen_wrap`` now keeps the shared
``RETRY_LIMIT`` = 1 and one early timeout. The early timeout is what lets
exchange 1 fail at the retry limit with a write still outstanding.

The specification does not say what happens when the ``RETRY_LIMIT``
register allows a single round. No resend is then possible, so an exchange
whose frames were all dropped during the wait ends with a RETRY_LIMIT error
completion and is not mirrored. Open.

10. Repeated RESTART after a link reset
=======================================

A run with one credit timeout, one core reset and one early RESTART timer
(A 1, B 1), with the repeat rule counted from the clearing, stopped on
``exchange completed twice`` after 9,770,455 states.

1. B has a core reset and the link reset completes. B sends RESTART, its timer
   expires early, and a second RESTART is due.
2. A clears on the first RESTART. Before A sends RESTART_ACK, A has a credit
   timeout and a link reset.
3. After the link reset B sends the second RESTART and A sends RESTART_ACK.
4. A has seen a link reset since the clearing, so the second RESTART is taken
   as new, and its clearing waits for A's buffers.
5. B starts an exchange on the RESTART_ACK. A commits it and queues the final
   ACK, and then the second clearing erases the context. The resend after B's
   timeout completes the exchange again.

Fix: the repeat window is counted from the RESTART_ACK sent. A RESTART that
arrives while an earlier one is still being handled is held and judged once
that one is answered. It is a repeat, answered at once with its own
RESTART_ACK and nothing cleared, unless a data frame arrived between the two
in link order, so the link reset of step 2 does not make the second RESTART
new. Fixed in the specification, section 6.7. The model had let such a
RESTART share the answer of the first, and now holds it as the specification
states. A third RESTART while one is held is an error of the model, and no
run of ``make model`` reaches it.

The settings of this case (A 1, B 1, one credit timeout, one core reset, one
early RESTART timer) still run past five minutes. With the rule of
section 6.7 the run was cut at 300 s after 21,150,000 states with no error.
With a link reset counted as a reason to take a held RESTART as new, the same
settings stop on ``exchange completed twice`` after 2,859,623 states, with
the steps above, so the case is reached. The fix is not checked to the end,
and the combined run stays out of ``make model``. Still open as a check.

11. Other changes to the protocol model
=======================================

Three rules of the model differed from the specification and were corrected.

- At link-up the model resent every open exchange. It now resends only those
  whose frames have all been sent (section 6.5).
- A resend with every frame acknowledged sent nothing. It now sends the last
  frame, so that the partner sends the final ACK again (section 6.3).
- The RESTART timer fired only as the early-timer fault, so a RESTART lost in
  a link reset left a stuck state. It now also fires when nothing of the
  restart is on the wire or pending at the partner. An early expiry stays a
  budgeted fault.


12. Not checked
===============

Several fault classes in one run, loss of primitives, a second early timer,
AXI errors, livelock and commit sequences beyond 8 cycles are not covered.
A single round allowed by the ``RETRY_LIMIT`` register is not modelled, and
with no resend the ``gen_wrap`` settings stop on a wrap at 2 generation
values (section 9).
A run of two exchanges from A with a lost frame was stopped at 200 s without
a result, so the wire fault runs use one exchange from A. The README of the
models (Protocol and Commit Pipeline Models, section 4) lists the limits.


13. Link-up resend of release 1.2
=================================

Release 1.2 resends an exchange whose last frame a link reset cut before the
segmenter reported its job (Specification, sections 6.3, 6.5 and 6.7). The
protocol model now has a switch between the rules of release 1.1 and 1.2
(``RELEASE_1_2``), the report of a job as a rule of its own
(``REPORT_STEP``), a rule that cuts the last frame an engine sent before its
own credit timeout (``CUT_BUDGET``), and a setting that keeps the exchange
timeout only where it ends an exchange in its last allowed round
(``TIMEOUT_RESENDS``). An exchange that needs its timeout to be resent is then
a stuck state. A new error stops a run when a resend at the report of a job
passes the retry limit, because the exchange would then end while its job
still counted as held and its completion would never be issued.

On the rule of release 1.1 the runs stop as follows::

    linkup_r11           88814 states    PASS (stops on: deadlock)
    linkup_r11_report    374185 states   PASS (stops on: exchange ended at its own report)
    linkup_r11_restart   8972 states     PASS (stops on: exchange ended at its own report)

In ``linkup_r11`` A sends its last frame while B, after its own credit
timeout, has left UP, and A's segmenter reports the job only after link-up.
The link-up pass of release 1.1 leaves the exchange, B holds frames 0 and 1
with no gap to report, and only ``XCHG_TIMEOUT`` could resend it. In the other
two, an early ACK of round 1 (after a second link reset) and a RESTART answer
(after a core reset) mark ``o_gap`` on an exchange in its last allowed round
while its job is still held. These are the faults that release 1.2 fixes.

The model had one fault of its own. An early ACK took the round of the
context when the ACK frame left, so an ACK caused in round 0 could go out as
one of round 1 and reach the error above with a single link reset. It now
keeps the round of its frame, as the specification (section 6.2) and
``mle_commit`` do. The RESTART answer now resends only waiting exchanges and
marks the gap on those still being sent, as section 6.7 states.

The runs of the change are given in the table below. The link-up set is A 1,
B 1, one credit timeout, one cut, the report as a rule and no resend by the
exchange timeout. The model's ``RETRY_LIMIT`` counts resends, so its value
*n* stands for the register value *n* + 1.

==================  ========================================  =========  =====  =========
Run                 Settings beyond the link-up set           States     Time   Result
==================  ========================================  =========  =====  =========
linkup_r11          release 1.1                               88,814     2 s    stops
linkup_r11_report   release 1.1 with timeout resends, two     374,185    7 s    stops
                    link resets
linkup_r11_restart  release 1.1, one core reset, no credit    8,972      0 s    stops
                    timeout
linkup              none                                      970,724    24 s   pass
linkup_twice        two link resets                           8,985,299  154 s  pass
linkup_single       two link resets, ``RETRY_LIMIT`` = 0      360,388    6 s    pass
linkup_retry2       A 2, B 0, two link resets,                4,931,235  90 s   pass
                    ``RETRY_LIMIT`` = 2
linkup_restart      one core reset, one early RESTART timer,  4,661,230  125 s  pass
                    no credit timeout
==================  ========================================  =========  =====  =========

The earlier runs were repeated on the changed model. Their counts before and
after are given in the table below, and every one passes or stops where
intended.

============  ==========  ==========  =====
Run           States      States      Time
              before      now         now
============  ==========  ==========  =====
normal        4,451,878   4,451,878   124 s
wire_loss     458,961     415,033     10 s
wire_crc      142,341     142,341     4 s
rrdy_loss     212,476     212,476     6 s
link_reset    5,553,917   6,829,238   143 s
core_reset    2,921,070   2,804,331   68 s
gen_wrap      5,252,691   7,672,988   178 s
commit_main   41,620,679  42,047,480  245 s
commit_hot3   1,347,978   1,858,067   10 s
commit_dr04   106,088     19,182      0 s
============  ==========  ==========  =====

``link_reset`` and ``gen_wrap`` grew because an exchange still being sent at
link-up is now marked and resent, and one with no retry left waits for its
timeout. The models of the patched copy are run by ``make eco_model``. All
runs in one make took 31 min 28 s and ended with no error, and
``linkup_single`` was added after it and run on its own. A run that stops
reaches its fault after a number of states that varies with the order of
the four threads: ``linkup_r11`` stopped after 5,585 states in a later
``make eco_model``.

The commit model is not changed. The change writes only ``o_gap``, which it
does not hold, through the same action engine that applies ACKs and reports,
one action at a time, so no new same-cycle update arises.

A core reset together with a credit timeout did not finish within five
minutes (13,180,000 states with the cut, 11,110,000 without, no error), so the
link-up pass after a link reset that began while a RESTART was pending is not
checked. Two link resets at ``RETRY_LIMIT`` = 2 with exchanges from both
engines passed in 291 s (15,411,949 states) and stay out of ``make eco_model``.
The job queue and job register are not modelled, so the model marks a job
that has written no frame yet and resends it once more than the RTL does.

14. Restart rule of release 1.4
===============================

Since release 1.4 a link reset during the restart makes RESTART due again
(Specification, section 6.7). When the link falls at the core while the
restart is pending, ``restart_sent`` is cleared and ``restart_relink`` is set
if a RESTART had been sent. The repeat is held until the engine's link-up
pass has ended, and a RESTART_ACK that arrives before then ends the restart
with no repeat. The first RESTART after a core reset is not held.

The protocol model carries this rule through the ECO's model patch, which
``make eco_model`` applies to a copy of the models. Its settings are given
in the table below.

========================  ====================================================
Setting                   Effect
========================  ====================================================
``RELEASE_1_4``           false gives the rule of release 1.3
``RESTART_TIMEOUT``       false leaves out the RESTART timeout as a resend
``LINK_LOSS_BUDGET``      losses of sync at either engine while a restart is
                          pending
``CONTROL_CUT_BUDGET``    RESTART or RESTART_ACK cut by the link reset
``CONTROL_WAIT_BUDGET``   RESTART or RESTART_ACK that waits whole in the
                          transmit FIFO and leaves first after link-up
``REPEAT_AT_QUEUE``       partner's repeat window opened when RESTART_ACK is
                          issued (as in ``mle_rtx``), else when it leaves
``PASS_STEP``             link-up pass as a rule of its own
``ANSWER_BEFORE_PASS``    a RESTART_ACK that waits at the partner or is on the
                          wire reaches the engine before its pass step
========================  ====================================================

Without ``PASS_STEP`` the pass ends at the entry to UP and the hold delays
nothing. ``mle_rtx`` keeps ``restart_relink`` set after the restart has
ended, where it has no effect, and the model clears it at that RESTART_ACK
to keep the state count down.

A first form of the rule, which sent the repeat as soon as the link was up,
was modelled before the rule was restated. Its run ``restart_queue`` stopped
on a deadlock after 1,759,275 states, and on ``exchange completed twice``
after 2,346,176 states with the exchange timeout as a resend. A RESTART_ACK
that B had issued before its link went down waited in its transmit FIFO,
crossed A's repeat after link-up and ended A's restart. B had seen a link
reset since the answer, so it took the repeat as new, committed A's first
frames while it waited for its buffers, and then cleared them with the
queued final ACK. This case led to the hold.

14.1 Hold before the repeat
---------------------------

``restart_queue`` now has the pass as a step of its own and the RESTART_ACK
delivered before that step, and it passes::

    restart_queue        27138 states, 77410 rules fired in 1s.               0.52 s  PASS

With the hold taken out of the rule "send RESTART" and the other settings
kept, the same run stops on the deadlock of the first form after 20,839
states, so the hold is what closes the case. A takes the waiting
RESTART_ACK during its pass and sends no repeat. The testbench checks the
same case as e1.

14.2 RESTART_ACK after the pass
-------------------------------

``restart_queue_late`` lets the RESTART_ACK arrive after the pass step and
must stop on the deadlock, which is the open finding R7-1 of the design
review (section 7)::

    restart_queue_late   19822 states, 53166 rules fired in 0s.               0.33 s  PASS (stops on: deadlock)

1. A has a core reset. After the link reset it sends RESTART 1, which is
   not held, and runs its pass.
2. B clears on RESTART 1 and issues RESTART_ACK 1. A loses sync before
   RESTART_ACK 1 starts, so it waits in B's FIFO, and B's link reset
   closes its repeat window.
3. After link-up A runs its pass and sends RESTART 2. RESTART_ACK 1 then
   arrives and ends the restart.
4. A sends the three frames of a new exchange behind RESTART 2. B commits
   them, clears on RESTART 2 and erases the context and the queued final
   ACK.

The run stays in ``make model`` as a run that must stop, so that the make
passes while the fault stays visible. It is to become a passing run when the
partner judges a repeat by the departure of its RESTART_ACK. With the window
at departure ``restart_pass`` already passes with the RESTART_ACK free to
come before or after the pass. ``make restart_late_ack`` runs the case in
the testbench, outside the sign-off.

14.3 Runs
---------

The runs of the rule are given in the table below, from one
``make -j2 eco_model`` on a clean clone. The restart set is A 1, B 1, one
core reset of A, one loss of sync while a restart is pending, and neither
the RESTART timeout nor the exchange timeout as a resend. The model's
``RETRY_LIMIT`` counts resends, so its value *n* stands for the register
value *n* + 1.

The counts before are those of the first form of the rule. ``restart_queue``
then had B 1 and the pass at the entry to UP, and it failed.
``restart_pass`` fell from 53,570 to 29,372 states, because the hold removes
the orders in which the repeat leaves before the pass.

====================  ======================================  =================  ==========  ======  ======
Run                   Settings beyond the restart set         States before      States now  Time    Result
====================  ======================================  =================  ==========  ======  ======
restart_r13           release 1.3, one cut                    88,404             107,722     1 s     stops
restart               one cut                                 5,400,922          5,406,160   128 s   pass
restart_wait          one control frame waiting in the FIFO   7,918,873          7,924,111   186 s   pass
restart_twice         B 0, two link resets, one cut, one      75,356             75,506      1 s     pass
                      wait
restart_core          B 0, two core resets while UP, one cut  41,076             41,252      1 s     pass
restart_pass          B 0, link-up pass as a rule, one wait   53,570             29,372      1 s     pass
restart_single        one cut, ``RETRY_LIMIT`` = 0            783,752            784,920     16 s    pass
restart_retry2        B 0, one cut, one wait,                 8,580              8,597       0 s     pass
                      ``RETRY_LIMIT`` = 2
restart_twice_single  two link resets, one cut, one wait,     8,735,844          8,749,364   176 s   pass
                      ``RETRY_LIMIT`` = 0
restart_core_single   two core resets while UP, one cut,      4,823,378          4,839,151   91 s    pass
                      ``RETRY_LIMIT`` = 0
restart_queue         B 0, one wait, window at issue, pass    1,759,275 (fails)  27,138      1 s     pass
                      as a rule, answer before the pass
restart_queue_late    B 0, one wait, window at issue, pass    none               19,822      0 s     stops
                      as a rule, answer at any time
====================  ======================================  =================  ==========  ======  ======

The runs with the pass as a rule keep B idle. ``restart_queue`` with an
exchange from B was stopped unfinished after 106 s at 2,480,000 states and
was not run to the limit. The restart runs without ``PASS_STEP`` kept their
settings, so they check the rule with a pass that takes no time. The time
that the pass and the partner's transmitter take is not modelled, and
whether a waiting RESTART_ACK arrives within the pass is set per run. The
RESTART timer and ``restart_stamp`` are left out, so the restart of the
timeout count at the repeat is left to the testbench, as is a core reset in
the middle of a link reset. The commit model is not changed, since it holds
none of the restart state and the rule adds no update of a context line.

The other runs of ``make eco_model`` are given in the table below, with the
counts of the earlier draft of this change, and every one passes or stops
where intended. The protocol runs that pass have the same counts, because
without a link loss the hold and ``restart_relink`` never act. The runs that
stop, and the bounded or stopping commit runs, reach their end after a
number of states that varies with the order of the four threads.

==================  ==========  ==========  =====
Run                 States      States      Time
                    before      now         now
==================  ==========  ==========  =====
normal              4,451,878   4,451,878   150 s
wire_loss           415,033     415,033     14 s
wire_crc            142,341     142,341     5 s
rrdy_loss           212,476     212,476     7 s
link_reset          6,829,238   6,829,238   167 s
core_reset          2,804,331   2,804,331   78 s
gen_wrap            7,672,988   7,672,988   171 s
linkup_r11          44,532      78,896      2 s
linkup_r11_report   102,820     454,460     9 s
linkup_r11_restart  20,949      9,526       0 s
linkup              970,724     970,724     27 s
linkup_twice        8,985,299   8,985,299   175 s
linkup_single       360,388     360,388     7 s
linkup_retry2       4,931,235   4,931,235   106 s
linkup_restart      4,661,230   4,661,230   129 s
commit_main         42,047,480  42,310,728  218 s
commit_hot3         1,858,067   2,691,809   13 s
commit_dr04         19,182      8,574       0 s
==================  ==========  ==========  =====

All 30 runs of ``make -j2 eco_model`` on a clean clone ended as intended,
and the make ended with no error after 28 min 14 s, compilation included::

    restart_queue        27138 states, 77410 rules fired in 1s.               0.52 s  PASS
    restart_queue_late   19822 states, 53166 rules fired in 0s.               0.33 s  PASS (stops on: deadlock)
    commit_main          42310728 states, 54523697 rules fired in 218s.     217.84 s  PASS

``commit_main`` took 218 s, ``restart_wait`` 186 s and ``restart_twice_single``
176 s at a load average of about 25, so these stay within the limit but not
far from it.
