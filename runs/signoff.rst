============================
Full sign-off runs
============================

1. Result
=========

The sign-off command ran whole, in both modes and at every corner, on the
block routed from the RTL of commit 19ba2d3, from a clean checkout of that
commit (``make final``, then ``signoff run signoff/mle.toml``). It gave
SIGNOFF FAIL: 25 checks passed, four failed and five had nothing to judge.
The last lines read::

   PASS  drc          3 of 3 items passed, 2584 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_tx_frame_cycles=787.4 bench_rx_frame_cycles=787.4 synth_cells=44424
     die_area_um2=5.5783e+06 core_area_um2=5.4625e+06 cell_area_um2=8.308e+05
     wire_length_um=4.6595e+06 period_ns=12.5 setup_slack_ns=0.52684 hold_slack_ns=0.061774
   SIGNOFF FAIL mle (not signed off): 25 passed; failed: crossings, power, ir, record

The checks that passed include bench, gate simulation from all ones and from
random starts on both netlists, coverage (99.3% of lines and 97.6% of
branches), mutants, equivalence of the final netlist to the synthesized one
and to the RTL, structure, slack, clocks, electrical, constraints,
exceptions, placement, grid, routing (no router violation), antennas, DRC and
LVS. Every SRAM path is an estimate, because the SRAMs have typical views
only.

2. Failures and fixes
=====================

The four failures and what followed are given in the table below.

==========  ====================================================  ==========================================
Check       Failure                                               Fix
==========  ====================================================  ==========================================
crossings   the entry for the link chain's scan output matched    the entry was dropped; the scan ports of
            nothing, because that output is now timed on          the link and register chains are timed
            ``clk_link``                                          on their own clocks
power, ir   the power workload named the run as plusargs that     the configuration names the run
            the bench list does not hold (``test=workload``)      ``test=workload,seed=1``
record      no row for the block in the record of runs            a run with ``--record`` follows
==========  ====================================================  ==========================================

Power and IR drop were therefore not computed by this run.

3. Figures
==========

The main figures of the run are given in the table below.

=============================  ====================  =====================
Figure                         Value                 Limit
=============================  ====================  =====================
Setup slack, func, ss          +0.527 ns             0
Hold slack, func, ff           +0.062 ns             0
Setup slack, shift, ss         +0.860 ns             0
Core clock arrival, ss         3.87 ns (mean)        none in the command
Die outline                    4,069.16 x 1,370.88   3:1
                               um, 5.578 mm2
Core                           4,048.92 x 1,349.12
                               um, 5.462 mm2
Placed cells                   68,332                about 37,000
Cell area                      0.831 mm2
Utilization                    51.1%                 45% at the floorplan
Wire length                    4.66 m, 660,269 vias
Router violations, DRC         0, 0                  0
=============================  ====================  =====================

The placed count includes the clock tree and about 9,900 hold buffers, which
the project's own check puts at 7.0% of the cell area against 8%. The same
checks find the core clock's insertion delay at 4.46 ns against 3.5 ns and
6.0 mm of trunk wire off met3 and met4 (own checks record).

4. Second run
=============

With the crossing entry dropped and the power workload named as the bench
lists it, the whole run was repeated with ``--record`` on the same routed
block (from a clean checkout of commit 333b46d, whose RTL and layout scripts
are those of 19ba2d3). It ended::

   PASS  power        5 of 5 items passed, 648 s
   PASS  ir           2 of 2 items passed, 929 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mle: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

That checkout had no locked limits beside it, so the lock comparison had
nothing to judge; the limits file itself is the locked one. Power on the
workload run (836 us) was 113.2 mW, of which the SRAMs' own models gave
70.1 mW and the clock 15.3 mW. The static IR drop was 1.16% (20.9 mV) on
VDD and 1.12% on VSS, against 3%, with the met5 strap ends as the sources.

The block is still not signed off, because the project's own checks on the
same database miss: the core clock's insertion delay is 4.46 ns against
3.5 ns, and 6.0 mm of trunk wire runs off met3 and met4. The figures of this
run stand in ``runs/signoff.csv``.

5. Runs with the own core clock tree
====================================

