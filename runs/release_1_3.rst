=====================================
Release 1.3
=====================================

1. Design
=========

Release 1.3 is a new layout of release 1.2's function. The link-up resend
change of release 1.2 is folded into the RTL, testbench, reference model
and design file (commit ac2d728), and the block is laid out again from RTL
on the outline, pins and pin order of release 1.2, with three changes to
the layout: spare cells in fixed clusters for later metal-only changes
(specification, section 15), the core clock tree's upper levels rebuilt so
that no stage above the taps reads more than 0.45 ns (specification,
section 13.2), and the scan shift power and IR drop estimated (shift power
record). Release 1.3 is commit de5f539.

2. Deciding runs
================

The table below lists the runs that decided the layout, in order. The
figures of each are in the record named.

===============================  ===========  ==============================  ==========================
Run                              Commit       Result                          Record
===============================  ===========  ==============================  ==========================
Clock heads, one pin buffer      uncommitted  stage slew 0.368 ns, insertion  core clock tree record,
                                              3.389 ns                        section 8.2
Clock heads, two pin buffers     839a58d      0.339 ns, 3.282 ns, sign-off    core clock tree record,
                                              slack +0.715 ns                 section 8.2
Spare cells to the tree stage    258acb6      plan of 3,382 cells, check      spare cells record,
                                              passed, setup spread noted      sections 2 and 3
Spare cells routed, drive 1      080abb2      spare check failed on antenna   spare cells record,
                                              diodes, 0.420 ns, 3.125 ns      section 5
Design review of the plan        --           15 findings, 7 high             design review, section 6
Drive 2 spares, centres at ends  uncommitted  south pin net 0.482 ns, over    spare cells record,
                                              the limit                       section 5
Centres half way down the run    c3e7761      all own checks passed, 0.391    spare cells record,
                                              ns, 3.294 ns                    section 5
Sign-off of that layout          da67d3f      stopped in DRC to free the      sign-off record, section 9
                                              machine; 27 checks passed,
                                              rebuilt failed on the views
                                              committed after it started
Release run                      de5f539      SIGNOFF PASS, lock not          sign-off record, section 9
                                              applicable; every own check
                                              passed
Second release run               de5f539      SIGNOFF PASS with the lock, 30  sign-off record, section 9
                                              checks, same layout and
                                              figures
===============================  ===========  ==============================  ==========================

3. Release 1.2 and release 1.3
==============================

The table below gives the sign-off and own-check figures of the two
release runs.

==============================  ========================  ==============================
Figure                          Release 1.2 (4f7ba15)     Release 1.3 (de5f539)
==============================  ========================  ==============================
Setup slack, func, ss           +0.584 ns                 +0.827 ns
Hold slack, func, ff            +0.117 ns                 +0.125 ns
Setup slack, shift, ss          +21.330 ns                +22.048 ns
Synthesized cells               44,877                    44,877
Placed cells                    62,406                    63,193 and 3,431 spare
Cell area                       822,342 um2               829,752 and 27,916 um2 spare
Registers (sign-off)            16,025                    16,025, and 109 spare flops
Wire length                     4.49 m                    4.63 m
Power, workload                 124.41 mW                 127.47 mW
Clock network power             26.53 mW                  29.19 mW
Static IR drop                  1.20% VDD, 1.17% VSS      1.23% VDD, 1.20% VSS
Worst stage slew above taps     0.537 ns                  0.391 ns
Insertion at ss, derated        3.209 ns                  3.294 ns
Skew, ss and ff                 0.453 and 0.191 ns        0.514 and 0.213 ns
Trunk wire                      105.3 mm                  128.7 mm
Hold buffer share               1.55%                     1.85%
Scan chains                     8, 16,019 flops           8, 16,128 flops
Shift power and drop            not estimated             92.9 mW, 1.58% (estimate)
Coverage                        99.6%, 97.9%              99.6%, 98.0%
Router violations, DRC, LVS     0, 0, clean               0, 0, clean
Abstract outline, pins, order   as release 1.1            equal to release 1.2
==============================  ========================  ==============================

The placed function grew by 787 cells over release 1.2. The spare clusters
spread the placement, and the tree needed 241 taps against 211 and 2,261
gate copies against 2,138, so the clock network took 2.7 mW more, 0.5 mW
of it the spare flops' own clock pins. Setup improved by 0.24 ns. The worst
path of release 1.2 ran through the ECO's patch gates, placed in free sites
of a frozen layout, and synthesis and placement now take that logic with
the rest of the RTL.
The insertion delay rose by 0.085 ns and the skew by 0.061 ns, both within
their limits. The release's layout is the same, file for file, as that of
the trial at 4 threads (``final.def`` and ``final.v`` compared byte for
byte), so the committed views of that trial are those of the release.

4. Not done
===========

No trial metal-only change was made with the spare cells, and the spare
check cannot yet be given a list of used spares (design review, R6-2 and
R6-4). The scan shift figures are estimates at the typical corner.
