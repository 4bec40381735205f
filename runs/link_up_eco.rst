=====================================
Link-up resend ECO of release 1.2
=====================================

1. Change
=========

Release 1.2 changes the link-up rule of the specification, section 6.5: an
exchange whose last frame a link reset cut before the segmenter reported it
sent is marked with ``o_gap`` by the link-up pass and resent once its job is
reported, where release 1.1 left it to its timeout. The change touches
``mle_rtx`` alone and enters release 1.1's routed database as an all-layer
ECO, because the layout holds no spare cells (specification, section 14).

The patched copy is built under ``build/eco`` from ``eco/rtl.patch``,
``eco/tb.patch``, ``eco/model.patch`` and ``eco/design.patch``. The gate
patch ``eco/mle_eco_patch.v`` holds only the logic that the change adds, and
``eco/eco_layout.tcl`` places and routes it on the frozen database
(``make eco_final``).

2. New run on the frozen RTL
============================

The change's testbench runs, ``cut_last_frame`` and ``cut_middle_frame``,
were run once on release 1.1's RTL with the change's testbench and design
file patches but without ``eco/rtl.patch``, by
``signoff run signoff/mle_eco.toml --only lock,design,bench`` on a copy of
``build/eco`` refilled that way. Both fail, and the ten runs of release 1.1
pass::

   FAIL  bench        15 of 17 items passed, 110 s
         fail run/test=cut_last_frame,seed=11: BENCH FAIL watchdog in run cut_last_frame at core cycle 160001, 12 errors before
         fail run/test=cut_middle_frame,seed=12: BENCH FAIL run cut_middle_frame: 7 bench errors, 0 partner errors

The first failure of ``cut_last_frame`` is the cut last frame itself, which
release 1.1 recovers only by the exchange timeout (``XCHG_TIMEOUT`` is 6
ticks in these runs)::

   [105406.2 ns, core cycle 8432] ERROR cut last frame: first frame of round 1 left 7009 core cycles after the link came up, bound 1024
   [284718.8 ns, core cycle 22777] ERROR second link reset during the drop: first frame of round 1 left 6185 core cycles after the link came up, bound 1024
   [694331.2 ns, core cycle 55546] ERROR cut last frame with jobs behind it: first frame of round 1 left 6871 core cycles after the link came up, bound 4176

Its cases at ``RETRY_LIMIT`` 1, and those of ``cut_middle_frame``, show the
second fault that release 1.2 removes (design review, section 5, R5-7). An
early ACK during sending or a RESTART answer sets ``o_gap`` in the last
allowed round, the exchange ends at its report while its job still counts
as held, and no completion is issued::

   [1387606.2 ns, core cycle 111008] ERROR descriptor tag 1013 has no completion
   [1387682.2 ns, core cycle 111015] ERROR STATUS shows 1 exchanges in flight after RETRY_LIMIT 1 and a partner core reset
   [802806.2 ns, core cycle 64224] ERROR RETRY_LIMIT 1: traffic not done within 20000 core cycles (0 descriptors queued, 1 completions and 0 partner exchanges open)

On the patched RTL all twelve runs pass. The resend's first frame left 395
to 931 core cycles after the core saw the link up, against the bound of
1,024 of the specification, section 6.5 (928 with the job in the segmenter
at 180 cycles of read latency, 922 to 931 over the 14 resends at
``RETRY_LIMIT`` 15, and 3,886 with four frames of jobs ahead against 4,176).
The bench reports the largest as ``bench_linkup_resend_cycles``.

The table below maps each counterexample of the protocol model (model
record, section 13) to the testbench case that covers it. The model reaches
the last allowed round through a first link reset, because its
``RETRY_LIMIT`` counts resends; the testbench reaches it directly at a
register value of 1.

=========================================  ==========================================================
Model counterexample                       Testbench case
=========================================  ==========================================================
Cut last frame leaves no gap (deadlock)    ``cut_last_frame``: cut last frame, job in the segmenter
                                           at link-up
Early ACK marks a gap in the last round    ``cut_middle_frame``: ``RETRY_LIMIT`` 1, early ACK during
                                           sending
RESTART answer marks a gap in the last     ``cut_last_frame``: ``RETRY_LIMIT`` 1, a partner core
round                                      reset cuts the last frame
Link-up mark in the last round (rule       ``cut_last_frame``: ``RETRY_LIMIT`` 15, the last frame
without its guard)                         cut in every round
=========================================  ==========================================================

