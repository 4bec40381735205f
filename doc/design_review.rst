===============================================================================
Maitland-MLE Cache-Mirror Link Engine: Design Review
===============================================================================

1. Plan review
==============

The plan was reviewed against the hand-off requirements before design work
started. Each finding was shown with a failing case, and the plan was fixed.
The findings are listed in the table below with the test or run that covers
them. "Not yet covered" stands until such a test or run has passed.

======  ========  ==============================================  ==============================================  ==============================
ID      Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ==============================
DR-01   high      Only buffers written to memory returned an      Every released payload buffer returns its       bench: workload, link_errors
                  R_RDY, so ACK frames, CRC failures, EOFa and    credit (specification, section 6.5).
                  completed-generation frames leaked credits
                  until both directions stopped.
DR-02   high      A header-only final ACK for every 2 KB          Final ACKs ride in ``RX_ID`` of data frames;    bench: workload (787.4 cycles each way)
                  exchange both ways made 804 core cycles per     ACK frames only on errors and an idle link
                  frame against 790.                              (sections 6.2, 10.1).
DR-03   high      The incoming completion was issued at the last  The incoming completion is issued when the      bench: axi_errors
                  commit, before the data reached memory, and a   final ACK is due (all frames committed, no
                  later SLVERR never reached firmware.            writes outstanding) and carries the outcome.
DR-04   high      A commit and a write response updating one      Per-field write enables on hot lines and one    bench: commit_race; commit unit bench
                  hot line in the same cycle lost the             adder for increment and decrement together
                  decrement, so no final ACK was ever sent.       (section 3.4).
DR-05   medium    Holding every descriptor of a slot in flight    Hold only on byte-range overlap; later          bench: overlap
                  serialized sequential writes to one slot.       descriptors pass a held one (section 7.2).
DR-06   high      Resets left credits and FIFO pointers           Both FIFO sides cleared on either reset; link   bench: resets, restart
                  inconsistent (credit 0 for good, 8 frames       reset after core or link reset (sections 2.2,
                  against 4 buffers, a FIFO reading 10 words).    2.3, 6.5).
DR-07   high      Uninitialized context SRAMs showed phantom      All 256 lines cleared after every core reset,   bench: resets, restart (clear before desc_ready); gate simulation from all ones and random starts in the full sign-off run
                  exchanges and could match a stale completed     with ``desc_ready`` low and the intake closed
                  generation.                                     (section 3.5).
DR-08   medium    Every frame beyond a gap sent its own early     One early ACK per gap and round; older rounds   bench: link_errors
                  ACK, so one CRC error cost several rounds of    ignored (sections 6.2, 6.3).
                  the retry limit.
DR-09   medium    A frame lost on the wire made the receiving     The receiver sends an ACK frame for each        bench: link_errors (recovery bounded), timeouts
                  engine resend its own exchanges.                unfinished incoming exchange; a credit
                                                                  timeout runs the link reset (sections 6.5,
                                                                  6.6).
DR-10   high      Two reads in flight kept line rate only below   Prefetch buffer and reads in flight sized       bench: workload, latency
                  about 82 cycles of read latency.                from the latency budget (section 10.2).
DR-11   medium    A corner clock pin put the farthest core sink   Clock pin at the middle of the north edge,      own clock report, commit 725b123: insertion 3.135 ns, skew 0.459 ns (see R3-1)
                  about 3.8 ns away at the slow corner.           one trunk, branches of about 2 mm, gates at
                                                                  the leaf.
DR-12   high      The SRAM Liberty's 0.04 ns pin transition       Run-time Liberty copy without the limit; the    sign-off electrical check on the routed design, 168 SRAM pins held to 1.0 ns
                  limit cannot be met and stops repair.           SDC holds the pins to 1.0 ns (section 9).
DR-13   high      The trunk rule covered ``clk_core`` only and    The rule covers every clock net of all three    own trunk-layer check, commit 725b123: all 148.0 mm on the rule (see R3-2)
                  clock pins landed on met2.                      clocks; clock pins on met4.
DR-14   medium    Core and link events were missed as             Events are counted in their own domain and      bench: registers, link_errors
                  one-cycle pulses into the register clock.       cross as toggles or Gray counts (section 8.3).
