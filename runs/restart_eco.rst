=====================================
Restart ECO of release 1.4
=====================================

1. Change
=========

Release 1.4 changes the restart rule of the specification, section 6.7: an
engine whose restart is still pending when the link comes up again after a
link reset sends RESTART once more, held until its link-up pass has ended,
where release 1.3 waited for ``XCHG_TIMEOUT``. The change touches
``mle_rtx`` alone and enters release 1.3's routed database as a metal-only
ECO on eight spare cells of cluster 225 (specification, section 16).

The patched copy is built under ``build/eco`` from ``eco/rtl.patch``,
``eco/tb.patch`` and ``eco/model.patch``. ``eco/spare_patch.txt`` gives the
gate-level patch pin by pin, and ``make eco_final`` makes the layout from
it: ``eco/eco_connect.tcl`` reconnects the spares in the start database,
``eco/eco_route.tcl`` routes the changed nets in a scratch session that
holds every other net as special wiring, ``eco/eco_splice.py`` puts their
wiring into the start DEF and ``eco/eco_final.tcl`` reads the result back,
after which the flow's final report and GDS merge run on it.

2. Form of the rule
===================

The first form of the rule cleared ``restart_sent`` at every link reset
during the restart, so the repeat left a cycle after link-up. Two findings
changed it before any layout was signed off.

- A RESTART still whole in the control-frame register, the segmenter or the
  transmit FIFO at the link reset is not lost: the transmitter drops only
  the rest of a frame that it had started. The repeat then followed it 16
  cycles later, which the testbench's RESTART interval check and the
  ``short_resets`` run flagged (design review, R3-5). The restated rule
  keeps this pair and spaces it by the link-up pass, and the testbench
  checks the pair (cases d1 and d2).
- A RESTART_ACK that the partner issued before its own link went down waits
  in its transmitter in the same way and crosses the repeat. The engine
  ends its restart on it, while the partner takes the repeat as new and
  erases frames of the engine that it had committed. The protocol model
  found it (model record, section 14) and the specification's first draft
  reasoned it out. The restated rule holds the repeat until the link-up
  pass has ended, so that such a RESTART_ACK ends the restart first (case
  e1). A RESTART_ACK that the partner delays beyond the pass is the case
  that stays open (design review, R7-1).

The hold needs a register that marks a RESTART sent before the link reset,
so that the first RESTART after a core reset is not held, and takes the
spare flop of cluster 225 (``restart_relink``).

3. New cases on the frozen RTL
==============================

The restart run of the ECO's testbench (``+test=restart +seed=10``) was run
once with release 1.3's ``mle_rtx`` and the testbench of ``eco/tb.patch``,
on the simulator of the make targets. It fails with 23 errors in 15 s:
every case that needs a repeat at link-up fails on the bound, because
release 1.3 repeats only on its timer::

   ERROR RESTART cut on the link by a link reset: RESTART left 5797 core cycles after the link came up, bound 1024
   ERROR RESTART_ACK cut on the link by a link reset: RESTART left 4527 core cycles after the link came up, bound 1024
   ERROR RESTART held in the segmenter across a link reset: no RESTART within 1024 core cycles of the link-up at cycle 189071
   BENCH FAIL run restart: 23 bench errors, 0 partner errors

The cases and their results on the frozen RTL are given below. e1 and the
partner-side cases pass there, since they need no repeat of the engine.

====  ==========================================================  ============================
Case  Cut                                                         Frozen RTL
====  ==========================================================  ============================
a1    RESTART cut on the link by a link reset                     fail, 5,797 cycles
a2    RESTART cut on the link by loss of sync                     fail, 5,777 cycles
a3    RESTART dropped from the transmit FIFO by a link reset      fail, 5,806 cycles
b1    RESTART_ACK cut on the link by a link reset                 fail, 4,527 cycles
b2    RESTART_ACK cut on the link by loss of sync                 fail, 4,514 cycles
c1    RESTART cut, second link reset before the link is up        fail, 5,720 cycles
c2    RESTART cut, second cut during the hold                     fail, 5,731 cycles
c3    RESTART_ACK cut, repeat cut on the link                     fail, 4,518 and 6,059 cycles
c4    RESTART_ACK held across the link reset, after the repeat    fail, no repeat
c5    RESTART_ACK held past the RESTART timer of the repeat       fail, 3,680 cycles
d1    RESTART held in the segmenter across a link reset           fail, no repeat after the pair
d2    RESTART held in the transmit FIFO across loss of sync       fail, no repeat after the pair
e1    RESTART_ACK held across loss of sync, within the pass       pass
p1    partner RESTART, link reset before the engine's answer      pass
p2    partner RESTART, engine's RESTART_ACK cut on the link       pass
p3    partner RESTART, engine's RESTART_ACK held for credit       pass
====  ==========================================================  ============================