The design's own ``clk_core`` tree (core clock tree record) replaced the
stock one at commit b2bfe2b. The first quick run of it (slack, electrical
and clocks) failed the slew limit of 1 ns on 14 enable pins of gate
copies::

   fail slew/func/ss_100C_1v60: 14 pins over; worst u_axi_rd.beat_bank[66].u_gate.u_cell_copy11/GATE 1.16 ns (at most 1), ANTENNA_91/DIODE 1.154 ns (at most 1)

The copies share the gate's enable, whose net gained fanout after the last
repair that saw it. The repairs on global routes now keep a slew margin of
35% in place of 20%.

The whole run on commit fcc76d1 then passed 28 checks, including
electrical, slack (+0.689 ns setup at ss, +0.024 ns hold at ff), clocks,
crossings, equiv, rtl, gatesim, power (131.9 mW) and IR drop, and failed
DRC::

   FAIL  drc          3 of 4 items passed, 2751 s
           fail rule/ct.1_b: 26 of 'ct.1_b : maximum length of mcon : 0.17um' at (2583.71, 115.69) in mle, (2583.71, 121.30) in mle, (2472.39, 170.09) in mle and 23 more

Every marker lies on the first SET_B port of an ``sdfstp`` cell. The cell's
layout holds a contact at (6.64, 1.445) to (6.81, 1.615) under that port,
which its LEF does not declare, and the router set its own contact
0.125 um beside it for the reset net, so the two merged into one contact
0.295 um long. The flow now reads a run-time copy of the cell LEF that
declares the contact (``flow/cell_lef.py``), and the rebuilt GDS holds no
contact longer than 0.17 um. The earlier runs had the same cells and no
such marker, because the router had reached those pins elsewhere.

A whole run of commit ad4fcde from a clean checkout was stopped during
its DRC, because the RTL change of commit ba04363 (testbench record,
section 4.1) followed. The whole run of ba04363 from a clean checkout
passed 28 checks, DRC and LVS among them, with no merged contact left, and
failed hold at the fast corner::

   FAIL  slack        43 of 45 items passed, 541 s
           fail hold/func/ff_n40C_1v95: -0.025148 ns (at least 0), u_rx_in.pay_p0_wdata[6]$_DFFE_PP0P_/Q to u_pay1.u_macro/din0[6]; 5 of 35403 endpoints miss, by 0.06497 ns in all

Two of the five endpoints are data pins of ``u_pay1`` and three are paths
between beat banks of the prefetch buffer. On the worst one the flow's own
timing read +0.090 ns against sign-off's -0.025 ns, because sign-off
extracts with the kit's minimum RC at the fast corner. The repairs held a
margin of 0.1 ns. Four more builds, each judged by the sign-off's slack
and electrical checks and the own checks, decided the new margin. The table
below gives them.

=================  ==========  ==========  ===========  ===================================
Hold margin,       Hold at ff  Setup at    Hold         Other
slew margin                    ss          buffers
=================  ==========  ==========  ===========  ===================================
0.1 ns, 35%        -0.025 ns   +0.891 ns   3.3%         none
0.2 ns, 35%        +0.041 ns   +0.285 ns   8.6%         slew 1.013 ns on 3 enable pins
0.15 ns, 45%       -0.008 ns   +0.888 ns   5.4%         skew 0.78 ns, slew 1.235 ns at an
                                                        SRAM pin
0.17 ns, 45%       +0.069 ns   +0.689 ns   6.6%         skew 0.82 ns, slew 1.369 ns at an
                                                        SRAM pin
0.15 ns, 35%       +0.039 ns   +0.582 ns   5.4%         none (kept, commit 5e73bd7)
=================  ==========  ==========  ===========  ===================================

The hold buffer share is the project's own check (limit 8%). A slew margin
of 45% let the repairs buffer leaf clock nets, which widened the core clock
skew beyond 0.6 ns, so it was dropped.

The run that is recorded was made on commit 5e73bd7, from a clean checkout
with the locked limits beside it (``make final``, then
``signoff run signoff/mle.toml --record``). Its netlist is identical to that
of the working build whose own checks are recorded. It ended::

   PASS  lvs          11 of 11 items passed, 1626 s
   PASS  drc          3 of 3 items passed, 2683 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mle: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The verdict is SIGNOFF PASS. The lock comparison passed against the locked