======  ========  ==============================================  ==============================================  ==============================

One observation had no failing case. At ``HOT_ENTRIES`` = 32 the commit
cycle's line select, merge and find-first-zero were estimated near 10 ns with
the derate, so placed timing must be checked at the chosen size before the
size is frozen. At the chosen size of 8 the paths into the hot lines had
2.24 ns of slack after placement (Placement of the trial netlist, section 2).

2. Second review of the plan
============================

A second reading of the plan found the cases below. Each was settled in the
specification, and is listed with the test or run that covers it.

======  ========  ==============================================  ==============================================  ==============================
ID      Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ==============================
R2-1    high      After a core reset of one engine its            After the link reset that follows a core        bench: restart
                  generations restart, so a new exchange could    reset the engine sends RESTART; the partner
                  match a completed generation at the partner     clears its incoming contexts and restarts its
                  and be acknowledged unwritten, and the          open outgoing exchanges from frame 0 before it
                  partner's resends could target cleared          answers RESTART_ACK (section 6.7).
                  contexts.
R2-2    high      A link reset while payload buffers still held   LR is sent, or answered, only once every local  bench: resets
                  committed frames either lost them as            buffer is written out or dropped, and no R_RDY
                  duplicates or overfilled the buffers and        is sent for buffers occupied when the link
                  raised the credit above 4.                      reset began (section 6.5).
R2-3    high      A core reset in the middle of an AXI4 write     Integration rule: the fabric port is reset      integration rule; the bench resets its memory with rst_core_n, no run shows the fault
                  burst left the fabric expecting the rest of     with ``rst_core_n`` (Maitland-MLE Interface,
                  the burst, so later data landed at wrong        section 7).
                  addresses.
R2-4    high      ``RX_ID`` had no value meaning "no ACK", so     Generation ``0xFF`` is never allocated, and     every run checks that generation 0xFF is never sent; the gen_wrap run, outside CI, takes every index from 0xFE to 0x00 under traffic (generation wrap record)
                  index 255 at generation 255 could be            ``RX_ID`` ``0xFFFF`` means no ACK (section
                  completed by any data frame.                    5.2).
R2-5    medium    After a register or core reset alone the        The core copy loads only while ``CFG_VALID``    bench: resets, restart
                  core's copy of the region base could take a     is set; after a core reset, data frames are
                  reset value and frames landed at the wrong      dropped until it has loaded (section 8.2).
                  base.
R2-6    high      The 64-beat prefetch buffer underran in every   80-beat buffer with five bursts in flight,      bench: workload, latency; segmenter unit bench (787.4 cycles at 180)
                  full frame at the stated 180-cycle read         which covers 192 cycles (section 10.2).
                  latency, because a read's space is freed only
                  as the link drains it.
======  ========  ==============================================  ==============================================  ==============================

3. Review of the clock structure and closure
============================================

The clock structure of the plan was revised after the first routed trees,
and the closure work raised the further cases below. Each was shown with a
failing figure from a run, and is listed with the run that covers the fix.

======  ========  ==============================================  ==============================================  ==============================
ID      Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ==============================
R3-1    high      Single inverters drove 0.67 and 0.50 pF of      Every driver is a branch point with at most     own clock report and stage
                  branch wire and taps with slews near 0.7 ns,    about 0.45 pF; gate copies of up to 6 flops     table, commit 725b123: 3.135 ns
                  so the routed insertion delay was 4.14 ns       drive them without a leaf buffer; stage         at ss with the derates, skew
                  against 3.5 ns.                                 budget in the specification, section 13.2.      0.459 ns (clock tree record)
R3-2    medium    0.35 mm of trunk wire was single width where    Trunk cells 20 um clear of the SRAMs, default   own trunk-layer check, commit
                  the router met via stacks, SRAM edges and       spacing in the trunk rule, and trunk repair     725b123: 148.0 mm on the rule
                  signal wires on the tracks beside the trunk.    in the ECO stage (ECO record).
