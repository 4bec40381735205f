=====================================
Release 1.4
=====================================

1. Design
=========

Release 1.4 is release 1.3's layout with the restart rule of the
specification, section 6.7, added as a metal-only ECO on eight of its spare
cells (specification, section 16). Release 1.3 (commit de5f539) is frozen:
its RTL, testbench, models, design file and scripts are unchanged, make
rebuilds its final database, and the ECO starts from that database once its
DEF and netlist match release 1.3's release run by checksum. The change
stands in ``eco/`` as patches of the RTL, testbench and models and the
gate-level patch on the spares, and has its own sign-off configuration,
``signoff/mle_eco.toml``. Release 1.4 is commit 31cbc96.

2. Deciding runs
================

The table below lists the runs that decided the release, in order. The
figures of each are in the record named.

===============================  ===========  ==============================  ==========================
Run                              Commit       Result                          Record
===============================  ===========  ==============================  ==========================
First form of the rule, two      83eb242      routed clean, 7 nets; the       restart ECO record,
spares                                        frozen check's layer list       section 5
                                              corrected
Testbench and model of the       --           a queued RESTART sent twice,    restart ECO record,
first form                                    and a RESTART_ACK that waited   section 2; model record,
                                              out the link reset erased       section 14
                                              committed frames
Rule restated, eight spares      3e49400,     20 nets; escaped names mended   restart ECO record,
                                 cbe7e12      in the router's net list and    section 5
                                              the spare check
Design review of the change      --           17 findings, 1 high (the late   design review, section 7
                                              RESTART_ACK, left open)
Input A of the OR gate           4cd31b2      19 nets on met1 to met3; met4   restart ECO record,
                                              and above unchanged             section 5
Full sign-off of the ECO         31cbc96      31 checks passed, record on     restart ECO record,
                                              release 1.2's rows              section 5
Release run                      31cbc96      SIGNOFF PASS for mle and        sign-off record, section
                                              mle_eco, lock included; every   10
                                              own check passed on both
                                              databases
===============================  ===========  ==============================  ==========================

3. Release 1.3 and release 1.4
==============================

The figures of the two configurations from the release run are given in the
restart ECO record, section 6. The sign-off of the frozen release 1.3 in
the same run gave the figures of release 1.3's own release run.

The CI script (``.ci/run``) ran on a clean checkout of commit 31cbc96 with
an empty environment and home folder, and passed its 13 steps in 1,690 s,
the ECO's lock, design, bench, mutant and coverage checks among them.

4. Not done
===========

- The late RESTART_ACK of the specification, section 6.7, stays open
  (design review, R7-1).
- CI does not run the ECO's layout; the release run and its records are the
  check of it.