limits, and the checks with nothing to judge were frozen, rebuilt, levels,
faults and record (whose figures this run wrote). The table below gives the
main figures of the run.

=============================  ====================  =====================
Figure                         Value                 Limit
=============================  ====================  =====================
Setup slack, func, ss          +0.582 ns             0
Hold slack, func, ff           +0.039 ns             0
Setup slack, shift, ss         +1.986 ns             0
Clock pin slew, typical        119 ps                150 ps
Port skew                      0.246 ns              clocks check passes
Die outline                    4,074.22 x 1,373.60   3:1
                               um, 5.596 mm2
Core                           4,053.98 x 1,351.84
                               um, 5.480 mm2
Synthesized cells              44,997                1.5 x the planned size
Placed cells                   73,024                about 37,000
Cell area                      0.904 mm2
Utilization                    52.2%                 45% at the floorplan
Wire length                    4.66 m, 711,560 vias
Power, workload                133.1 mW (SRAM 70.1,
                               clock 34.7)
Static IR drop                 1.25% (22.5 mV)       3%
Coverage                       99.6% lines, 98.0%    90%
                               branches
Mutants                        29 of 30, 18 of 20    26 of 30, 14 of 20
Router violations, DRC         0, 0                  0
=============================  ====================  =====================

The block is still not signed off, because the project's own checks on the
same database miss: the core clock's insertion delay is 4.14 ns against
3.5 ns, and 0.35 mm of trunk wire is at single width (own checks record).
The figures of this run stand in ``runs/signoff.csv``.

6. Release run
==============

``make signoff`` ran whole from a clean checkout of commit 725b123: every
stage from RTL to GDS, the ECO stage, the hand-off views, the sign-off
command with ``--record`` and every own check with its bad-input run. It
took 2,736 s on 4 flow threads and exited 0. The sign-off command's last
lines read::

   PASS  lvs          11 of 11 items passed, 1352 s
   PASS  drc          3 of 3 items passed, 2351 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_tx_frame_cycles=787.4 bench_rx_frame_cycles=787.4 synth_cells=44918
     die_area_um2=5.5963e+06 core_area_um2=5.4803e+06 cell_area_um2=8.8859e+05
     wire_length_um=4.4234e+06 power_mw=143.07 period_ns=12.5 setup_slack_ns=0.40927
     hold_slack_ns=0.11617 timed_endpoints=82423 exceptions=13 excepted_endpoints=2388
     max_delays_ns=12.5
   SIGNOFF PASS mle: 30 passed; not applicable: frozen, levels, faults, record

A full run of commit c80daea, the rebuilt tree with the first ECO stage
before the second RTL change and the trunk repair, had also passed all 30
checks (setup +0.733 ns, hold +0.127 ns, power 141 mW), and its
``make signoff`` failed only on the trunk-layer check (154 um off the rule).

The rebuilt check held the committed LEF, Liberty models, integration SDC
and pin order equal to the ones built in the run. ``frozen`` and ``faults``
have nothing to judge, because no ECO patch of the RTL exists and the
project plants no faults of its own, and ``levels`` because the block is one
level. The recorded figures stand in ``runs/signoff.csv``. The table below
gives the main figures against the specification's limits.

=============================  ====================  =====================
Figure                         Value                 Limit
=============================  ====================  =====================
Setup slack, func, ss          +0.409 ns             0
Hold slack, func, ff           +0.116 ns             0
Setup slack, shift, ss         +21.783 ns            0
Clock pin slew, typical        125 ps                150 ps
Port skew, ``clk_core``        0.221 ns              0.5 ns
Synthesized cells              44,918                1.5 x the planned size
Placed cells                   67,084, without       about 37,000 (estimate)
                               taps, fill and
                               diodes
Cell area                      0.889 mm2
Wire length                    4.42 m
Power, workload                143.1 mW (SRAM 70.1,
                               clock 45.3)
Static IR drop                 1.24% (22.4 mV) VDD,  3% per rail
                               1.21% (21.7 mV) VSS