R3-3    medium    The reset ports covered 11,688 endpoints in     The tester holds the resets released while      sign-off exceptions check:
                  shift mode through the synchronizer bypass,     the chains shift, by case analysis in shift     2,388 endpoints under 13
                  by a false hold path and a maximum delay.       (specification, section 2.4).                   exceptions (constraints record)
R3-4    low       Shift setup slack read +1.99 ns at a 50 ns      The functional crossing bound was dropped from  sign-off slack check, shift at
                  period because the functional 12.5 ns           the shift constraints, and the hold cut         ss: +22.3 ns (constraints
                  crossing bound had been copied into shift.      between the clocks kept.                        record)
R3-5    high      After a 10 ns core reset the engine sent a      A link reset no longer clears the record of a   short_resets run (in CI),
                  second RESTART 17 cycles after the first,       sent RESTART, as in the protocol model; a lost  gen_wrap run, sign-off bench
                  where a repeat must wait XCHG_TIMEOUT ticks.    RESTART is sent again by the timer.             (testbench record, 4.4)
R3-6    medium    Sign-off read hold at ff_n40C_1v95 of           An ECO stage repairs against the extracted      sign-off slack check after the
                  +0.009 ns on the ``axi_rlast`` input after the  parasitics of each corner after routing.        ECO (ECO record)
                  flow's repair on estimated wires.
======  ========  ==============================================  ==============================================  ==============================

4. Review of the clock power plan
=================================

Release 1.0 took 45.3 mW in its clock network. The first plan to recover
it put a copy of each clock gate at the tap level, driving gated leaf
buffers that switch only with the enable, and gave the specification's
clocking section a stage budget and a power estimate for each level. That
plan was reviewed against the requirements with only that section and the
power breakdown of release 1.0 (clock tree record, section 2.1) at hand.
The findings are listed below with the disposition. The plan's first routed
trial confirmed R4-1 and R4-5 (insertion 3.610 ns, 85 trunk nets off the
rule after eight trunk repair passes), so the copies went back to the leaf
level, where R4-2, R4-3 and R4-5 no longer arise. The released tree is
described in the specification, section 13.2.

