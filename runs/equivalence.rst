==================================
Equivalence of the placed netlist
==================================

1. Result
=========

The flow's last netlist (after detailed placement, with scan flops and
chains, repair buffers and the scan enable tree) was to be proved equal to
the RTL, with ``scan_en`` and ``test_mode`` held low, the scan outputs taken
off both sides and all three clocks listed. No job gave an answer. The
attempts are listed in the table below, each on four threads of a shared
machine.

=================================  ============  ========  ======================================
Job                                Netlist       Budget    Outcome
=================================  ============  ========  ======================================
free registers, replace mode,      placed        30 min    no answer: "no relation between the
no reset named                                             registers was found"
free registers, replace mode,      placed        30 min    no answer after 28 min, 65 points
three resets for 4 cycles                                  unproved, 2,088 registers unknown
paired registers                   placed        15 min    no answer: "a register's pin rests on
                                                           a register that has no partner"
paired registers                   synthesized   15 min    no answer, the same reason
free registers, reset mode,        placed        25 min    no answer, 5,650 registers unknown
registers chosen after reset
=================================  ============  ========  ======================================

2. Diagnosis and next step
==========================

The checker's own diagnosis names registers that are constant or that no
port reads, which synthesis and repair remove although the synthesis keeps
registers by name, and several thousand registers it could not relate. The
largest groups without a reset are the payload of the prefetch buffer, the
FIFO words and the queue entries. The next attempt is to prove the
synthesized netlist against the RTL unit by unit, and the placed netlist
against the synthesized one, whose registers pair by name.

The step is kept out of CI until a job decides it, because an undecided proof
is no pass. The sign-off's own equivalence checks, which run on the final
netlist, are not affected.