Coverage                       99.6% lines, 98.0%    90%
                               branches
Mutants                        30 of 30, 18 of 20    85% all, 70% control
Exceptions                     13, 2,388 endpoints
Router violations, DRC, LVS    0, 0, clean           0
=============================  ====================  =====================

The worst setup path at ss runs from the ``axi_wready`` input to the write
data register, and the worst hold path at ff is a scan connection between
two prefetch beats. The own checks
of the same run all passed (own checks record, section 3), so the block is
signed off at this commit. SRAM paths, power and IR drop are estimates,
because the SRAMs have typical timing views only, their power comes from
those views, and the IR drop takes 5 mW for each.

7. Release 1.1 run
==================

``make signoff`` ran whole from a clean checkout of commit cdbf9f1: every
stage from RTL to GDS, the ECO stage, the hand-off views, the sign-off
command with ``--record`` and every own check with its bad-input run. It
took 2,746 s on 4 flow threads and exited 0. The sign-off command's last
lines read::

   PASS  lvs          11 of 11 items passed, 1428 s
   PASS  drc          3 of 3 items passed, 2441 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_tx_frame_cycles=787.4 bench_rx_frame_cycles=787.4 synth_cells=44918
     die_area_um2=5.5963e+06 core_area_um2=5.4803e+06 cell_area_um2=8.2011e+05
     wire_length_um=4.4437e+06 power_mw=124.32 period_ns=12.5 setup_slack_ns=0.81856
     hold_slack_ns=0.11897 timed_endpoints=78453 exceptions=13 excepted_endpoints=2388
     max_delays_ns=12.5
   SIGNOFF PASS mle: 30 passed; not applicable: frozen, levels, faults, record

The goals check now also holds the power goals of release 1.1, total power
at most 128 mW and the clock network at most 30 mW, and both passed. The
record of the run renews ``runs/signoff.csv``. Two earlier full runs of
release 1.1 candidates failed and led to changes: the run of commit af04e20
failed two pins of slew, 1.55 ns at an SRAM data input behind a hold
buffer, and the run of commit 9e44c43 one antenna net at exactly its ratio
(core clock tree record, section 3.1). A third candidate, commit 07525a8,
was stopped during its run, after the own clock check with the kit's
maximum RC had shown it over the insertion and skew limits.

The table below gives the main figures against the specification's limits.

=============================  ====================  =====================
Figure                         Value                 Limit
=============================  ====================  =====================
Setup slack, func, ss          +0.819 ns             0
Hold slack, func, ff           +0.119 ns             0
Setup slack, shift, ss         +21.331 ns            0
Clock pin slew, typical        120 ps                150 ps
Port skew, clk_core            0.228 ns              0.5 ns
Synthesized cells              44,918                1.5 x the planned
                                                     size
Placed cells                   62,069, without       about 37,000
                               taps, fill and        (estimate)
                               diodes
Cell area                      0.820 mm2
Wire length                    4.44 m
Power, workload                124.32 mW (SRAM       128 mW, clock 30 mW
                               70.07, clock 26.52)
Static IR drop                 1.20% (21.6 mV) VDD,  3% per rail
                               1.17% (21.0 mV) VSS
Coverage                       99.6% lines, 98.0%    90%
                               branches
Mutants                        30 of 30, 18 of 20    85% all, 70% control
Exceptions                     13, 2,388 endpoints
Router violations, DRC, LVS    0, 0, clean           0
=============================  ====================  =====================

The worst setup path at ss runs inside the descriptor queue, from
``u_desc_q.port_offset[0]`` to ``u_desc_q.check_error`` (+0.819 ns), and
the worst hold path is the ``axi_rdata`` input into its capture register
at ff in shift mode (+0.119 ns). The own checks of the same run all passed
(own checks record, section 3), so the block is signed off at this commit. SRAM paths, power
and IR drop are estimates, because the SRAMs have typical timing views
only, their power comes from those views, and the IR drop takes 5 mW for
each.

8. Release 1.2 run
==================