======  ========  ==============================================  ==============================================  ==============================
ID      Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ==============================
R4-1    high      The budget held 66 ps below the 3.5 ns          Copies back at the leaf level below the taps,   own clock report, release 1.1:
                  insertion limit, and the plan's own rules       budget at the largest group of each level       3.288 ns at ss with the
                  allowed sector loads that use it up. The        (3.08 ns), judged at the tree stage and routed  maximum RC (clock tree record,
                  routed trial read 3.610 ns.                     with each corner's own extraction.              section 5)
R4-2    medium    Gated and free branches parted at the sector    Taps again drive copies and leaf buffers        own hold share check, release
                  driver, so neighbouring flops shared less of    together, as in release 1.0.                    1.1: 1.56%; sign-off hold in
                  the clock path and shift hops needed more hold                                                  both modes, +0.119 ns
                  repair.
R4-3    medium    Copies clocked at the sector driver lost about  Copies at the leaf level, where their clock     sign-off slack check with the
                  1.1 ns on the clock-gating setup checks of      comes one cell before their flops'.             gating checks, release 1.1:
                  their enables.                                                                                  setup +0.819 ns
R4-4    medium    The estimate covered the clk_core cells only,   The tree stage's power run covers the whole     sign-off power check and
                  without the delay cells and the other clocks,   network as the sign-off counts it, and on the   goals, release 1.1: 26.52 mW
                  and gave no total.                              release 1.0 layout with the sign-off's          of 124.32 mW
                                                                  parasitics reads 45.28 mW, as the sign-off
                                                                  does. Goals of 128 and 30 mW stand in the
                                                                  sign-off configuration.
R4-5    medium    Every copy output became a trunk net, with      Copies drive their flops again, so their nets   own trunk-layer check, release
                  about four times the double-width wire, and a   are leaf nets. Trunk nets are found by a walk   1.1: all 105.3 mm on the rule
                  trunk net that also drives a flop would drop    from the port through buffers, inverters and
                  out of the check.                               gates, and a net that drives a sink is a leaf
                                                                  net, as the requirements define the trunk.
R4-6    medium    Flop clock-pin slew at the typical corner was   Copies of at most 6 flops within 100 um hold    sign-off clocks check, release
                  not budgeted, and clkbuf_4 leaves rested on an  about 0.025 pF. A leaf is a clkbuf_4 only up    1.1: 120 ps at tt
                  estimated load.                                 to an estimated 0.030 pF, and delay cells
                                                                  never drive sinks.
R4-7    medium    The plan set no clk_reg target against          Unchanged from release 1.0. The tree builder    sign-off slack checks of the
                  clk_core.                                       builds clk_reg, and the paths between the two   paths between clk_core and
                                                                  clocks are timed together.                      clk_reg
R4-8    medium    Padding every branch to a heavy outlier gave    The gate's flops are drawn together before the  clock tree record, sections 1
                  many full-rate delay cells.                     tree, which evens the copies' loads. 283 delay  and 3
                                                                  cells against 1,210 in release 1.0.
R4-9    medium    Whether the skew limit takes the derates was    The specification, section 13.2, measures skew  own clock report, both ways:
                  unsettled.                                      with each corner's own extraction and the       0.511 and 0.578 ns at ss
                                                                  derates at one. Both figures are reported.
R4-10   low       Shift-mode clock power and the test_mode net    Not a target. The test_mode tree is repaired    sign-off electrical check;
                  were not planned.                               for slew in the flow. Shift-mode power was not  shift-mode power not run
                                                                  estimated.
R4-11   low       Port registers' insertion and port budgets      Port budgets count from the mean register       sign-off clocks and slack
                  were not stated.                                arrival, and the sign-off checks port-register  checks, release 1.1: port skew
                                                                  skew.                                           0.228 ns
R4-12   low       Table and text disagreed on fanouts and cells.  One budget table at the largest group of each   specification, section 13.2
                                                                  level, printed by make clock_budget.
======  ========  ==============================================  ==============================================  ==============================

5. Review of the link-up resend change
======================================

Release 1.2 changes one rule of the link protocol (specification, section
6.5): an exchange whose last frame a link reset cut before the segmenter
reported it sent is resent after link-up, where release 1.1 waited for its
timeout. The change's plan was reviewed against the requirements with only
the specification's sections 6.3 to 6.7 and the plan at hand, working the
cases of a RESTART in progress, a core reset, a second link reset, BB_SC
recovery, ACKs that cross the link reset and ``RETRY_LIMIT`` at 1 and 15
step by step. The review ran no simulation. Its findings are listed below
as R5-1 to R5-6 with the disposition. R5-7 and R5-8 were found by the
change's new testbench runs on the first RTL of the change, and are listed
here because they changed the rule.

======  ========  ==============================================  ==============================================  ==============================
ID      Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ==============================
R5-1    medium    A job that the segmenter took while the link    None for the first path. The mark stays         bench: workload and latency
                  was down is marked although none of its frames  conservative, as the link-up resend of waiting  (no resend after the first
                  was on the link, and is resent once more than   exchanges is. An exact mark needs the           link-up), cut_last_frame
                  needed. A second path marks exchanges taken     transmitter to record the cut frame's OX_ID     (second link reset after the
                  after a RESTART_ACK that arrives during the     and carry it to the core, about 20 flops and a  resend is issued: one resend
                  first link-up pass after a core reset.          crossing. The second path is fixed: the new     more than needed, as the
                                                                  register ``link_cut`` allows marks only after   specification allows)
                                                                  a link reset that began once the RESTART was
                                                                  answered.
R5-2    medium    R_RDYs owed by BB_SC recovery could be sent     None needed. The credit unit clears the owed    RTL read (``mle_credit``);
                  after a link reset and raise the partner's      count while the link is not up and caps the     bench: cut_middle_frame,
                  credit above 4.                                 credit at 4, as release 1.1 already does. The   BB_SC case (lost frames and
                                                                  specification now says so.                      an R_RDY around the cut, no
                                                                                                                  credit error); no run drives
                                                                                                                  a link reset between BB_SC_s
                                                                                                                  and the next gap
