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