``make signoff`` ran whole from a clean checkout of commit 4f7ba15: release
1.1's flow from RTL to GDS, the ECO of release 1.2 on its final database,
the hand-off views from the ECO's database, the sign-off command on both
configurations side by side, and every own check on both databases with
its bad-input run. It took 8,482 s and exited 0. The frozen release's run
was held to its record row of release 1.1 and passed it, and the ECO's run
was recorded as the row ``mle_eco``. The last lines of the two runs read::

   PASS  drc          3 of 3 items passed, 3321 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=124.32 period_ns=12.5 setup_slack_ns=0.81856 hold_slack_ns=0.11897 ...
   SIGNOFF PASS mle: 31 passed; not applicable: frozen, levels, faults

   PASS  frozen       7 of 7 items passed, 984 s
   PASS  lvs          11 of 11 items passed, 2512 s
   PASS  drc          3 of 3 items passed, 4104 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_tx_frame_cycles=787.4 bench_rx_frame_cycles=787.4 bench_linkup_resend_cycles=931
     synth_cells=44877 ... cell_area_um2=8.2234e+05 wire_length_um=4.4861e+06 power_mw=124.41
     setup_slack_ns=0.58373 hold_slack_ns=0.11731 timed_endpoints=78458 ...
   SIGNOFF PASS mle_eco: 31 passed; not applicable: levels, faults, record

The ECO's frozen check held ports, pins, pin order, outline, placement and
the clock tree of release 1.1, with ``link_cut`` as the one exception. Its
goals held ``cells_moved`` and ``cells_removed`` at 0, ``cells_added`` at
most 520, and the power goals of release 1.1.

The table below gives the main figures of the two configurations against
the specification's limits.

=============================  ====================  ====================  =====================
Figure                         Frozen (``mle``)      ECO (``mle_eco``)     Limit
=============================  ====================  ====================  =====================
Setup slack, func, ss          +0.819 ns             +0.584 ns             0
Hold slack, func, ff           +0.119 ns             +0.117 ns             0
Setup slack, shift, ss         +21.331 ns            +21.330 ns            0
Synthesized cells              44,918                44,877
Placed cells                   62,069                62,406                about 37,000
                                                                           (estimate)
Cell area                      0.820 mm2             0.822 mm2
Wire length                    4.44 m                4.49 m
Power, workload                124.32 mW             124.41 mW             128 mW
Clock network power            26.52 mW              26.53 mW              30 mW
Static IR drop                 1.20% VDD, 1.17% VSS  1.20% VDD, 1.17% VSS  3% per rail
Link-up resend                 not run               931 cycles            1,024 cycles
Cells added, removed, moved    --                    335, 0, 0             520, 0, 0
Router violations, DRC, LVS    0, 0, clean           0, 0, clean           0
=============================  ====================  ====================  =====================

Two earlier release runs of release 1.2 failed and led to changes. The run
of commit abff18f ran the two configurations side by side, and the ECO's
run failed every check but the lock and rebuilt checks, because ``make
signoff`` did not build the patched copy and its synthesis (``there is no
file build/eco/design.json``); the target now runs ``eco_synth`` first.
In the run of commit 38e3672 the machine's memory (47 GB) ran out while
both sign-offs ran, and the ECO's sign-off was killed after 21 checks had
passed. The run was stopped during the frozen sign-off's DRC, with 28 of
its checks passed. The two sign-offs now run one after the other.

Every own check passed on both databases, and each bad-input run failed as
it must. The lines of the ECO's database read::

   check_clocks ss_100C_1v60: pass       (skew 0.453 ns, insertion 3.209 ns derated)
   check_clocks ff_n40C_1v95: pass       (skew 0.191 ns)
   check_trunks: pass, 105257.6 um of trunk wire on the rule
   check_hold_share: pass, 1.55 % within 8 %
   check_utilization: pass, starting utilization 0.450 against 0.45
   scan shift PASS: 8 chains, 4920 cycles
   reset_sim: PASS
   check_liberty ss_100C_1v60: 1250 port arcs compared, largest difference -0.0403 ns
   check_liberty ff_n40C_1v95: 1250 port arcs compared, largest difference -0.0210 ns
   check_liberty tt_025C_1v80: 1250 port arcs compared, largest difference -0.0310 ns
   check_lef: pass