R5-3    medium    A link reset that cuts RESTART or RESTART_ACK   None in this change. Release 1.1 behaviour,     not run; listed as open
                  leaves the restart to its timeout               outside the rule that the change alters.
                  (``XCHG_TIMEOUT``), and a repeated clear costs
                  the partner's exchanges a second retry.
R5-4    low       The bound held only up to 43 open exchanges     Outgoing open exchanges are at most 32 (the     bench: cut_last_frame, 941
                  and its conditions excluded normal traffic.     exchange table), so the drop term rules. The    cycles against 1,024
                                                                  specification states the conditions (no job
                                                                  or ACK frame ahead, ``MIN_GAP`` at 2) and the
                                                                  cost of each job ahead.
R5-5    low       A resend "from ``o_acked``" when every frame    None needed. Every job starts at the last       bench: timeouts (final ACK
                  is acknowledged would send nothing.             frame when ``o_acked`` equals ``o_frames``, as  lost)
                                                                  the timeout rule says.
R5-6    low       The mark depended on when ``seg_holds`` clears  None needed. The engine handles one action at   bench: cut_last_frame
                  and on the line's table entry.                  a time, so a pending report still counts as     (second link reset during
                                                                  held, and the mark of the released rule reads   the drain)
                                                                  neither ``seg_holds`` nor the entry.
R5-7    high      At RETRY_LIMIT 1, a cut exchange with the mark  No ``o_gap`` is set on an exchange in its last  bench: cut_last_frame and
                  set, or an early ACK during sending (release    allowed round, by the pass, an early ACK or a   cut_middle_frame, RETRY_LIMIT
                  1.1 too), ended at the report while its job     RESTART answer. Its timeout ends it with        1 cases (both fail on release
                  still counted as held, so its completion was    RETRY_LIMIT, with the job no longer held.       1.1); protocol model runs
                  never issued and its index stayed in use.                                                       linkup_r11_report and
                                                                                                                  linkup_r11_restart
R5-8    medium    RESTART_ACK came back within the first link-up  The register ``link_cut`` (R5-1). Marks need a  bench: workload, latency,
                  pass, so exchanges started after it were        link reset that began after the RESTART was     timeouts and link_errors
                  marked and resent, which broke four release     answered.
                  1.1 runs.
======  ========  ==============================================  ==============================================  ==============================

6. Review of the spare cells and the core clock heads
=====================================================

The spare-cell plan, the floorplan and the rebuilt upper levels of the core
clock tree of release 1.3 were reviewed before the release run against the
requirements and the specification's sections 12, 13 and 15 alone, with the
spare cell listing. The cases worked were a change of release 1.2's size
drawn from the spares nearest ``mle_rtx``, a spare flop used as a new
register, and the spares' effect on the trunks, taps, hold and scan. The
findings are listed in the table below with what was done and what covers
each. The plan reviewed was that of the first run with spare cells, whose
gates were all of drive 1.

