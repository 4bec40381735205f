============================
First full sign-off run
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
