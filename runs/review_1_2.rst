==================================
Review runs of release 1.2
==================================

1. Design and runs
==================

Release 1.2 adds the link-up resend rule of the specification, section 6.5,
to ``mle_rtx``: one new register, ``link_cut``, the link-up pass offering
every open exchange, and writes of ``o_gap`` by the link-up, ACK, RESTART
and job actions. The change is folded into the RTL, testbench, reference
model and design file (commit ac2d728). The runs below were made on that RTL
at commit d406cc7 and settle the review findings of the release: the hand
mutants of the change, the reset and long testbench runs that were not
repeated on the changed RTL, and the reach of the router in the ECO's
layout. Every run was held to four threads.

2. Hand mutants of the change
=============================

2.1 Mutants and runs
--------------------

The mutants of the ECO record ("Link-up resend ECO of release 1.2", section
2) were made in a scratch copy that was not kept. They were made again from
the change, one patch per mutated condition, as ``tests/mutants/linkup_*.patch``
in the form of the other patches there. Each is applied with ``patch -p0``
to a copy of the RTL and run against all twelve testbench runs of the design
file, so that every run that kills it is known::

   make mutant_run PATCH=tests/mutants/linkup_05_cut_on_rise.patch
   make mutant_table

``make mutant_run`` takes other runs as ``MUTANT_RUNS="cut_last_frame:11
restart:10"``. A run kills a mutant when it ends with ``BENCH FAIL``. A run
that ends with no verdict fails the target, and so does a mutant that
survives every run. ``make mutant_table`` runs the 18 patches two at a time
and writes ``build/mutants/table.txt``. It took 470 s, and a first run of it
gave the same table in 422 s. The unchanged RTL passed all twelve runs
beforehand in ``signoff run signoff/mle.toml --only bench`` (17 of 17 items,
94 s).

The table below gives each mutant, its result and the runs that killed it.

==  ==========================================  ========  ==========================================
No  Change                                      Result    Killed by
==  ==========================================  ========  ==========================================
01  ``link_cut`` set at every link fall,        killed    ``cut_last_frame``
    whatever ``restart_pending``
02  ``link_cut`` takes ``restart_pending``      killed    ``cut_last_frame``
    uninverted
03  ``link_cut`` loaded in every cycle          killed    ``workload``, ``link_errors``,
                                                          ``timeouts``, ``latency``
04  ``link_cut`` without reset                  killed    ``resets``
05  ``link_cut`` loaded at link rise instead    survived  none
    of link fall
