=======================================
Placement of the trial netlist
=======================================

1. First placement
==================

The first full placement stopped after global placement, as the stock stages
3_1 to 3_3 do. Timed at ss_100C_1v60 with the derates and uncertainty of the
functional constraints and wires estimated from the placement, it missed
the clock by 9.18 ns. The path read::

   u_rxfifo.rd_bin[1]/Q ... _37928_ (and3_1)          5.259
   _49285_/X (and2_4)                  8.199   14.224
   _49287_/Y (bufinv_16)               2.782   17.005
   _49329_/X (a22o_2)                  2.905   19.910
   u_rx_in.pay_p0_wdata[30]/D                  20.581   slack -9.183

The logic ends at 6 ns. The rest is one gate driving a high-fanout net across
the die without buffers, which the flow only repairs in its resizer stage.
The placement target was therefore extended through the resizer and detailed
placement (3_4 and 3_5), and placed timing is judged there.

2. Result
=========

The table below compares the two stopping points on the same netlist
(``HOT_ENTRIES`` = 8, first integration), and gives the current RTL.

========================  ==============  ==============  ==============
Figure                    After 3_3       After 3_5       Current, 3_5
========================  ==============  ==============  ==============
Worst setup slack         -9.183 ns       +0.069 ns       +1.148 ns
Total negative slack      -1118.9 ns      0               0
Placed cells (no taps)    (not counted)   54,016          54,823
Tap cells                                 46,352          46,475
========================  ==============  ==============  ==============

The worst paths of the current placement end in ``mle_rtx`` (ACK queue
words), ``mle_axi_wr`` (burst address) and ``mle_desc_q`` (field check), all
with slack above 1 ns. Every clock meets the goal of this stage (no worse than
-0.63 ns on ``clk_core``, -0.94 ns on ``clk_link`` and -1.25 ns on
``clk_reg``). No RTL change for timing was needed. The commit path at 8 hot
entries does not appear among the worst paths.

These figures use the kit's typical SRAM view with the SRAM derate, so the
SRAM paths are estimates. Clocks are ideal at this stage, so hold is not
judged.

3. Scan and floorplan
=====================

The scan swap replaced 15,897 flops. Stitching by location after the first
placement built six chains on ``clk_core`` of about 2,400 flops, one on
``clk_link`` (806) and one on ``clk_reg`` (505). The first sharing of the
eight chains gave each small clock a chain and then overshot the count, and
the stitch stopped. The largest clock now gives one back. ``scan_en`` got a
three-level buffer tree (1,024, 64 and 4 buffers). The floorplan check passes
on the placed database: macros in the strip with the planned orientation,
pins on their edges, keep-outs clear, signal layers up to met4, and every
scan output driven by its chain. Its first run failed on ``scan_out[1]``,
whose driver was a ``bufinv`` cell that the check did not follow; the check
now follows it.

4. Not checked
==============

The placement was not routed, so congestion in the channels was judged only
by the placer's estimate. Hold, clock trees and IR drop come later.