Release 1.1's database gave the same clock figures with its own views'
SPEF, 105252.9 um of trunk wire on the rule, a hold buffer share of 1.56%
and 4,918 cycles of scan shift (own checks record, section 3). The
four-state reset simulation of the RTL runs on release 1.1's RTL, so the
patched RTL was simulated in four states only through the ECO's netlist.

9. Release 1.3 run
==================

``make signoff`` ran whole from a clean checkout of commit de5f539, in an
empty home folder: the flow from RTL to GDS, the hand-off views, the
sign-off command with ``--record``, and every own check with its bad-input
run. It took 4,242 s and exited 0. The last lines of the sign-off read::

   PASS  lvs          11 of 11 items passed, 2063 s
   PASS  drc          3 of 3 items passed, 3516 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_tx_frame_cycles=787.4 bench_rx_frame_cycles=787.4 bench_linkup_resend_cycles=931
     synth_cells=44877 ... cell_area_um2=8.5767e+05 wire_length_um=4.6328e+06 power_mw=127.47
     setup_slack_ns=0.82697 hold_slack_ns=0.12465 timed_endpoints=78922 ...
   SIGNOFF PASS mle: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock check was not applicable, because the checkout stood in a folder
beside which no lock of the specification lies, so nothing was compared. ``signoff lock`` had passed on
the same commit in the working tree (``LOCK PASS``, 34 files). ``make
signoff`` was therefore run whole a second time, from another clean
checkout of the same commit with the lock beside it. It took 4,409 s,
exited 0 and gave::

   PASS  lock         3 of 3 items passed, 4 s
   PASS  drc          3 of 3 items passed, 3571 s
   SIGNOFF PASS mle: 30 passed; not applicable: frozen, levels, faults, record

Its final DEF equals the first run's byte for byte, its recorded figures
equal the first run's, and every own check and bad-input run gave the same
lines. The record
check is not applicable in a run that records. The run recorded the
figures of release 1.3 as the row ``mle`` of ``runs/signoff.csv``, in place
of release 1.1's. The structure, equivalence and scan-related checks needed
no entry for the spare cells: the equivalence proved the 16,019 registers
of the function, and the 109 spare flops, whose outputs reach only the
next scan input, are no register of the synthesized netlist.

The goals held power at 127.47 mW against 128 and the clock network at
29.19 mW against 30. The main figures are given in the release record
(``runs/release_1_3.rst``), section 3. Every own check passed, and each
bad-input run failed as it must. The lines read::

   check_clocks ss_100C_1v60: pass       (skew 0.514 ns, insertion 3.294 ns derated)
   check_clocks ff_n40C_1v95: pass       (skew 0.213 ns)
   check_trunks: pass, 128679.0 um of trunk wire on the rule
   check_hold_share: pass, 1.85 % within 8 %
   check_utilization: pass, starting utilization 0.450 (0.455 with spare cells) against 0.45
   check_spares: pass, 3431 spare cells with 109 flops at their planned places, tied and held
   clk_core stage slew at ss: PASS, 130 stages, worst 0.391 ns, limit 0.450 ns, from mle_ss_100C_1v60.spef
   scan shift PASS: 8 chains, 4956 cycles
   reset_sim: PASS
   shift_power 92.85 mW, clock network 13.31 mW
   check_liberty ss_100C_1v60: 1250 port arcs compared, largest difference -0.0389 ns
   check_liberty ff_n40C_1v95: 1250 port arcs compared, largest difference -0.0197 ns
   check_liberty tt_025C_1v80: 1250 port arcs compared, largest difference -0.0292 ns
   check_lef: pass
   compare_releases: pass, outline, pins and pin order equal

The bad-input runs read::

   spare_check_bad: PASS, the moved spare_c0_nand2_0 failed as it must
   head_slew_bad: PASS, the weakened clk_core_north_east_head1 failed as it must
   scan_sim_bad: PASS, chain 3 failed as it must
   reset_sim_bad: passed, the bad copy failed on lite_awready
   shift_power_bad: PASS, every bad dump failed as it must
   liberty_check_bad: PASS, the altered desc_valid setup arc failed as it must
   lef_check_bad: PASS, the moved desc_valid failed as it must
   lef_release_bad: PASS, the moved desc_valid failed as it must