06  link-up pass offers only waiting            killed    ``cut_last_frame``
    exchanges (release 1.1's sweep)
07  job register's index ignored in             killed    ``cut_last_frame``
    ``job_waits``
08  job register matched by hot-line entry      survived  none
    instead of exchange index
09  link-up mark without ``!job_waits``         killed    ``resets``, ``cut_last_frame``
10  link-up mark without ``!l_waiting``         survived  none
11  link-up mark without ``l_open``             survived  none
12  link-up mark without ``link_cut``           killed    ``workload``, ``resets``, ``link_errors``,
                                                          ``timeouts``, ``latency``,
                                                          ``cut_last_frame``
13  link-up mark with ``link_cut`` inverted     killed    the same six runs
14  link-up mark without ``can_retry``          killed    ``cut_last_frame``, ``cut_middle_frame``
15  link-up mark sets ``o_gap`` with no line    killed    ``cut_last_frame``
    write
16  early ACK marks ``o_gap`` without           killed    ``cut_middle_frame``
    ``can_retry``
17  RESTART answer marks ``o_gap`` without      killed    ``cut_last_frame``
    ``can_retry``
18  job issue does not clear ``o_gap``          killed    ``cut_last_frame``
==  ==========================================  ========  ==========================================

The first error of some killing runs is given below, one line for each kind
of failure::

   01 cut_last_frame   ERROR exchange 0101 (descriptor slot=0c31 offset=0000 length=4096 tag=1011) was sent up to round 1, expected 0 to 0
   02 cut_last_frame   ERROR cut last frame: first frame of round 1 left 7009 core cycles after the link came up, bound 1024
   03 workload         ERROR CNT_RESENDS reads 3, expected 0 to 0
   04 resets           ERROR OK completion out tag=1015 slot=0030 ox_id=0101 frames=2 status=0: final ACK arrived before its last frame was sent
   07 cut_last_frame   ERROR CNT_RESENDS of the four exchanges reads 6, expected 8 to 8
   09 cut_last_frame   ERROR CNT_RESENDS of the four exchanges reads 9, expected 8 to 8
   14 cut_middle_frame ERROR RETRY_LIMIT 1: traffic not done within 20000 core cycles (0 descriptors queued, 1 completions and 0 partner exchanges open
   17 cut_last_frame   ERROR RETRY_LIMIT 1 and a partner core reset: traffic not done within 30000 core cycles (0 descriptors queued, 1 completions an

2.2 Against the ECO record
--------------------------

The ECO record counts 17 mutants with two survivors, mutants 10 and 11 here.
Both still survive. The two that it reports caught only by runs of release
1.1 (mutants 03 and 04) are again caught only by those runs. The three that
survived the first version of the change's runs (mutants 07, 09 and 18) are
now killed by ``cut_last_frame`` through its ``CNT_RESENDS`` checks. Mutants
05 and 08 were not named in the ECO record, and both survive every run.
Since the scratch set was not kept, it cannot be said whether they were in
it.

Mutant 05 differs from the design only if ``restart_pending`` changes while
the link is down. That can happen when a RESTART_ACK is still in the core's
action queue as the link goes down, which clears ``restart_pending`` during
the link reset. The mutant then marks exchanges whose frames had all been
held back by the RESTART, and each is resent once more than needed. No run
makes a link reset meet a RESTART_ACK in the action queue. Mutant 08
differs only if the job register holds the job of an exchange that has
ended while another exchange on the same hot-line entry is open. Both cases
are argued from the RTL and not shown by a run.

2.3 Equivalence of the survivors
--------------------------------

Each survivor was tried with ``make mutant_equiv`` (the mutated copy
synthesized and proved against the RTL from the three resets, scan off),
with ``EQUIV_BUDGET=1020`` so that synthesis and search end within 20
minutes. Only exit 0 counts as a proof. Mutant 01, which the testbench kills,
was run the same way to see the job fail on a real difference. The table
below gives the outcomes.

==========  ==========  =======  =============================================
Mutant      Exit        Time     Outcome
==========  ==========  =======  =============================================
10          0           64 s     proved equivalent
11          2           944 s    no answer, search budget used at 923 s
05          2           952 s    no answer, search budget used at 932 s
08          2           987 s    no answer, search budget used at 969 s
01          2           957 s    no answer, search budget used at 936 s
==========  ==========  =======  =============================================

The verdict line of mutant 10 reads::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0

Mutant 10 is equivalent in the engine's decision alone. The mark needs
``can_retry``, so a waiting line that the mutant would mark also gets
``d_resend`` from the link-up action, which clears ``o_gap`` and writes the
line. The word written is the same with or without the term.

The job of mutant 11 ended without a proof. Its log reads::

   diagnosis: points that differ, with registers paired by name or behaviour (2): _13531_[2]:data, _13659_[0]:data
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 923 s; no-proof no relation between the registers was found

The two points are ``u_rtx.line_new_ack_word[2]`` and ``u_rtx.act_write``
in the reference. The mutant writes ``o_gap`` into a line that closed
between the sweep and the action, which these registers show at once. The
ECO record argues that no action reads ``o_gap`` of a closed line and that
the next allocation writes the word whole. A proof would have to carry that
through the ack SRAM, which the check compares only at its pins.

The job of mutant 05 ended the same way, with one point that differs,
``u_rtx.link_cut`` (``_13540_``), which holds another value between the link
fall and the link rise in the mutant. Whether that value can reach a line
depends on the RESTART_ACK case of section 2.2.

The job of mutant 08 named no point that differs. It found no relation
between the registers before its budget ran out.

Mutant 01, a real difference that ``cut_last_frame`` shows, also ended
with no answer after 936 s of search, on the one point ``u_rtx.link_cut``.
The job does not pass a mutant that differs, but within 20 minutes it does
not produce a counterexample either, so a no answer says nothing about
whether mutants 05, 08 and 11 are equivalent. Only mutant 10 is settled.

3. Reset and long runs
======================

The reset simulation, its bad copy, and the short core reset and generation
wrap runs of the testbench had not been repeated on the changed RTL. Each was
run once with its make target. The table below gives the results.

=================  ======  =========  ==============================================================
Target             Result  Time       Lines from the log
=================  ======  =========  ==============================================================
``reset_sim_rtl``  pass    under 1 s  ``reset_sim: 0 unknown output samples, 0 link words not idle``,
                                      ``reset_sim: PASS``
``reset_sim_bad``  pass    under 1 s  ``reset_sim: unknown output lite_awready, first at register
                                      cycle 3 after release``, ``reset_sim_bad: passed, the bad
                                      copy failed on lite_awready``
``short_resets``   pass    2 s        9 phases, the last ``PHASE PASS core reset of 10.0 ns, 12.0 ns
                                      after a partner SOF``, then ``BENCH PASS``
``gen_wrap``       pass    113 s      ``256 indices went from generation 0xFE to 0x00 and 256 on to
                                      0x01``, ``65792 outgoing and 1028 incoming completions, 0 with
                                      an error status``, ``BENCH PASS``
=================  ======  =========  ==============================================================

Each time is that of the whole make target. The reset simulation checked 15
core, 8 register and 10 link cycles in reset and 510, 254 and 338 after
release.

4. Reach of the router in the ECO
=================================

4.1 Method
----------

``make eco_route_diff OLD=... NEW=...`` compares the routed wiring of every
net that both layouts hold, as segments, vias and patches on each layer,
with ``flow/route_diff.py``. A database given as ``.odb`` is written out as
DEF first. The ECO log names no nets, only counts, so the nets are split by
connection. A net whose pins changed, or that connects a new or changed cell,
is counted as the ECO script's own. Every other net whose wiring changed was
changed by the detailed router alone. Fill cells are left out of the cell
comparison. The distance of a changed shape is taken to the nearest cell
outline that is new or changed, with the outlines from the kit's cell LEF.

Release 1.1's DEF in the reference build holds the connections of its nets
but no signal wiring, and the script refuses it::

   route_diff: FAIL, /var/cache/mle-ref/r11/final.def holds no routed signal wires

Release 1.1's layout was therefore taken from its routed database, which the
target writes out as DEF in 3 s. Release 1.2's DEF is the same as the DEF
written from its own database, apart from a comment line at its head. The run was::

   make eco_route_diff OLD=/var/cache/mle-ref/r11/final.odb NEW=/var/cache/mle-ref/r12/final.def

It took 41 s.

4.2 Nets
--------

The comparison found the figures in the table below.

==============================================  ==========
Figure                                          Count
==============================================  ==========
Cells added (fill aside)                        337
Cells removed, moved or resized                 0
Nets in release 1.2 only                        335
Nets in both                                    62,930
Nets in both with changed wiring                790
On new or changed cells, or with changed pins   216
Changed by the router alone                     574
Of these with the clock trunk rule              9
==============================================  ==========

The sign-off's 1,125 nets whose wires changed are the 790 nets of both
layouts and the 335 new nets. The ECO record took 1,125 less the 697 nets
that the script routed, 428, as the router's share. That subtraction does
not hold, because the 697 include the new nets and count a net routed in
both rounds twice. The script's nets among those of both layouts are 216, and the
router changed 574 more. The trunk pass routed two clock trunk nets and 15
signal nets beside them again (ECO record, section 3). Those 17 cannot be
told from the router's own changes by connection, so they are counted with
the router. Two of the nine trunk-rule nets are the trunk pass's, and at
least 557 nets were changed by the router alone.

4.3 Wiring of the router's nets
-------------------------------

The table below gives, for the 574 nets that the router alone changed, the
number whose wiring changed on each layer and their wire length in both
layouts.

=====  ====  ============  ============  ==========
Layer  Nets  Before, um    After, um     Change, um
=====  ====  ============  ============  ==========
met1   441   35,199.0      36,125.9      +926.9
met2   494   53,674.0      53,601.2      -72.9
met3   359   30,814.4      32,043.4      +1,229.0
met4   210   40,834.5      40,910.8      +76.3
vias   505
=====  ====  ============  ============  ==========

The change in wire length of each of these nets is spread as the table below
gives. Nets with no change in length moved or split segments, or changed
vias only.

====================  ====
Length change         Nets
====================  ====
0                     149
up to 1 um            150
1 to 5 um             178
5 to 20 um            80
20 to 100 um          14
100 to 500 um         3
====================  ====

4.4 Reach
---------

The router's nets hold 14,560 changed shapes. The distance of each from the
nearest new or changed cell is given in the table below, first to its
nearest point and then to its far end.

=====================================================  ==========
Distance from the nearest new or changed cell          um
=====================================================  ==========
Median, nearest point                                  5.4
90th percentile                                        22.4
99th percentile                                        43.3
Greatest, signal nets                                  62.2
Greatest, clock trunk net                              154.2
Greatest far end of a changed shape, signal nets       129.7
Greatest far end, clock trunk net                      154.2
=====================================================  ==========

The farthest signal change is a 69.9 um met1 segment of ``net8817``, 62.2 um
from ``rebuffer19662`` at its nearest point. The farthest of all is a via
of ``clknet_core_north_west_driver3``, one of the trunk nets that the trunk
pass routed again on purpose. The farthest change of each net is spread as
given below.

====================  ====
Farthest change       Nets
====================  ====
up to 10 um           270
10 to 20 um           154
20 to 40 um           113
40 to 80 um           36
80 to 160 um          1
====================  ====

For a metal-only ECO on spare cells, the router in this flow is therefore
to be expected to change other signal nets up to about 65 um from the new
wiring, and their segments can run on to 130 um. A trunk net near the new
wires can be routed again along its length.

4.5 Check of the comparison
---------------------------

The comparison was seen to report no change and then one. Release 1.2's DEF
against the DEF written from its own database gave ``nets with changed
wires 0``. A copy of that DEF in which one met2 segment of net ``_00002_``
was moved by one track (``( 66010 789990 ) ( * 790615 )`` to ``( 66470
789990 ) ( * 790615 )``) gave ``nets with changed wires 1``, counted as
changed by the router alone on met2, with no new cell to measure from.

5. Failed and not done
======================

- Mutants 05, 08 and 11 survive every testbench run and were not proved
  equivalent (no answer within the 20-minute budget each). Mutants 05 and
  08 point to cases that no run makes: a RESTART_ACK in the core's action
  queue at a link fall, and a job of an ended exchange in the job register
  while its hot-line entry is in use again. No run was added for them.
- The mutants were run in the simulator of the make targets (four states)
  only, not in the sign-off command's simulator. Mutant 04 leaves
  ``link_cut`` unknown until the first link fall, and its outcome may differ
  where unknowns start as random values.
- Release 1.1's DEF in the reference build holds no routed signal wiring.
  The figures of section 4 rest on the DEF written from its database.
- The 15 signal nets that the trunk pass routed again are counted with the
  router's nets, because the ECO log does not name them.
- The ECO record still gives two survivors and 428 nets changed by the
  router. It was not edited, and this record corrects both figures.
