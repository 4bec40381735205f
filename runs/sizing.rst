==============================
Sizing of the first synthesis
==============================

1. Result
=========

The first synthesis of the full RTL, at the slow corner with every unit of
the plan and all eight SRAMs, gave 48,801 cells at ``HOT_ENTRIES`` = 16. At
the smallest accepted size of 8 it gave 43,953 cells, so each hot entry costs
about 606 cells. The placed count was then measured at 8: 54,016 standard
cells without taps, a growth of 23% from synthesis, most of it repair buffers
on the wide read and select nets and the scan enable tree.

The figures are given in the table below.

===============  ===========  ==========  ==============  ==============
``HOT_ENTRIES``  Synthesis    Registers   Cell area um2   Placed cells
===============  ===========  ==========  ==============  ==============
16               48,801       16,854      612,013         not placed
8                43,953       15,718      551,179         54,016
8 (current)      44,256       15,903      557,706         54,823
===============  ===========  ==========  ==============  ==============

The first two rows come from the RTL at the first integration. The last row
is the RTL after the bench fixes, where the retransmit unit tracks the jobs
held by the segmenter.

2. Choice
=========

``HOT_ENTRIES`` is set to 8, the end of the range nearest the target of
about 37,000 placed cells. The count stays about 48% above the target at
that end, and reaching it would need about 30,000 cells at synthesis. The
causes are fixed by the plan and its review: the 80-beat prefetch buffer in
flops with its read multiplexer (review case R2-6 raised it from 64 beats),
the 32-entry exchange table with its range comparators, and the retransmit
unit's open-exchange vector and queues. No function was cut to reach the
size. With 8 entries and at most seven pins a victim still always exists.

3. Area by unit
===============

The table below gives each unit's cells and area from a synthesis that keeps
the module borders (``make units``, current RTL). The SRAM wrappers include
their macros. Units instantiated more than once (the wrappers, the FIFO and
the CRC) are counted once for each module variant the synthesis wrote, not
for each instance.

=================  =======  ============  ==========================================
Unit               Cells    Area um2      Main contents
=================  =======  ============  ==========================================
``mle_axi_rd``     9,777    144,520       80 x 65-bit prefetch buffer, 80:1 read
``mle_desc_q``     6,456    81,420        32-entry table, overlap comparators
``mle_rtx``        6,289    62,690        open vector, job and ACK queues, sweep
``mle_ctx``        4,342    56,044        8 hot lines, fill and write-back
``mle_seg``        3,657    39,567        header build, frame queue, ACK queue
``mle_regs``       2,457    28,137        registers, 17 counters, Gray counts
``mle_axi_wr``     2,376    34,304        write jobs, beat queue, bursts
``mle_cpl``        1,232    16,501        8-entry completion queue
``mle_rx_in``      978      12,575        header check, buffer choice
``mle_commit``     662      9,252         merge, find-first-zero, pointer
``mle_credit``     635      5,801         credit, BB_SC, link states
``mle_lrx``        348      4,702         word decode, delimiting
``mle_ltx``        338      3,152         frame and primitive sending
``mle_crc32``      859      7,569         two variants, one in each direction
``mle_cdc_fifo``   699      12,675        two 8 x 36 FIFOs
=================  =======  ============  ==========================================

These unit figures come from a run of the RTL before the bench fixes and sum
to 43,514 cells; the flat synthesis of the current RTL gives 44,256.