A sign-off of the same layout at commit da67d3f, started in the working
tree before the release run, was stopped in its DRC check to free the
machine's memory for the release run, after 27 checks had passed. Its
rebuilt check failed because the views were committed after it started.

10. Release 1.4 run
===================

``make signoff`` ran whole from a clean checkout of commit 31cbc96, in a
folder with the lock beside it: the frozen flow from RTL to GDS, the ECO of
release 1.4 on its database, the hand-off views from the ECO's database,
the sign-off command for both configurations with ``--record``, and every
own check with its bad-input run on both databases. It took 9,409 s and
exited 0. The ECO's start database matched release 1.3's release run::

   final.def: OK
   final.v: OK

The frozen release 1.3 (``signoff/mle.toml``) gave the figures of its own
release run, the lock included::

   PASS  drc          3 of 3 items passed, 3963 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mle: 30 passed; not applicable: frozen, levels, faults, record

The ECO (``signoff/mle_eco.toml``) gave::

   PASS  frozen       19 of 19 items passed, 874 s
   PASS  lvs          11 of 11 items passed, 2258 s
   PASS  drc          3 of 3 items passed, 4112 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=45074 ... cell_area_um2=8.5767e+05 wire_length_um=4.6337e+06 power_mw=127.47
     setup_slack_ns=0.83116 hold_slack_ns=0.12465 ...
   SIGNOFF PASS mle_eco: 31 passed; not applicable: levels, faults, record

The record check is not applicable in a run that records. Each
configuration records under its own name, so ``runs/signoff.csv`` holds the
frozen release's rows ``mle`` (unchanged) and the ECO's rows ``mle_eco``,
which replace those of release 1.2's ECO. The goals held the ECO to no cell
added, removed, resized or moved, 19 nets rerouted against 19, power at
127.47 mW against 128 and the clock network at 29.19 mW against 30.
The own checks of the two databases gave the lines below, release 1.3's
first and the ECO's second where the two differ::

   check_clocks ss_100C_1v60: pass       (skew 0.514 ns, insertion 3.294 ns derated; both)
   check_clocks ff_n40C_1v95: pass       (skew 0.213 ns; both)
   check_trunks: pass, 128679.0 um of trunk wire on the rule
   check_hold_share: pass, 1.85 % within 8 %
   check_utilization: pass, starting utilization 0.450 (0.455 with spare cells) against 0.45
   check_spares: pass, 3431 spare cells with 109 flops at their planned places, tied and held
   check_spares: pass, 3431 spare cells with 109 flops at their planned places, 8 used as listed in eco/spare_patch.txt and the rest tied and held
   clk_core stage slew at ss: PASS, 130 stages, worst 0.391 ns, limit 0.450 ns, from mle_ss_100C_1v60.spef
   scan shift PASS: 8 chains, 4956 cycles
   reset_sim: PASS
   shift_power 92.85 mW and 92.86 mW, 1.578 % VDD and 1.561 % VSS on both
   check_liberty ss_100C_1v60: 1250 port arcs compared, largest difference -0.0389 ns
   check_liberty ff_n40C_1v95: 1250 port arcs compared, largest difference -0.0197 ns
   check_liberty tt_025C_1v80: 1250 port arcs compared, largest difference -0.0292 ns
   check_lef: pass
   compare_releases: pass, outline, pins and pin order equal

The bad-input runs, each on both databases where it is a layout check,
read::

   spare_check_bad: PASS, the move of spare_c0_nand2_0 failed as it must
   spare_check_bad: PASS, the reconnect of spare_c0_nand2_0 failed as it must
   head_slew_bad: PASS, the weakened clk_core_north_east_head1 failed as it must
   scan_sim_bad: PASS, chain 3 failed as it must
   reset_sim_bad: passed, the bad copy failed on lite_awready
   shift_power_bad: PASS, every bad dump failed as it must
   liberty_check_bad: PASS, the altered desc_valid setup arc failed as it must
   lef_check_bad: PASS, the moved desc_valid failed as it must
   lef_release_bad: PASS, the moved desc_valid failed as it must