======  ========  ==============================================  ==============================================  ==============================
ID      Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ==============================
R6-1    high      The reach was derived for ``nand2_1``. The      The stacked gates are of drive 2 (``nor2_2``,   specification, section 14.3
                  stacked gates of drive 1 (``nor2_1``,           ``a21oi_2``, ``o21ai_2``, ``xor2_2``), and the  (table of every cell from the
                  ``a21oi_1``, ``o21ai_1``, ``xor2_1``) gave      reach is derived at the 1.0 ns limit for every  kit's Liberty); make
                  1.15 to 1.31 ns at 150 um of wire, over the     cell of the mix. The weakest, ``a21oi_2``,      spare_check on the release
                  1.0 ns limit.                                   reaches 202 um and gives 0.78 ns at 150 um.     database
R6-2    high      A change of release 1.2's size (193 gates)      None to the plan. Section 14.1 states the       specification, section 14.1;
                  near ``mle_rtx`` would draw cells from 350 to   capacity (about 55 logic cells within reach of  a trial metal-only change is
                  600 um away, beyond the reach.                  one point) and that such a change stays an      not run (the next change)
                                                                  all-layer change.
R6-3    high      A metal-only change cannot resize, and hold     A delay cell in each general cluster in place   specification, sections 15.2
                  repair by ``buf_4`` gives 0.07 to 0.09 ns at    of one ``buf_4``. Section 14.5 limits metal     and 15.5; not run
                  ff.                                             repair to the spare buffers, inverters and
                                                                  delay cells near the change.
R6-4    high      A used spare is ``dont_touch``, and the spare   Section 14.5 gives the steps: clear the mark,   specification, section 14.5;
                  check would fail on it.                         reconnect, and list the used spares, which the  the check's list of used
                                                                  check then holds to their place alone.          spares is not written yet
R6-5    medium    Hold of a used spare flop, often on a leaf      None. The released database holds every spare   sign-off hold at ff (release
                  buffer of its own.                              flop's scan path, and hold is timed on it.      run); a used flop is timed by
                                                                                                                  its change's sign-off
R6-6    medium    Reset value and clock domain of a used spare    Section 14.5 gives the reset connection and     specification, sections 15.5
                  flop.                                           the two inverters of a reset value of 1. Spare  and 15.6; not run
                                                                  flops serve ``clk_core`` only.
R6-7    high      The 300 um flop reach was not derived.          Derived from ``sdfrtp_1`` ``Q`` at 1.0 ns       specification, section 14.3
                                                                  (311 um). Data from farther than 150 um needs
                                                                  a spare buffer on the way.
R6-8    medium    Spare flops add leaf buffers, trunk wire and    None. Their cost is measured.                   sign-off clock power, make
                  clock power, and can set the skew.                                                              checks (trunk rule, skew) on
                                                                                                                  the release database
R6-9    low       A chain ending on a spare flop; scan patterns   None. The stitch ends no chain on a flop whose  make scan_sim on the release
                  change once a spare flop is used.               data input is tied.                             netlist (every chain)
R6-10   high      The clock budget used 0.15 fF/um of trunk       The budget takes 0.21 fF/um for the trunk       specification, section 13.2;
                  wire where the extraction gives about 0.21.     levels.                                         make clock_report on the
                                                                                                                  release database
R6-11   high      The budget table did not describe the built     The table is printed for the built levels.      specification, section 13.2
                  tree (pin buffers, central drivers, south
                  run, sector loads).
R6-12   high      The head move rule could pass a net over the    The central drivers stand half way down the     make head_slew and
                  stage limit, chiefly in the south band, where   run from the pin buffers, so the south pin net  head_slew_bad on the release
                  the central driver carried the channel.         and the central driver share the channel. A     database
                                                                  trial had the south pin net at 0.482 ns, which
                                                                  the check failed. The check judges every
                                                                  stage on every build.
R6-13   low       The reason given for the 0.45 ns stage limit    Reworded: the margin is at the clock cells'     specification, section 13.2
                  was wrong.                                      inputs.
R6-14   low       Skew is measured with the derates at one.       None. Both figures are recorded.                own checks record
R6-15   low       Figures that disagreed (channel width, repair   Corrected where the text was wrong.             specification, sections 12.2,
                  cell count, cluster span, grid count).                                                          15.2 to 15.5
======  ========  ==============================================  ==============================================  ==============================

7. Review of the restart rule of release 1.4
============================================

The restart rule of release 1.4 and its metal-only ECO were reviewed before
the release run by one reviewer, from the requirements, the specification's
sections 6.5 to 6.7 and 15, and the change's plan (section 16 with the
gate-level patch and its spare assignment) alone. Those section numbers are
those of the specification at commit 31cbc96, where section 16 described the
metal-only change; the rule is now in the RTL, and the spare cells are
section 14. The review worked the
cases of a RESTART cut on the link or queued, a RESTART_ACK cut, received or
held at the partner, a second link reset, a core reset, a RESTART_ACK during
the link-up pass, an ACK across the link reset, BB_SC recovery and
``RETRY_LIMIT`` at 1 and 15, and checked the patch pin by pin against the
Boolean forms and the cells against the spares' reach and drive. The review
found the patch equal to its forms and every wire within reach. The plan
reviewed already held the repeat for the link-up pass, which came from the
protocol analysis of a first form of the rule that repeated at once at
link-up. The findings are listed in the table below with what was done and
what covers each. Finding R5-3 of section 5 is the change itself.

======  ========  ==============================================  ==============================================  ==============================
ID      Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ==============================
R7-1    high      A RESTART_ACK that the partner issued before    None in release 1.4. The hold of the link-up    open; specification, section
                  its link went down, held behind the dropped     pass covers a held RESTART_ACK that arrives     6.7; make restart_late_ack
                  rest of a data frame that the link reset cut,   within the pass (case e1). A hold of 850        (listed miss)
                  can reach the engine after the link-up pass.    cycles needs a 10-bit count beyond the spare
                  The repeat has then left, the partner takes it  cells, so the case is stated as a failure with
                  as new and erases frames of the engine that it  its conditions and cost.
                  had committed. Release 1.3 had no repeat here.
R7-2    medium    The protocol model was not rerun for the rule   The message model takes the rule with its hold  model record; make eco_model
                  of release 1.4.                                 and a RESTART_ACK held across the link reset.
R7-3    medium    The bound of 1,024 cycles holds with no other   The bound is stated once with its conditions,   specification, section 6.7;
                  pass ahead (338 + 12 N) and not with a whole    as for the link-up resend of section 6.5.       restart run (bound assertion)
                  pass ahead at more than 17 open exchanges, or
                  without a free credit.
R7-4    medium    Whether the hold covers the whole pass without  The hold also covers the link-up edge           restart run (a repeat before
                  a gap cycle was not shown, and the mode         (link_up_seen clear), before pend_linkup is     256 cycles fails); sign-off
                  encoding was not given.                         set. The RTL gives the encoding, and the        equiv and rtl
                                                                  netlist is proved equal to it.
R7-5    medium    No hold or setup analysis of the new paths,     None needed: the sign-off times every path at   sign-off slack (ECO record)
                  and no delay cell named for a hold miss.        both corners with extracted wires.
R7-6    medium    ``_02307_`` is driven by an ``inv_1`` and       None needed: the sign-off judges its            sign-off electrical (ECO
                  grows to 208 um.                                transition on the extracted wire.               record)
R7-7    low       The spare flop's reset branch was not named.    ``net10212`` is the core reset branch of        specification, section 16.3;
                                                                  ``restart_sent`` (a buffer of the synchronized  sign-off slack (recovery and
                                                                  ``rst_core_n``, 19 loads).                      removal); scan shift
                                                                                                                  simulation
R7-8    low       The masks that change were not listed.          Listed from a layer-by-layer comparison of the  make eco_masks; integration
                                                                  two GDS files.                                  notes, section 10.4
R7-9    low       What the chip team must redo was not listed.    Listed: scan patterns, test program, chip       integration notes, section
                                                                  timing with the new views, chip DRC and LVS.    10.4
R7-10   low       ``restart_relink`` stays set after the restart  Stated as harmless.                             specification, section 6.7
                  ends.
R7-11   low       A link reset between the restart timeout and    Stated.                                         specification, section 6.7
                  the RESTART's reload leaves the RESTART
                  unheld.
R7-12   low       The hold also holds the timeout's RESTART,      Stated: only while a link-up pass is pending    specification, section 6.7
                  with no stated limit.                           or running.
R7-13   low       Retries of the partner's exchanges over         Stated: two for each link reset during the      specification, section 6.7
                  several link resets were not bounded.           restart.
R7-14   low       Three statements of section 6.7 were not exact  Reworded.                                       specification, section 6.7
                  (when an answer counts as sent, the timeout
                  RESTART after a lost RESTART, a RESTART_ACK
                  received before the link reset).
R7-15   low       The wire table compared with the wire at 1.0    The table gives both.                           specification, section 16.3
                  ns, not with the reach.
R7-16   low       The spare listing was not among the review's    The spare check holds the used spares to their  make spare_check on the ECO
                  inputs, and the register map was not given.     places and nets; the map is stated.             database; specification,
                                                                                                                  section 16.3
R7-17   low       No action was stated for a start database that  Stated: the ECO stops.                          specification, section 16.1;
                  fails its checksums.                                                                            make eco_final
======  ========  ==============================================  ==============================================  ==============================
