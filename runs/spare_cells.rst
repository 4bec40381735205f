=======================================
Spare cells
=======================================

1. Runs
=======

The spare cells of release 1.3 (specification, section 15) were placed by
the floorplan and run through placement and the clock tree stage with four
threads, at commit 258acb6, the flow of release 1.2 with the spare cell
script and its hooks. The same stages were run twice without spare cells
for comparison: at commit d406cc7 as it stands, and once with
``PLACE_DENSITY`` 0.51 in place of 0.50, to see how far the tree stage's
timing moves with the placement alone. Timing is at ss_100C_1v60 with the
derates of the functional constraints, on wires estimated from the
placement, with ideal clocks after detailed placement and the built trees
after the tree stage. Each stage group took one to two minutes.

Four earlier plans were run the same way on the way to this one. The first
gave every general cluster a flop (199 flops). Its tree needed 499 leaf
buffers against 407, 78 of them for spare flops alone, and clock network
power rose by 1.5 mW, so flops are now planned at twice the gates' reach.
The first two plans also measured coverage from the point that asked for a
cluster, on a 20 um sample grid with no allowance, which left points up to
158 um from the cells of a cluster. The second put its flops in clusters
of their own, each with a tie cell. In the third, flops joined existing
clusters but were measured from the cluster's centre, which left points
318 um from a flop, and the fourth let one cluster take up to six flops,
each out of reach of the point that asked for it. Each fault was mended in
the script before the next run.

2. Spare cells
==============

The floorplan log and the checks read::

   Spare cells: 244 clusters (142 grid, 28 gap, 74 control), 3382 cells with 114 flops, 22364 um2
   Scan chains: clk_core:2470 clk_core:2470 clk_core:2470 clk_core:2470 clk_core:2470 clk_core:2471 clk_link:807 clk_reg:505
   ok   utilization 0.479 (0.483 with 22364 um2 of spare cells)
   check_floorplan: passed
   check_utilization: pass, starting utilization 0.450 (0.454 with spare cells) against 0.45
   check_spares: pass, 3382 spare cells with 114 flops at their planned places, tied and held

``make spare_check`` passed on the tree stage's database: every planned
cell at its place and master, fixed and held, gates and buffers tied with
open outputs, every flop on a ``clk_core`` leaf buffer and a scan chain.
On the placement database it fails, as it must, on each of the 114 flops,
which are neither held nor on a leaf buffer before the tree is built. The
bad run moved one cell of a copy of the tree stage's database by one site
and failed on it alone::

   FAIL spare_c0_nand2_0 at 20.700 13.600 FS, planned 20.240 13.600 FS
   check_spares: FAIL 1 of the checks on 3382 planned spare cells
   spare_check_bad: PASS, the moved spare_c0_nand2_0 failed as it must

The listing written from the tree stage's DEF is the same as the one
written from the floorplan, and it is the committed view. No spare cell
overlaps an SRAM keep-out or a channel-mouth blockage, and the picture
(``runs/mle_spare_cells.png``) shows the clusters in both bands and in the
nine channels. Measured from the placed cells on every row at 5 um steps,
the farthest point lies 143.6 um from a cluster's centre and 291.0 um from
a spare flop, and in the control regions 94.1 um and 146.6 um. Of the 114
spare flops, 54 reach the next scan input through hold or repair buffers.
No repair reported a refused change of a held cell (ODB-0370).

The other steps of CI were run on the placed database and netlist, spare
cells included. The scan shift simulation passed on all eight chains and
its bad run failed on chain 3 as it must, the four-state reset simulation
found no unknown output, ``make equiv`` proved the netlist equal to the
RTL, and the early sign-off run passed its five checks (lock, exceptions,
constrained, sdc and the tap rule) in 4.6 minutes::

   scan shift PASS: 8 chains, 4958 cycles
   reset_sim: 0 unknown output samples, 0 link words not idle
   PASS  constrained  19 of 19 items passed, 124 s
   PASS  placement    2 of 2 items passed, 274 s

3. Effect on placement and the clock tree
=========================================

The figures of the three runs are compared below.

==================================  ==============  ==============  ==============
Figure                              With spare      Without,        Without,
                                    cells           density 0.50    density 0.51