Every case queues three descriptors at the engine and two exchanges at the
partner before its cut, and asserts the bound of 1,024 core cycles from
the link being up at the core to the repeat's SOF (no sooner than 256
cycles), that every exchange completes OK and is written exactly once at
the partner, and that no data frame leaves before RESTART_ACK.

The table below maps each counterexample of the protocol model (model
record, section 14) to the testbench case that covers it. The model's two
faults of its own (a third RESTART before the first was answered, and a
stale LRR after a core reset during a link reset) were mended in the model
and need no case.

=============================================  ==============================================
Model counterexample                           Testbench case
=============================================  ==============================================
RESTART dropped by a link reset, release 1.3   a1 to a3 (the bound fails on the frozen RTL)
rule (``restart_r13``, deadlock)
RESTART_ACK that waited out the link reset,    e1 (passes with the hold, fails without it)
first form of the rule (``restart_queue``)
The same, arriving after the link-up pass      ``make restart_late_ack`` (listed miss)
(``restart_queue_late``, open R7-1)
=============================================  ==============================================

With the hold taken out of ``send_restart`` in a copy of the patched RTL,
e1 fails as the model predicts: the repeat leaves 9 cycles after link-up,
the partner clears twice and two RESTART_ACKs reach the engine. Every other
repeat case fails on the lower end of the bound::

   ERROR RESTART_ACK held across loss of sync, sent within the link-up pass: partner cleared its contexts 2 times, expected 1
   BENCH FAIL run restart: 20 bench errors, 0 partner errors

``make restart_late_ack`` runs the open case outside the sign-off: the
partner issues its RESTART_ACK with 480 words of a data frame to send, loss
of sync cuts the frame, the repeat leaves 276 cycles after link-up and the
RESTART_ACK arrives at 733 cycles. The partner clears twice and the run
fails, as a listed miss. The partner model clears at once, so no frame of
the engine was committed before the second clear, and the double write
that the model shows was not reproduced in simulation::

   ERROR RESTART_ACK held across loss of sync, sent after the link-up pass: partner cleared its contexts 2 times, expected 1
   BENCH FAIL run restart_late_ack: 1 bench errors, 0 partner errors

4. Hand mutants
===============

Eight hand mutants of the change (``tests/mutants/restart_01`` to ``08``)
were run against every testbench run of the patched copy
(``make mutant_table ECO=1``, 5 min 50 s, the unmutated copy passing
first). The results are given below.

====  ==========================================  ======================================
No    Change                                      Result
====  ==========================================  ======================================
01    clear at link rise instead of link fall     killed by ``restart``
02    clear without ``restart_pending``           survived; equivalent by the RTL, no
                                                  answer from the unit proof in 1,710 s
03    the link reset also clears                  killed by ``restart`` and
      ``restart_pending``                         ``cut_last_frame``
04    never cleared (release 1.3)                 killed by ``restart``
05    cleared in every cycle with the link down   survived; proved equivalent on
                                                  ``mle_rtx`` in 38 s
06    ``restart_stamp`` not loaded at the repeat  killed by ``restart`` (timer case c5)
07    ``send_restart`` without the RESTART_ACK    survived the runs; killed by a unit
      guard                                       case of ``tests/unit/mle_rtx_tb.sv``
08    hold without the link-up cycle              killed by ``restart`` (lower end of the
                                                  bound)
====  ==========================================  ======================================

Mutant 02 differs only in states where ``restart_pending`` is clear, in
which ``restart_sent`` and ``restart_relink`` are never read, and a core
reset, the only way back to a pending restart, clears both. Mutant 07 needs
a RESTART_ACK taken in the very cycle in which a RESTART falls due, which
the top-level testbench cannot place, so the case is in the unit testbench
(``make mutant_unit_run``).

Release 1.3's review left three hand mutants of release 1.2's change
undecided. Their outcome is given below.

====================================  =================================================
Mutant                                Outcome
====================================  =================================================
05, ``link_cut`` loaded at link rise  killed by a unit case: the RESTART_ACK is taken
                                      after the core saw the link fall, and no resend
                                      may follow
08, job matched by entry              undecided: equivalent by the RTL (open lines hold
                                      distinct entries), no answer from the whole
                                      block in 1,788 s, and the unit proof takes the
                                      line data as free inputs and finds a false
                                      difference
11, link-up mark without ``l_open``   killed by a unit case at the line-write port;
                                      nothing differs at the block's ports
====================================  =================================================

A proof of mutant 08 with ``mle_rtx``, ``mle_ctx`` and the context SRAM
models together, which could hold the invariant on the line data, was not
tried.

5. ECO runs
===========

The runs that decided the ECO are listed below in order, failed ones too.
Each started from release 1.3's final database after its DEF and netlist
checksums matched those of release 1.3's release run.

