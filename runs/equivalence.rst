==================================
Equivalence of the placed netlist
==================================

1. Result
=========

The flow's last netlist (after detailed placement, with scan flops and
chains, repair buffers and the scan enable tree) is proved equal to the RTL
in about 21 s on four threads. ``scan_en`` is held low, the scan outputs are
taken off both sides and all three clocks are listed. Registers are related
freely, and every power-up state of the netlist must act as one of the RTL.
An unknown value of the RTL may take any value in the netlist. The
synthesized netlist is proved the same way in about 20 s. Both netlists come
from one synthesis of the RTL of commit 065b582, and the placed one was
written from the flow's detailed-placement database by the flow's own export
step.

The jobs are listed in the table below. An unknown of the RTL is either
chosen by the netlist or has to be matched at every value it can take. The
checker's report lines for each outcome are kept in the tools notes ("Tools
of the flow", section 4).

===========================================  ============  ======  ===========================  ======
Job                                          Netlist       Budget  Outcome                      Time
===========================================  ============  ======  ===========================  ======
unknowns chosen, scan_en and test_mode held  synthesized   15 min  proved                       25 s
the same                                     placed        15 min  proved                       22 s
the same, three resets held for 4 cycles     placed        15 min  proved                       30 s
unknowns chosen, scan_en held                placed        5 min   proved                       24 s
``make equiv`` job                           placed        20 min  proved                       21 s
``make equiv`` job                           synthesized   20 min  proved                       20 s
``make equiv`` job without stage hints       placed        5 min   proved                       21 s
unknowns matched, scan_en and test_mode      placed        5 min   no answer, 65 points differ  292 s
held                                                               at ``u_axi_rd.beat_data``
                                                                   and ``beat_error``
===========================================  ============  ======  ===========================  ======

The reference holds 16,193 register bits and the placed netlist 16,097. The
check compares 350 outputs and the 464 pins of the eight SRAMs, which it
treats as boxes.

2. Diagnosis and fix
====================

Every earlier job required the netlist to agree with each value that an
unknown of the RTL could take. The RTL gives an unknown where a read can
pass the end of an array. In ``mle_axi_rd`` the prefetch buffer has 80 words
behind a 7-bit read pointer, so the read that loads ``beat_data`` and
``beat_error`` can, as written, index past word 79. The pointer wraps at 80
and never gets there, but the checker does not know that, and the netlist
gives some value for the unused indexes. The 65 bits of the two registers
then differed, and no relation between the registers could be built on
them. The
same holds for the reads of the context vectors in ``mle_ctx`` and of the
core counters in ``mle_regs``, which the reference also reports.

An unknown of the RTL is now taken as a value that the netlist may choose.
This alone decides the job. The synthesis stages are still passed as hints,
although the proof did not need them. Holding ``test_mode`` low and naming
the resets were not needed either, so the job holds only ``scan_en`` and
names no reset. This covers both values of ``test_mode`` and every power-up
state.

The jobs that paired registers one to one cannot pass on this design. The
reference keeps register bits that are constant (18) or that no port reads
(72), and the netlist has no partner for them.

3. Check on a faulty netlist
============================

Two copies of the placed netlist were checked, each with one AND gate made
an OR by a script at run time, once in the exchange offset of the segmenter
and once in the register read data. The faulty copies were never kept. The
table below gives the outcomes.

=================================  ===========================  ==========================================  =====
Changed gate                       Job                          Outcome                                     Time
=================================  ===========================  ==========================================  =====
``u_seg.xchg_offset[0]`` input     scan_en and test_mode held   no answer, the changed cell named as the    756 s
                                                                suspect
``u_seg.xchg_offset[0]`` input     the same, resets named       the same                                    759 s
``lite_rdata[21]`` read path       scan_en and test_mode held   difference at ``lite_rdata[21]``, a trace   112 s
                                                                of 6 cycles
``lite_rdata[21]`` read path       ``make equiv`` job           difference at ``lite_rdata[21]``, a trace   107 s
                                                                of 4 cycles
=================================  ===========================  ==========================================  =====

The first fault sits deep in the segmenter and is seen at a port only after
a descriptor has been fetched and a frame sent, so no trace was found within
the budget. The job still fails on it, because only a proof passes. The
second fault gives a counterexample after reset, a register read and the
read response.

4. Earlier attempts
===================

No job of the first setup gave an answer. Those attempts are listed in the
table below, each on four threads of a shared machine.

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

5. Not checked
==============

Glitches on clocks and resets are not looked for, because the design has
three clocks. Clock-domain crossings are left to the sign-off's crossing
check, and scan shift (``scan_en`` high) to the scan shift simulation. The
SRAMs are compared at their pins only. That no read passes the end of an
array is assumed here and not proved.