The views were written from the ECO's database, and ``make lef_release``
compared them with release 1.3's.


11. Release 1.5 run
===================

``make signoff THREADS=8`` ran whole from a clean checkout of commit
e93455e, in a folder with the lock beside it: the flow from RTL to GDS, the
hand-off views, the sign-off command with ``--record``, and every own check
with its bad-input run. It took 5,405 s and exited 0. The sign-off gave::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 487 s
   PASS  mutants      2 of 2 items passed, 1570 s
   PASS  lvs          11 of 11 items passed, 2728 s
   PASS  drc          3 of 3 items passed, 4395 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mle: 30 passed; not applicable: frozen, levels, faults, record

The record check is not applicable in a run that records. The rows ``mle``
of ``runs/signoff.csv`` now hold release 1.5's figures, and the rows
``mle_eco`` stay those of release 1.4's ECO. Setup at ss was +0.468 ns, hold
at ff +0.126 ns, the workload's power 125.15 mW with 26.42 mW in the clock
network, the static drop 1.22% on VDD and 1.19% on VSS, coverage 99.1% of
lines and 97.5% of branches, and 28 of 30 mutants (18 of 20 in control
logic) were killed. Every figure but the bench's simulation time equals that
of the sign-off run of commit a97b226, whose layout this run rebuilt. The
survivors were::

   survivor 3 (all): rtl/mle_ctx.v:176: 'victim == e[4:0]' stuck at 0
   survivor 17 (all): rtl/mle_rst_sync.v:15: u_fifo_held_link.meta stuck at 1
   survivor 93 (control): rtl/mle_rx_in.v:288: 'in_frame && (hdr_count != 3'd6)' stuck at 1
   survivor 108 (control): rtl/mle_cdc_fifo.v:63: u_rxfifo.wr_live stuck at 1

The own checks gave::

   check_clocks ss_100C_1v60: pass       (skew 0.506 ns, 0.570 ns derated; insertion 3.173 ns derated)
   check_clocks ff_n40C_1v95: pass       (skew 0.217 ns, 0.242 ns derated)
   check_trunks: pass, 121470.6 um of trunk wire on the rule
   check_hold_share: pass, 1.58 % within 8 %
   check_utilization: pass, starting utilization 0.452 (0.457 with spare cells) against 0.45
   check_spares: pass, 3431 spare cells with 109 flops at their planned places, tied and held
   clk_core stage slew at ss: PASS, 84 stages, worst 0.361 ns, limit 0.450 ns, from mle_ss_100C_1v60.spef
   scan shift PASS: 8 chains, 4968 cycles
   reset_sim: PASS
   shift_power 91.67 mW, clock network 12.06 mW
   check_liberty ss_100C_1v60: 1250 port arcs compared, largest difference -0.0498 ns
   check_liberty ff_n40C_1v95: 1250 port arcs compared, largest difference -0.0262 ns
   check_liberty tt_025C_1v80: 1250 port arcs compared, largest difference -0.0342 ns
   check_lef: pass
   compare_releases: pass, outline, pins and pin order equal

The bad-input runs read::

   spare_check_bad: PASS, the move of spare_c0_nand2_0 failed as it must
   spare_check_bad: PASS, the reconnect of spare_c0_nand2_0 failed as it must
   head_slew_bad: PASS, the weakened clk_core_north_east_head1 failed as it must
   scan_sim_bad: PASS, chain 3 failed as it must
   reset_sim_bad: passed, the bad copy failed on lite_awready
   shift_power_bad: PASS, every bad dump failed as it must
   liberty_check_bad: PASS, the altered desc_valid setup arc failed as it must
   lef_check_bad: PASS, the moved desc_valid failed as it must
   lef_release_bad: PASS, the moved desc_valid failed as it must

The CI run (``.ci/run`` in an empty environment) on commit 4b5425b, which
adds the floorplan check's change and a comment of ``mle_rtx`` to the
release commit, passed its 13 steps in 1,236 s. The same run on commit
65e0e33 had failed the floorplan check (release 1.5 record, section 5).