====  ===========  ====================================  ==========================================
Run   Commit       Patch                                 Result
====  ===========  ====================================  ==========================================
1     83eb242      first form, two spares, 7 nets        routed clean, 0 cells changed, 7 nets
                                                         rerouted; ``frozen`` failed 7 of 14 items,
                                                         because its ``layers`` lists layers to
                                                         hold, and the changed nets were then named
                                                         in ``except``
2     3e49400      restated rule, eight spares           stopped in the router: ``u_rtx.mode[0]``
                                                         kept its wiring, since the database
                                                         writes it with escapes; the changed nets
                                                         are taken by their database names
3     3e49400      the same                              20 nets routed clean; the spare check
                                                         failed on the same escapes, mended in the
                                                         check
4     cbe7e12      hold also in the link-up cycle        20 nets; GDS comparison showed met4 and
                                                         via3 changed, because ``net4026``, the
                                                         gate's input B, ran on met4 and was routed
                                                         again on met1 to met3
5     4cd31b2      input A of the gate, on               19 nets, met1 to met3; masks li1 to met3
                   ``restart_sent``, in place of B       changed, met4 and above unchanged;
                                                         ``frozen`` 19 of 19, routing, antenna,
                                                         slack (+0.831 ns, +0.125 ns at ff),
                                                         electrical, equiv and rtl passed
6     31cbc96      the same, full sign-off of the ECO    31 checks passed; record failed on
                                                         the rows of release 1.2's ECO, which
                                                         a run with ``--record`` renews
7     31cbc96      release run, both configurations      SIGNOFF PASS for both (30 and 31
                                                         checks), every own check passed on
                                                         both databases, 9,409 s
====  ===========  ====================================  ==========================================

Runs 5 to 7 wrote the same ECO DEF, byte for byte. The router's own report
of run 5 gives 1,640 um of new wire (278 um on met1, 767 um on met2, 594 um
on met3), 298 vias and no violation.

6. Release 1.3 and the ECO
==========================

The table below gives the figures of the frozen release 1.3 and of the ECO
from the release run of commit 31cbc96, in which both configurations were
signed off from one build, and the own checks of the two databases.

==============================  ==========================  ==========================
Figure                          Release 1.3 (frozen)        ECO, release 1.4
==============================  ==========================  ==========================
Setup at ss_100C_1v60           +0.827 ns                   +0.831 ns
Hold at ff_n40C_1v95            +0.125 ns                   +0.125 ns
Power, workload run             127.47 mW                   127.47 mW
Clock network power             29.19 mW                    29.19 mW
Static IR drop, VDD and VSS     1.23% and 1.20%             1.23% and 1.20%
Cells, placed function          63,193                      63,193
Spare cells, used               3,431, none                 3,431, 8 in cluster 225
Cells added, removed, resized,  --                          0, 0, 0, 0
moved
Nets rerouted                   --                          19
Scan chains                     8, 16,128 flops             8, 16,128 flops
Clock stage slew above taps     0.391 ns                    0.391 ns
Core clock skew, ss and ff      0.514 ns, 0.213 ns          0.514 ns, 0.213 ns
Core clock insertion, ss        3.294 ns derated            3.294 ns derated
Scan shift estimate             92.85 mW, 1.58% and 1.56%   92.86 mW, 1.58% and 1.56%
Sign-off                        SIGNOFF PASS, 30 checks     SIGNOFF PASS, 31 checks
==============================  ==========================  ==========================

7. Routed change
================

``make eco_route_diff`` compared the two final DEFs net by net. No cell was
added, removed, moved or resized. Of the 64,441 nets of the ECO, 7 are new
and 12 changed their wiring, all of them on used spares or on pins that the
patch moved, and the router changed no other net::

   nets in new only               7
   nets with changed wires       12
     on new or changed cells, or with changed pins        12
     changed by the router alone                           0

``make eco_masks`` compared the two GDS files layer by layer. The changed
masks are those of the new wires and their contacts to the cells' pins::

   layer            shapes  instances
   li1                   0         39
   mcon                  0         39
   met1                167        165
   met2                213        246
   met3                 87        120
   via                   0        126
   via2                  0        120
   unchanged: poly licon1 via3 met4 via4 met5

The shapes are the top cell's own wires and the instances its via cells,
each of which holds a contact and its two landing pads. The picture
``runs/mle_eco_spares.png`` shows the eight used spares of cluster 225 and
the two function cells whose pins the patch moved (highlighted), and the
wiring of the 19 changed nets (yellow) over the cells around them, in a
frame of about 260 by 130 um.

8. Not done
===========

- The late RESTART_ACK of section 2 stays open (design review, R7-1).
- The double write that the model shows for it was not reproduced in
  simulation, because the partner model clears at once.
- The specification's section 16 was written after runs 1 to 4; the
  gate-level patch file came before run 1.
- No metal fill is drawn over the block, in release 1.3 as in 1.4.
- Mutant 08 of release 1.2 stays undecided (section 4).