==================================  ==============  ==============  ==============
Placed cells, spare cells apart     55,988 + 3,382  55,820          not counted
Buffers of placement repair         783             648             777
Legalized wire length (m)           3.716           3.690           3.579
Setup after placement, ideal        +1.06 ns        +1.05 ns        +0.96 ns
clocks
Leaf buffers and taps               455, 223        407, 206        402, 201
Latest core sink, tree script       2.944 ns        2.993 ns        3.010 ns
Clock network power, tt             26.75 mW        26.15 mW        25.71 mW
Hold buffers of the tree stage      2,071           2,222           1,987
Setup after the tree stage (flow)   +0.343 ns       +0.647 ns       +0.067 ns
Setup after the tree stage,         +0.456 ns       +0.715 ns       +0.038 ns
propagated
Cells after the tree stage          61,110 + 3,382  61,537          61,187
Hold buffer share of cell area      1.34%           not run         not run
==================================  ==============  ==============  ==============

The spare flops cost 48 leaf buffers and 17 taps more than the run at the
same density, 41 of the leaf buffers driving spare flops alone, mostly in
the south band where few core flops stand. Clock network power rose by
0.60 mW, and the flops' own clock pins add 0.50 mW by the Liberty figures
(specification, section 15.6).

Setup after the tree stage fell from +0.647 to +0.343 ns, but the run
without spare cells at a density of 0.51 fell further, to +0.067 ns, on the
same paths. In all three runs the worst endpoints are the port paths into
``u_axi_wr`` and ``u_cpl`` (``axi_wready`` and ``cpl_ready``), where the
hold repair puts delay cells or smaller port buffers on input nets that
also carry setup paths to early-clocked flops. Those paths hold no spare
cell. The tree stage's setup on the port paths thus moves by more than half
a nanosecond with the placement alone, and the spare cells are within that
spread. The worst paths of the run with spare cells read::

   u_cpl.count[2]$_DFF_PP0_/D                 13.731   13.275    0.456 (MET)
   u_axi_wr.blen_count[2]$_DFF_PP0_/D         13.556   12.980    0.576 (MET)
   u_axi_wr.axi_wdata[1]$_DFFE_PP0P_/D        13.759   13.095    0.664 (MET)

The earlier plans gave +0.150, +0.358, +0.458 and +0.016 ns on the same
measure of the flow, with the same endpoints. The one at +0.016 ns read
-0.063 ns with the propagated timing above, through a
``clkdlybuf4s50_1`` hold cell on ``axi_wready``.

4. Not checked at the tree stage
================================

The runs above stopped after the clock tree stage, so routing, antennas,
the extracted timing, IR drop and sign-off were left to the routed trials
of section 5 and the release run. The spread of the tree stage's setup on
the port paths is a risk for every routed run, with or without spare
cells, and was not pursued.

5. Routed trials
================

Three routed trials followed, with the rebuilt clock heads (core clock
tree record, section 8). The first two ran at eight threads, the third at
four, as make signoff runs. The figures are the ECO stage's own setup at
ss, the stage slew of ``make head_slew`` and the clock figures of ``make
checks``, both read with the sign-off's extraction of the kit's maximum RC.

==============================  ==============  ==============  ==============
Figure                          Drive 1 mix,    Drive 2 mix,    Drive 2 mix,
                                080abb2         centres at the  centres half
                                                channel ends    way (c3e7761)
==============================  ==============  ==============  ==============
Spare cells, flops              3,382, 114      3,431, 109      3,431, 109
Global route overflow           not read        2 tracks        1 track
Setup after the ECO stage       +0.645 ns       +0.394 ns       +0.759 ns
Worst stage slew above taps     0.420 ns        0.482 ns        0.391 ns
Insertion at ss, derated        3.125 ns        3.431 ns        3.294 ns
Skew at ss, derates at one      0.533 ns        0.506 ns        0.514 ns
Hold buffer share               1.60%           2.21%           1.85%
make spare_check                failed (13)     failed (1)      passed
==============================  ==============  ==============  ==============

The first trial's spare check failed on 13 spare flops whose scan path held
an antenna diode, and the second's on one whose scan path held a load
buffer of the antenna repair, whose output is open. Neither is a load, and
the check now passes over both (commit c8076a4). The ECO stage's repairs
left every held cell as it was in all three. In the second trial the south
pin buffer drove the whole channel run to the central drivers at the
channel's bottom (0.303 pF), and read 0.482 ns, over the stage limit. The
central drivers now stand half way down the run. The second trial's latest
sink sat behind a delay cell that the balance had put at a tap's input at
placement, so its insertion read 3.431 ns. The drive 2 mix and the delay
cell were the design review's findings R6-1 and R6-3.