The sign-off's mutants, drawn at random over the whole design, put none on
the lines that the change touches. Each changed condition was therefore
also mutated by hand in a scratch copy, which is not kept, and run. Of 17
such mutants, 13 were caught by the new runs and 2 only by runs of release
1.1 (``link_cut`` loaded in every cycle, and without reset). Three survived the first version of the runs
(a job issue that does not clear the mark, and the job register's index
ignored or dropped from the mark's condition), and the runs gained the
cases with jobs behind the cut exchange and checks of ``CNT_RESENDS`` to
catch them. Two survive: the link-up action without ``!l_waiting`` and
without ``l_open``. Both are argued equivalent and were not proved. A
waiting line takes the resend or the failure in the same action, and both
clear ``o_gap``, so the word written is the same. A line that closed
between the sweep and the action gets ``o_gap`` written, which no action
reads, and the next allocation writes the word whole.

The mutants were made again and kept for release 1.3 (review runs of
release 1.2, section 2). Of 18, four survive every run: the two above, of
which the one without ``!l_waiting`` was then proved equivalent, and two
that were not among these 17 (``link_cut`` loaded at link rise, and the
job register matched by entry).

3. ECO runs
===========

The table below gives each ECO layout run that decided something, in order.
Setup is the ECO script's own extraction at ss, worst of all endpoints,
after its last repair round. Runs 1 to 4a were made on a build machine that
was later replaced, and their logs went with it, so only the figures noted
at the time are given and a dash marks one that was not noted.

=====  ==========================================  ==========  ========  ========  ==============================
Run    Patch                                       Setup ns    Hold ns   Cells     Result
                                                                         added
=====  ==========================================  ==========  ========  ========  ==============================
1      rule of commit 6786d65, before repair       -12.096     --        --        setup missed
1a     the same, after the repair rounds           -0.895      --        --        setup missed
1b     the same, gates started at the centre of    -1.000      --        --        setup missed; the rule was
       their registers                                                             changed so that the patch
                                                                                   reads only engine and
                                                                                   hot-line registers
2      a rule between those of commits 6786d65     +0.012,     --        --        met in both
       and d28a884, two runs                       +0.336
3      rule of commit d28a884, with ``link_cut``   +0.421      --        --        sign-off +0.545 ns, DRC and
                                                                                   LVS passed
4      rule of commit b4c1e31, the retry guard,    +0.106      --        --        met with little margin
       first repair margins
4a     the same, 0.3 ns setup margin, 4 rounds     +0.484      +0.134    337       trunk check failed on 25 um
                                                                                   of two ``clk_core`` trunks
5      the same, with trunk repair passes          +0.469      +0.134    337       every check passed
       (commit dd59ce7)
=====  ==========================================  ==========  ========  ========  ==============================

The log of run 5, which make rebuilds exactly, reads::

   eco start: setup 0.638 ns, hold 0.134 ns, slew 2, load 0
   eco flop: u_rtx.link_cut$_DFFE_PP0P_ beside u_rtx.link_up_seen$_DFF_PP0_, before u_rx_in.aq_mem\[1\]\[10\]$_DFFE_PP_ in its scan chain
   eco patch: 193 cells, 193 new nets, 67 register inputs driven
   eco placement: largest move of a patch cell from its target 72.8 um
   eco routing: 500 nets to route
   eco round 1: setup 0.057 ns, hold 0.134 ns, slew 24, load 0
   eco routing: 180 nets to route
   eco round 2: setup 0.487 ns, hold 0.134 ns, slew 2, load 0
   eco trunk pass 1: 12 narrow segments on 2 trunk nets, 15 signal nets beside them routed again
   eco trunk pass 2: no narrow trunk segment
   eco cells: 337 added, 0 removed, 0 moved or resized, fill cells aside
   eco after patch: setup 0.469 ns, hold 0.134 ns, slew 2, load 0

The placement of the patch moved no start cell: the fill cells were taken
out, every start cell was locked, and the patch gates went into free sites,
the farthest 72.8 um from its target. Repair round 1 left 24 pins over the
slew limit on new wires, which round 2 repaired. The two pins over the limit
before and after are the core clock heads' far loads, which the ECO does not
touch (section 5).

4. Frozen and ECO
=================

The table below gives the main figures of release 1.1 and of the ECO, each
from its configuration's sign-off in the release run of release 1.2
(sign-off record, section 8), and the chains from the scan shift
simulation of each final netlist.

===============================  ====================  ====================
Figure                           Release 1.1 (frozen)  Release 1.2 (ECO)
===============================  ====================  ====================
Setup slack, func, ss            +0.819 ns             +0.584 ns
Hold slack, func, ff             +0.119 ns             +0.117 ns
Power, workload run              124.32 mW             124.41 mW
Clock network power              26.52 mW              26.53 mW
Synthesized cells                44,918                44,877
Placed cells                     62,069                62,406
Cell area                        820,107 um2           822,342 um2
Registers                        16,024                16,025
Wire length                      4.444 m               4.486 m
Static IR drop, worst rail       1.20% (21.6 mV)       1.20% (21.7 mV)
Scan chains                      8, 16,018 flops       8, 16,019 flops
                                                       (chain 2: 2,452)
===============================  ====================  ====================

The worst setup path of the ECO runs from ``u_rtx.line_entry[0]`` to
``u_rtx.act_write``, through the patch. The synthesized cell count is that
of the whole patched RTL, which synthesis maps afresh. The sign-off counts
335 cells added (the ECO script 337, with its two antenna diodes), none
removed, resized or moved, and 1,125 nets whose wires changed. The script
routed 697 nets again (500 and 180 in its two rounds and 17 in the trunk
pass), so the other 428 are nets whose wires the detailed router changed
while it cleared the new wires' violations. They were not examined one by
one. That difference does not hold: the 1,125 are 790 changed nets of both
layouts and the 335 new ones, and at least 557 of the 790 were changed by
the router alone, up to 62 um from a new cell (review runs of release 1.2,
section 4). The 335 cells are the 193 patch gates, the flop ``link_cut`` and 141
buffers and resized copies of the repairs, against the estimate of 260 made
before the first run (specification, section 14.2).

5. Core clock head slew
=======================

The tree is frozen, and the ECO moved none of its cells or wires. The table
below gives the heads' slew at ss with the kit's maximum RC, as ``make
head_slew`` reports it, on the final databases of release 1.1 and of the
ECO, both extracted by the sign-off's extractor as the views' SPEF is.

==============================  ==========  ==========  ==========  ==========
Head                            Load pF,    Output ns,  Load pF,    Output ns,
                                1.1         1.1         1.2         1.2
==============================  ==========  ==========  ==========  ==========
``clk_core_north_west_head1``   0.364       0.388       0.365       0.389
``clk_core_north_west_head2``   0.275       0.290       0.277       0.291
``clk_core_north_east_head1``   0.178       0.200       0.178       0.200
``clk_core_north_east_head2``   0.438       0.458       0.438       0.458
``clk_core_south_west_head1``   0.261       0.283       0.261       0.283
``clk_core_south_east_head1``   0.367       0.392       0.367       0.392
==============================  ==========  ==========  ==========  ==========

The slowest head reads 0.458 ns at its output and 0.537 ns at its farthest
load in both. The two heads of the north-west band read up to 2 fF more
after the ECO, from the coupling of new signal wires beside their spine.
No tree cell moved, and the two trunk nets that the ECO's route had
narrowed were routed again at double width by the trunk pass.

Release 1.1 reported 0.502 ns at the slowest head's output, read with the
router's own extraction, which the views' SPEF used then. The same
extraction with the kit's maximum RC reads 0.473 pF, 0.496 ns at the output
and 0.531 ns at the farthest load for that head, on release 1.1's database
and on the ECO's alike. The 6 ps between 0.502 and 0.496 ns was not traced.
The sign-off's timing passes every clock transition on both databases.

6. Not done
===========

- The hand mutants of section 2 were run in a scratch copy that is not
  kept, and the two survivors were not proved equivalent.
- The ECO's layout trials 1 to 4a lost their logs with the build machine.
- Gate-level simulation of the patched netlist runs only in the sign-off's
  own gate simulation, and the short core reset and generation wrap runs
  were not repeated on the patched copy.
- The design review's case R5-3 (a link reset that cuts RESTART or
  RESTART_ACK) has no run.
