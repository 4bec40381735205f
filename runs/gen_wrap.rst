=================================
Exchange generation wrap run
=================================

1. Run
======

The engine allocates exchange indices round robin and the generation of an
index after 0xFE is 0x00, so that 0xFF is never allocated and an ``RX_ID``
of 0xFFFF never names an exchange (specification, sections 5.2 and 6.1).
The first wrap needs 65,280 exchanges, far more than the ten sign-off runs
allocate. The wrap is therefore covered by the run ``gen_wrap`` of the
top-level testbench, which stays out of the sign-off runs because of its
length. ``make gen_wrap`` runs it in the simulator in four states.

The run submits 65,792 descriptors of 8 bytes (257 passes over the 256
indices), so that every index goes through generations 0xFE, 0x00 and 0x01.
The partner sends one 8-byte exchange for every 64 descriptors, all on
index 0x5A, so that its own generation wraps four times while the engine
receives. A partner data frame carries ``RX_ID`` 0xFFFF whenever no final ACK
of the engine is due.

The checks are listed in the table below. Each fails the run with an error
line.

======================================  ==============================================================
Check                                   Fails when
======================================  ==============================================================
Generation 0xFF never sent              an engine data frame carries generation 0xFF in ``OX_ID``
Generation 0xFF never completed         an outgoing completion names generation 0xFF
Generation order                        the outgoing completions of one index do not run 1, 2, ...,
                                        0xFE, 0x00, 0x01
``RX_ID`` 0xFFFF never an ACK           an outgoing exchange ends OK with no final ACK for its own
                                        ``OX_ID`` on the link since its last frame was sent
Wrap reached                            no index goes from 0xFE to 0x00 and on to 0x01, or no partner
                                        data frame with ``RX_ID`` 0xFFFF arrives after the first 0xFE
======================================  ==============================================================

The records of an ``OX_ID`` are dropped when its exchange ends, so that its
next use after the wrap needs frames and a final ACK of its own.

2. Result
=========

The run on commit a7a3068 passed. Its summary lines were::

   256 indices went from generation 0xFE to 0x00 and 256 on to 0x01, 14 partner data frames without a final ACK since the first 0xFE
   PHASE PASS generation wrap on every index under traffic
   65792 outgoing and 1028 incoming completions, 0 with an error status

It simulated 3,021,807 core cycles (37.8 ms), about 46 core cycles for each
exchange, and took 59 s in the simulator on one thread, which keeps it out
of CI. The same run in the sign-off command's simulator took 142 s.
``CNT_OUT_DONE`` read 256, the 65,792 completions modulo 2^16, and the
partner's 1,028 exchanges all ended OK with their data in memory.

3. Checks on bad copies
=======================

Each check was seen to fail on a copy of the RTL with a fault, applied by
``make gen_wrap PATCH=...`` from the patches in ``tests/mutants/``. The table
below gives the outcomes.

========================  ==============================================  ==========================================
Patch                     Fault                                           Outcome
========================  ==============================================  ==========================================
``gen_ff.patch``          0xFF follows 0xFE on every index                fail: generation 0xFF sent, partner
                                                                          protocol errors, stopped after 20
``gen_ff_rx_id.patch``    0xFF follows 0xFE on index 0xFF alone, and a    fail: generation 0xFF sent and completed,
                          data frame with ``RX_ID`` 0xFFFF is taken as    OK completion with no final ACK, generation
                          a final ACK                                     order broken
========================  ==============================================  ==========================================

The first copy failed with ``ERROR engine data frame ff00/0 carries
generation 0xFF`` at core cycle 2,985,296, on the first index to wrap.

The second copy needs both faults, because with either alone the engine
takes no ``RX_ID`` 0xFFFF as a final ACK: no exchange holds generation 0xFF,
and the intake drops 0xFFFF before the ACK queue. Its run printed::

   ERROR engine data frame ffff/0 carries generation 0xFF
   ERROR completion out tag=1f01 slot=0a00 ox_id=ffff frames=1 status=0 names generation 0xFF
   ERROR OK completion out tag=1f01 slot=0a00 ox_id=ffff frames=1 status=0 with no final ACK for it on the link
   ERROR outgoing exchange ffff ended on index ff after generation fe, expected generation 00
   BENCH FAIL run gen_wrap: 4 bench errors, 1 partner errors

4. Not covered
==============

The run keeps one descriptor size and has no resets or link errors, so a
resend that crosses the wrap and a wrap soon after a core reset are not
exercised. The engine's receive side wraps on one partner index only.
