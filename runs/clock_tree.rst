=====================================
Core clock tree
=====================================

The ``clk_core`` tree is built by ``flow/clock_tree.tcl`` in the hook ahead
of the flow's tree builder, which then builds ``clk_reg`` and ``clk_link``
alone and leaves every net of the core tree as it is. Sections 1 to 5 cover
the tree of release 1.1, with its power against release 1.0 and the runs of
both, section 6 the trunk rule and section 7 the first trees. Section 8
covers the upper levels that release 1.3 rebuilt for the stage slew limit.

1. Tree
=======

Every driver of the tree is also a branch point and none drives more than
about 0.45 pF, as in release 1.0 (section 7.3 gives why). Release 1.1 keeps
that trunk and rebuilds the lowest levels for power (section 2). The table
below lists the levels as built at commit cdbf9f1, the released layout
(settings in ``flow/config.mk``, budget in the specification, section 13.2).

=====================  ===================  ========  =====================================
Level                  Cell                 Count     Placed
=====================  ===================  ========  =====================================
Pin buffer             clkbuf_16            1         below the pin
Central drivers        clkinv_16            2         top of the central channel, one a
                                                      band
Heads                  clkinv_16            6         ends of the central channel, up to 2
                                                      band drivers each
Band drivers           clkinv_16            10        centre of up to 4 sector drivers
                                                      within 1,000 um
Sector drivers         clkinv_16            25        centre of up to 16 taps within 800 um
Taps                   clkbuf_16 (202),     211       centre of up to 14 items within 280
                       clkbuf_8 (9)                   um, clkbuf_16 above an estimated 0.06
                                                      pF
Gate copies            sdlclkp_4            2,320     centre of up to 6 flops within 100
                                                      um, 182 gates and 2,138 copies
Leaf buffers           clkbuf_8 (373),      405       centre of up to 12 free sinks within
                       clkbuf_4 (32)                  120 um, clkbuf_8 above an estimated
                                                      0.030 pF
Delay buffers          clkbuf_1 (254),      283       ahead of an early branch
                       clkbuf_2 (26),
                       clkbuf_16 (2),
                       clkdlybuf4s15_1 (1)
=====================  ===================  ========  =====================================

Every group, from gate copies up to taps, is grown from the westmost free
item by the item nearest to the group's centre while it keeps to its count
and span. The flops of one gate sit beside the logic of their bits, spread
over up to 1.5 mm, so ahead of detailed placement ``flow/draw_flops.tcl``
groups each gate's flops over 200 um in the same way and moves each flop
half way to its group's centre (19 um on average on the release
placement), and the detailed placer legalizes them. Taps and leaf buffers
are the smallest cells that keep their estimated load, pins and 0.2 fF per
um of half-perimeter, within the limits above. Smaller clock gates were
tried and saved nothing (section 3), so every copy is a ``sdlclkp_4``. The
trunk cells stand 20 um clear of every SRAM.

Balance runs from the heads down. At each level it reads the latest sink
behind each branch with placement parasitics and puts a buffer ahead of a
branch that is early by more than its first-guess delay plus 0.15 ns,
``clkbuf_16`` on the trunk levels and ``clkbuf_1`` or ``clkbuf_2`` below.
A cell that makes its branch the latest is taken out again.

2. Power
========

2.1 Release 1.0
---------------

The table below gives the sign-off's instance power of the release 1.0
layout (commit 725b123) on the workload run at tt_025C_1v80, summed by
clock, level and cell (``make clock_power_signoff`` on that run's tables).
A cell belongs to the clock network when a clock reaches its output, as in
the sign-off's power check. The input capacitance is that of the cells'
clock inputs, and the load is the pin and wire capacitance of their output
nets from the sign-off's typical extraction. The sum is the sign-off's
clock network figure of 45.28 mW, of 143.07 mW in all.

========  ==============  ===================  =====  ========  =======  ===========  ============  ========
Clock     Level           Cell                 Count  Input pF  Load pF  Internal mW  Switching mW  Total mW
========  ==============  ===================  =====  ========  =======  ===========  ============  ========
clk_core  Pin buffer      ``clkbuf_16``            1     0.008    0.136         0.01          0.04      0.05
clk_core  Central driver  ``clkinv_16``            2     0.081    0.478         0.01          0.12      0.14
clk_core  Head            ``clkinv_16``            8     0.323    2.567         0.05          0.67      0.72
clk_core  Band driver     ``clkinv_16``           15     0.606    3.788         0.09          0.98      1.07
clk_core  Sector driver   ``clkinv_16``           57     2.303    9.083         0.34          2.35      2.69
clk_core  Tap             ``clkbuf_16``          537     4.239   34.231         7.62          8.87     16.49
clk_core  Delay cell      ``clkbuf_1``          1074     2.348    6.993         1.38          1.81      3.19
clk_core  Delay cell      ``clkbuf_16``            5     0.039    0.206         0.07          0.05      0.12
clk_core  Delay cell      ``clkbuf_2``           131     0.301    0.842         0.27          0.22      0.49
clk_core  Gate            ``sdlclkp_4``          181     0.812    2.613         0.41          0.02      0.43
clk_core  Gate copy       ``sdlclkp_4``         4124    18.500   41.386         9.31          0.23      9.54
clk_core  Leaf buffer     ``clkbuf_8``           613     2.548   16.589         4.33          4.30      8.63
clk_reg   Gate            ``sdlclkp_4``            1     0.004    0.019         0.00          0.00      0.00
clk_reg   Builder tree    various                 49     0.458    3.282         0.23          0.33      0.56
clk_link  Gate            various                 16     0.071    0.373         0.03          0.00      0.03
clk_link  Builder tree    various                128     2.205    7.537         0.47          0.65      1.12
========  ==============  ===================  =====  ========  =======  ===========  ============  ========

The large parts have these causes:

- Taps (16.5 mW). The 537 ``clkbuf_16`` taps drive 0.064 pF each on
  average, while the internal energy of a ``clkbuf_16`` per edge is about
  five times that of a ``clkbuf_4``. Half of their switching power is the
  18.5 pF of the gates' and copies' clock pins.
- Gate copies (9.5 mW, and 0.4 mW for the gates). The flops of one gate are
  spread over 300 to 1,500 um, interleaved with other gates' flops, and
  cutting them in halves until a group held at most six flops within
  100 um gave 4,124 copies of 2.4 flops on average (1,059 with one flop,
  1,833 with two). A copy's latch takes about 2.3 uW at every clock edge
  while it is closed, and its output switches only with its enable.
- Leaf buffers (8.6 mW). Half is the switching of the free sinks' clock
  pins and wire, which any tree keeps, and half the internal power of the
  ``clkbuf_8``.
- Delay cells (3.8 mW). 1,210 cells at the full clock rate, one ahead of
  each early tap, copy or leaf.
- Trunk from the pin to the sector drivers (4.7 mW). Mostly the switching of
  its double-width wire and the taps' inputs.
- ``clk_reg`` (0.56 mW) and ``clk_link`` (1.15 mW). The flow's tree builder
  builds both, with about 180 cells.

On the workload, the enables of 177 of the 182 ``clk_core`` gates are set
in under 9% of the cycles, most of them in 0.4%, and the gated clock is
2.2% of the clock's edges weighted by flops.

2.2 Release 1.1
---------------

The same table for the release 1.1 layout (commit cdbf9f1), from the
release run's sign-off tables:

========  ==============  ===================  =====  ========  =======  ===========  ============  ========
Clock     Level           Cell                 Count  Input pF  Load pF  Internal mW  Switching mW  Total mW
========  ==============  ===================  =====  ========  =======  ===========  ============  ========
clk_core  Pin buffer      ``clkbuf_16``            1     0.008    0.139         0.01          0.04      0.05
clk_core  Central driver  ``clkinv_16``            2     0.081    0.394         0.01          0.10      0.11
clk_core  Head            ``clkinv_16``            6     0.242    1.771         0.04          0.46      0.50
clk_core  Band driver     ``clkinv_16``           10     0.404    1.963         0.06          0.51      0.57
clk_core  Sector driver   ``clkinv_16``           25     1.010    5.182         0.15          1.34      1.50
clk_core  Tap             ``clkbuf_16``          202     1.595   21.576         2.93          5.59      8.52
clk_core  Tap             ``clkbuf_8``             9     0.037    0.200         0.06          0.05      0.11
clk_core  Delay cell      ``clkbuf_1``           254     0.555    1.510         0.32          0.39      0.71
clk_core  Delay cell      ``clkbuf_16``            2     0.016    0.083         0.03          0.02      0.05
clk_core  Delay cell      ``clkbuf_2``            26     0.060    0.139         0.05          0.04      0.09
clk_core  Delay cell      ``clkdlybuf4s15_1``      1     0.002    0.005         0.00          0.00      0.01
clk_core  Gate            ``sdlclkp_4``          181     0.812    3.799         0.41          0.02      0.43
clk_core  Gate copy       ``sdlclkp_4``         2139     9.596   38.752         4.87          0.21      5.08
clk_core  Leaf buffer     ``clkbuf_4``            32     0.071    0.416         0.12          0.11      0.22
clk_core  Leaf buffer     ``clkbuf_8``           373     1.551   16.024         2.68          4.15      6.84
clk_reg   Gate            ``sdlclkp_4``            1     0.004    0.015         0.00          0.00      0.00
clk_reg   Builder tree    various                 50     0.432    3.285         0.21          0.34      0.54
clk_link  Gate            various                 16     0.068    0.174         0.03          0.00      0.03
clk_link  Builder tree    various                128     1.082    6.093         0.50          0.65      1.15
========  ==============  ===================  =====  ========  =======  ===========  ============  ========

The table below compares the two releases by level.

========================  =========  ===========  =========  ===========  =========
Level                     Cells,     Power mW,    Cells,     Power mW,    Change mW
                          1.0        1.0          1.1        1.1
========================  =========  ===========  =========  ===========  =========
Pin buffer                1          0.05         1          0.05         +0.00
Central drivers           2          0.14         2          0.11         -0.03
Heads                     8          0.72         6          0.50         -0.22
Band drivers              15         1.07         10         0.57         -0.50
Sector drivers            57         2.69         25         1.50         -1.19
Taps                      537        16.49        211        8.63         -7.86
Delay cells               1,210      3.80         283        0.86         -2.94
Gates and copies          4,305      9.97         2,320      5.51         -4.46
Leaf buffers              613        8.63         405        7.06         -1.57
clk_reg tree and gate     50         0.56         51         0.54         -0.02
clk_link tree and gates   144        1.15         144        1.18         +0.03
Clock network                        45.28                   26.52        -18.76
========================  =========  ===========  =========  ===========  =========

The saving comes from five places. Taps sized to their load and fewer of them
took 7.9 mW, since 211 taps now serve the level below, mostly
``clkbuf_16`` with 0.11 pF each instead of 537 with 0.064 pF. Gate copies
grown greedily from flops drawn together took 4.5 mW, with 2,320 gates
and copies in place of 4,305, which also cut the taps' clock-pin load from
19.3 to 10.4 pF. Delay cells fell from 1,210 to 283 (2.9 mW), because the
fuller copies vary less in load. Fewer and larger free groups took the
leaf buffers from 613 to 405 (1.6 mW), and the trunk above the taps lost
1.9 mW with its fewer sectors and band drivers. The sign-off's total on the
workload run fell from 143.07 to 124.32 mW, of which 18.76 mW is the clock
network and the rest the smaller data and repair logic around it.

3. Runs
=======

3.1 Runs of release 1.1
-----------------------

Each idea was judged at the tree stage by the latest ``clk_core`` sink at
ss with the derates (``make clock_path``) and by the clock network's power
from a short power run (``make clock_power``), both on the tree stage's
database with placement parasitics. The power run gives each gate and copy
the workload's enable activity of its gate, from the sign-off's activity of
release 1.0 (``flow/clock_gate_activity.tcl``, written by
``make gate_activity``). On the release 1.0 database it reads 44.16 mW at
the tree stage and 45.28 mW with the sign-off's typical parasitics of the
routed layout, against 45.28 mW by the sign-off. The promising trees were
routed, and three were signed off before the release run. Routed figures
give the latest sink at ss with the derates and the skew at ss without
them, first with the flow's own extraction and then with the kit's maximum
RC (the views' SPEF, ``make clock_figures``). The table below gives the
runs in order, each named for the record. Runs t1 to t6 ran on the release
1.0 placement.

============  ==========================  =======  =======  ==========  ==========  ======  ========================
Run           Tree                        Tree     Tree     Routed,     Routed,     Delay   Result
                                          stage    stage    flow's RC:  kit's max   cells
                                          latest   clock    latest;     RC:
                                          ns       mW       skew ns     latest;
                                                                        skew ns
============  ==========================  =======  =======  ==========  ==========  ======  ========================
725b123       Release 1.0                 3.007    44.16    3.135;      3.342;      1,210   sign-off: 45.28 mW of
                                                            0.459       0.474               143.07 mW
t1            Copies at the tap level,    3.443    18.99                            1,997   copy stage 0.69 ns at
              each driving up to 6 gated                                                    0.085 pF
              leaf buffers within 300 um
t2            Same, up to 4 gated leaves  3.409    20.55                            1,861   latest sink on a free
              within 200 um                                                                 tap, 0.14 pF
t3 (070025d)  Same, taps sized, sectors   3.286    20.23    3.610;                  1,637   failed: insertion, and
              of up to 24                                   0.552                           85 trunk nets off the
                                                                                            rule after 8 ECO passes
t4            Copies back at the leaf     2.965    27.74                            578
              level, grown to 8 flops
              within 100 um, taps
              clkbuf_8 to 0.08 pF
t5            Same, gates sdlclkp_1, _2   3.071    27.33                            851     sizing saved no power
              or _4 and leaves of 8                                                         and added delay cells
              within 100 um, sized by
              load
t6 (af04e20)  sdlclkp_4 only, leaves of   3.030    26.61    3.329;                  532     sign-off c1: 27.31 mW of
              12 within 120 um, taps                        0.537                           125.05 mW; failed 2 pins
              clkbuf_8 to 0.13 pF                                                           of slew (1.55 ns at an
                                                                                            SRAM input behind a hold
                                                                                            buffer)
d1            Gate flops drawn half way   3.215    24.68                            1,007   fuller copies made the
              to groups of 8 within 200                                                     latest sink later
              um
d2            Same, gates sized, taps     3.195    25.48                            1,258
              clkbuf_16 above 0.10 pF
d3 (9e44c43)  Copies of 6 flops,          2.993    24.51    3.307;                  263     sign-off d3: 25.17 mW of
              sdlclkp_4 only                                0.540                           122.98 mW; failed one
                                                                                            antenna net at exactly
                                                                                            its ratio
a2 (07525a8)  d3 with the ECO's antenna   2.993    24.51    3.307;      3.674;      263     antenna passed;
              margin                                        0.540       0.640               insertion and skew
                                                                                            missed with the maximum
                                                                                            RC
v1            a2 with clkbuf_16 taps                                    3.547;      311
              above 0.06 pF                                             0.590
v2 (0863a23)  v1 with band drivers of     2.951    25.98    3.084;      3.288;      283     kept: release 1.1
              sectors within 1,000 um                       0.490       0.511
v3            v2 with a balance margin                                  3.557;      386     a head's spine routed to
              of 0.10 ns                                                0.604               0.52 pF, slew 0.72 ns
v4            v2 with sectors within 600                                3.534;      473     the same head, 0.52 pF
              um                                                        0.629
v5            v2 with heads of one band                                 3.637;      608     a head drives 0.46 pF of
              driver                                                    0.667               spine alone
v6            v5 with a balance margin                                  3.584;      461
              of 0.10 ns                                                0.566
============  ==========================  =======  =======  ==========  ==========  ======  ========================

The first plan (runs t1 to t3) put a copy of each gate at the tap level,
driving gated leaf buffers that switch only with the enable. It took the
clock network to about 20 mW at the tree stage, but a copy at a sector
driver's output took 0.6 to 0.7 ns, one cell more than a tap, and the
1,120 items at the tap level doubled the sectors and heads. Routed, it
missed the insertion limit (3.610 ns), and its 2,944 trunk nets, most of
them short copy nets, left 85 nets off the trunk rule after eight ECO
passes. The plan's review found the same two risks (design review,
section 4). Copies then went back to the leaf level, with fuller groups and
smaller taps (t4 to t6). Copy sizes by load (t5) saved nothing, because the
latch of a ``sdlclkp_1`` takes about as much energy per edge as that of a
``sdlclkp_4``, while the spread of delays added delay cells. Drawing each
gate's flops together (d1 to d3) cut the copies by a further 200, and
copies of six flops (d3) took the latest sink down and most delay cells
away. The sign-off of run d3 failed one antenna net at exactly its ratio,
so the ECO's antenna repair keeps a 5% margin (ECO record).

The clock table of the integration notes, which reads the views' SPEF,
then showed that run a2 missed both limits with the kit's maximum RC
(3.674 ns and 0.640 ns), while the own check on the flow's extraction
read 3.307 and 0.540 ns. The slow corner's wire delay had grown with the
longer wires of the fewer taps, sectors and band drivers: a ``clkbuf_8``
tap took 0.64 ns into 0.14 pF and a band driver 0.64 ns into 0.35 pF. The
own check now reads each corner's own extraction (own checks record), and
release 1.0 passes it too (3.342 and 0.474 ns). ``clkbuf_16`` taps above
0.06 pF and band drivers of sectors within 1,000 um (v2) met both limits
with the maximum RC, for 1.35 mW more at the sign-off (26.52 mW, against
25.17 mW for d3). The same tree with a smaller balance margin, smaller sectors or
a head for each band driver (v3 to v6) was worse, because a half-band head
then drove 0.43 to 0.52 pF of spine with a slew of 0.58 to 0.72 ns at ss,
where the slowest head of v2 drives 0.47 pF at 0.50 ns. The head stage is
the least robust part of the tree. The layout of v2 is reproduced exactly
by make, so it is the one released.

3.2 Runs of release 1.0
-----------------------

The runs that led to the tree of release 1.0 were judged at placement by
the latest ``clk_core`` sink alone. The table below gives them in order.
All ran on the same placement, and power was measured on the released tree
only (45.28 mW).

=========================================  ==========  ===================  ========  =========
Tree                                       Placed,     Routed, latest;      Delay     Trunk off
                                           latest ns   skew, derates off    cells     the rule
=========================================  ==========  ===================  ========  =========
Plan's levels, 2 band drivers a quarter,   3.889       not routed           3,225
gate copies of 6 within 50 um
Band drivers of up to 4 sectors, gate      3.450       not routed           1,730
copies within 100 um
Heads of up to 3 band drivers              3.184       3.464 ns; 0.698 ns   1,659     335 um
Balance from the heads down                4.149       not routed           2,012
Trunk levels balanced with ``clkbuf_16``   3.192       3.460 ns; 0.587 ns   1,256
Heads of 2, taps of 14 within 280 um       3.159       3.383 ns; 0.478 ns   491       219 um
A central driver for each band, cells      2.994       3.170 ns; 0.513 ns   562       187 um
that overshoot taken out (commit 5b42a2e)
Trunk cells 20 um clear of the SRAMs,      2.997       3.170 ns; 0.440 ns   577       183 um
default spacing (commit 28698d3)
Same, after the ECO (commit a873a20)                   3.168 ns; 0.441 ns   575       154 um
Drivers kept out of the channels           2.99        3.149 ns; 0.454 ns             214 um
RTL change and ECO trunk repair (commit                3.135 ns; 0.459 ns   1,210     0
725b123)
=========================================  ==========  ===================  ========  =========

Balancing from the heads down with the leaf delay cells made the tree
later, because a ``clkbuf_1`` driving a head's input added 0.6 ns against
its first guess of 0.2 ns. Trunk levels therefore take ``clkbuf_16``. One
central driver for all nine heads carried 0.52 pF and took 0.54 ns, so each
band got its own. Keeping band and sector drivers out of the SRAM channels
moved the trunk wire off the rule into the channel mouths and was not kept.

4. Where the time goes
======================

The tables below give the rising arrival at each cell's output on the way
to the latest sink, routed and extracted by the flow, at ss with the
derates (``make clock_path``). Before, at commit 5e73bd7:

====================================  ====================  ==========  ========  =======
Driver                                Cell                  Arrival ns  Stage ns  Load pF
====================================  ====================  ==========  ========  =======
``clk_core`` port                     pin net               0.474       0.474     0.631
``clk_core_east``                     ``clkinv_16``         1.359       0.885     0.631
``clk_core_east_sector3``             ``clkinv_16``         2.060       0.701     0.402
``clk_core_tap78``                    ``clkbuf_16``         2.593       0.533     0.095
``clk_core_pad787``                   ``clkdlybuf4s15_1``   3.072       0.479     0.008
``u_axi_rd.beat_bank[56]`` gate copy  ``sdlclkp_4``         3.717       0.645     0.078
``clk_core_gate831_leaf_3``           ``clkbuf_8``          4.139       0.422     0.021
====================================  ====================  ==========  ========  =======

At commit 725b123, release 1.0:

====================================  ====================  ==========  ========  =======
Driver                                Cell                  Arrival ns  Stage ns  Load pF
====================================  ====================  ==========  ========  =======
``clk_core`` port                     pin net               0.056       0.056     0.014
``clk_core_pin``                      ``clkbuf_16``         0.469       0.414     0.139
``clk_core_centre_north``             ``clkinv_16``         0.825       0.355     0.263
``clk_core_north_east_head3``         ``clkinv_16``         1.298       0.474     0.378
``clk_core_north_east_driver5``       ``clkinv_16``         1.698       0.400     0.224
``clk_core_north_east_sector18``      ``clkinv_16``         1.966       0.268     0.134
``clk_core_pad151``                   ``clkbuf_1``          2.318       0.351     0.012
``clk_core_tap442``                   ``clkbuf_16``         2.719       0.401     0.063
``u_axi_rd.beat_bank[57]`` gate copy  ``sdlclkp_4``         3.135       0.416     0.019
====================================  ====================  ==========  ========  =======

The pin buffer takes the trunk off the port's ``buf_4``, which before drove
0.63 pF with a 0.62 ns slew. No stage now carries more than 0.45 pF. The
latest sink sits behind a delay buffer, so the undelayed branches arrive up
to 0.5 ns earlier with the derates. The budget in the specification gives
3.28 ns for this structure, against 3.14 ns routed. Routing added 0.17 to
0.20 ns against placement, mostly as 10 to 30% more load on the trunk
nets, which are double width on met3 and met4.

At commit cdbf9f1, release 1.1, with the kit's maximum RC (the views'
SPEF of ss_100C_1v60):

====================================  ====================  ==========  ========  =======
Driver                                Cell                  Arrival ns  Stage ns  Load pF
====================================  ====================  ==========  ========  =======
clk_core port                         pin net               0.056       0.056     --
clk_core_pin                          clkbuf_16             0.491       0.435     0.155
clk_core_centre_north                 clkinv_16             0.793       0.302     0.182
clk_core_north_east_head2             clkinv_16             1.334       0.540     0.473
clk_core_north_east_driver3           clkinv_16             1.790       0.457     0.217
clk_core_north_east_sector9           clkinv_16             2.239       0.449     0.347
clk_core_tap204                       clkbuf_16             2.794       0.555     0.147
u_axi_rd.beat_bank[75] gate copy      sdlclkp_4             3.288       0.494     0.025
====================================  ====================  ==========  ========  =======

The trunk above the taps is that of release 1.0, with fewer band and sector
drivers. The head that drives the north-east spine carries 0.47 pF of wire
and is the slowest stage above the taps. With the flow's own extraction the
same tree's latest sink is 3.084 ns, so the maximum RC adds 0.20 ns, most of
it on the head, the band driver and the tap.

5. Results
==========

The own checks of the release run read, with each corner's own
extraction::

   clk_core at ss_100C_1v60, 14722 sinks, parasitics from mle_ss_100C_1v60.spef
   derates   earliest    latest      skew   latest sink
   on           2.710     3.288     0.578   u_axi_rd.beat_bank[75].beat[39]$_DFF_P_/CLK
   off          2.404     2.914     0.511   u_axi_rd.beat_bank[75].beat[39]$_DFF_P_/CLK
   check_clocks ss_100C_1v60: pass
   clk_core at ff_n40C_1v95, 14722 sinks, parasitics from mle_ff_n40C_1v95.spef
   off          0.906     1.100     0.194   u_axi_rd.beat_bank[12].beat[22]$_DFF_P_/CLK
   check_clocks ff_n40C_1v95: pass

The table below compares the two releases on their routed databases. The
release 1.0 figures with the maximum and minimum RC come from the clock
table of its integration notes, which read the same views' SPEF. Clock
cells count every cell of the ``clk_core`` tree, gates and copies included,
from the power tables of section 2.

==================================  ==============  ==============  ==========
Figure                              725b123, 1.0    cdbf9f1, 1.1    Limit
==================================  ==============  ==============  ==========
Insertion, ss, derated, maximum RC  3.342 ns        3.288 ns        3.5 ns
Skew, ss, derates at one, maximum   0.474 ns        0.511 ns        0.6 ns
RC
Skew, ff, derates at one, minimum   0.171 ns        0.194 ns        0.6 ns
RC
Insertion, ss, derated, flow's RC   3.135 ns        3.084 ns
Clock pin slew, tt (sign-off)       125 ps          120 ps          150 ps
Port skew, clk_core (sign-off)      0.221 ns        0.228 ns        0.5 ns
Trunk wire                          148.0 mm        105.3 mm        all on the
                                                                    rule
Hold buffers                        3,958 cells,    2,444 cells,    8%
                                    2.34%           12,777 um2,
                                                    1.56%
clk_core clock cells                6,748           3,263
Delay cells in the tree             1,210           283
Clock network power (sign-off)      45.28 mW        26.52 mW        30 mW
Total power (sign-off)              143.07 mW       124.32 mW       128 mW
==================================  ==============  ==============  ==========

Hold repair gave nothing back: release 1.1 needs 2,444 hold buffers
against 3,958. Why the count fell was not traced cell by cell.

6. Trunk rule
=============

``make trunk_jogs`` lists every trunk segment off the rule with the supply
shapes and SRAMs within 2 um of it. On the layout of commit a873a20, 154 um
on 28 of 1,258 trunk nets are single-width met3 or met4. The table below
groups them by what they meet.

===========================================  ==========  =========================================
What the segment meets                       Length um   Nets (longest)
===========================================  ==========  =========================================
met4 strap, its via stacks and a met5 pair   about 95    ``north_east_driver5``,
at the mouth of the channel between                      ``north_east_sector11``, ``pad247``,
``u_pay1`` and ``u_pay2``                                ``tap302``
met4 strap and its met1-to-met4 via stack    about 50    ``north_east_sector22``, ``tap87``,
in the north band                                        ``tap222``, ``north_west_sector6``,
                                                         ``north_west_sector14``, ``tap183``
No supply shape or SRAM within 2 um          about 9     ``north_east_sector11``,
                                                         ``north_east_sector22``, ``tap302``
===========================================  ==========  =========================================

Every long jog lies beside a met4 strap, where the via stack from the met1
rails has a met2 and met3 landing on every row, and where signal wires take
the tracks beside the trunk. Most lay in the mouth of the one channel where a
met4 strap, a met5 pair and the capture flops of two SRAM read ports meet.
Two causes were fixed in the tree and the rule: the trunk cells near SRAM
edges (jogs of 44 um at ``u_pay1`` and ``u_ctx1`` in the run with heads of
2) and the doubled spacing, which the wire could not keep between the via
stacks. A trial that kept the drivers out of the channels moved the jogs
into the mouths (214 um) and was not kept.

The rest is mended by the ECO stage (ECO record, section 1). It routes
again the trunk nets with a narrow segment together with the signal nets
beside it, so that the trunk finds its tracks free, and moves the cell of a
pin whose approach no pass changed. On the layout of commit 725b123 five
passes and two moved cells left no segment off the rule::

   check_trunks: pass, 147997.2 um of trunk wire on the rule

In release 1.1 the copies drive their flops, so the trunk ends at the taps
as before, but with 211 taps in place of 537 it has 539 nets of
``clk_core`` and 105.3 mm of wire. The ECO of the release run found 60
narrow segments on 12 trunk nets after its first round, and three passes
left none::

   eco trunk pass 1: 60 narrow segments on 12 trunk nets, 38 signal nets beside them routed again
   eco trunk pass 4: no narrow trunk segment
   check_trunks: pass, 105252.9 um of trunk wire on the rule

7. First trees
==============

7.1 Tree of commit fcc76d1
--------------------------

The ``clk_core`` tree is built by ``flow/clock_tree.tcl`` in the hook ahead
of the flow's tree builder, which then builds ``clk_reg`` and ``clk_link``
alone and leaves every net of the core tree as it is. The table below lists
its levels from the pin to the flops, as built at commit fcc76d1.

=====================  ===================  ========  =====================================
Level                  Cell                 Count     Placed
=====================  ===================  ========  =====================================
Central drivers        ``clkinv_16``        2         top of the central channel
Sector drivers         ``clkinv_16``        9         among the taps of the sector
Taps                   ``clkbuf_16``        128       centre of up to 24 gates and buffers
Clock gates            ``sdlclkp_4``        1,973     one copy for each 250 um region
Leaf buffers           ``clkbuf_8``         4,302     centre of up to 12 sinks within
                                                      120 um
Delay cells            ``clkdlybuf4s*``,    2,390     ahead of a gate or leaf buffer
                       ``clkbuf_2``
=====================  ===================  ========  =====================================

The pin is at the middle of the north edge, and the port net runs as one
trunk to the two central drivers. The central and sector drivers form an
inverter pair, because one inverter drives the long branch wires in about
half the time of a buffer and its input load stays on the short port net.
Every flop and SRAM clock pin hangs on a leaf buffer, and a gate drives
leaf buffers only. Sinks are gathered by cutting their set in two across
the longer side of its box, at the median, until each group meets its count
and span.

Groups differ in load, and a path through a gate is slower than one
through a free leaf buffer, so the script balances the tree before it
hands over. It reads the latest arrival at the sinks behind each gate and
free leaf buffer with placement parasitics, and puts delay cells ahead of
every one that is early by more than 0.1 ns, choosing the largest cell
whose first-guess delay fits. Three rounds brought the spread from 2.76 to
3.77 ns down to 3.32 to 3.74 ns at placement.

The flow's inverter repair ahead of the builder copies clock inverters, and
the builder resizes the cells of a tree, so the script marks its cells as
not to be touched. A clock gate copy shares the gate's enable and scan
enable, so the enable nets gain fanout at this stage.

7.2 Runs
--------

Each idea was judged at placement, on the flow's placed database, by the
latest arrival of a ``clk_core`` sink at ss with the functional derates,
from a script that builds the tree, legalizes and estimates. The kept ones
were routed. The table below gives the figures.

==============================================  ==============  ==============  ==================
Tree                                            Placed, ns      Routed, ns      Clock pin slew,
                                                                                typical
==============================================  ==============  ==============  ==================
Stock builder, flow settings                    3.83 to 4.09    3.97 to 4.46    134 ps
Stock builder, clusters of 48 within 120 um     4.00 to 4.30    not routed
Stock builder, clock buffers 4, 8, 16 only      5.14 to 5.36    not routed
Stock builder, gate copies allowed              3.19 to 3.58    not routed
Own, gates drive flops, buffer pair             2.98 to 3.46    3.26 to 3.69    267 ps, 3,930 over
Own, gates drive flops, inverter pair           2.89 to 3.39    not routed
Own, gates at the tap level                     4.07 to 4.65    not routed
Own, leaf buffers, 22 sectors                   3.35 to 3.86    not routed
Own, leaf buffers, 14 sectors                   3.23 to 3.72    not routed
Own, leaf buffers, 9 sectors (kept)             3.20 to 3.69    3.51 to 4.10    136 ps
Own, leaf buffers, 7 sectors                    3.29 to 3.75    not routed
==============================================  ==============  ==============  ==================

After the slew margin of the repairs was raised (section 7.4), the flow
placed the design again, and three more ideas were judged on that
placement against the kept tree. The table below gives them.

==============================================  ==============  ==============================
Tree                                            Placed, ns      Note
==============================================  ==============  ==============================
Own, kept settings                              3.17 to 3.62    routed 3.42 to 4.03
Own, two central drivers a half, 17 sectors     3.42 to 3.82    pin net carries 4 inverters
Own, two central drivers a half, 12 sectors     3.29 to 3.75
Own, gate copies of up to 3 flops within 40     3.34 to 3.72    6,782 copies, 512 taps,
um, no leaf buffer behind a gate                                32 sectors
==============================================  ==============  ==============================

More central drivers load the pin's net, which the sign-off drives with a
``buf_4``, and more taps load the central drivers, so each change moved the
time to another level.

A gate that drives groups of up to 16 flops within 250 um itself does not
hold the clock pin slew. On the routed tree of that kind 4,744 of 9,967 pins behind ``sdlclkp_4`` were over
150 ps at the typical corner, down to groups of three flops, and sign-off's
clock check failed::

   fail slew/func/tt_025C_1v80: 267.27 ps (at most 150), u_ctx.g_line[5].in_q[8]$_DFFE_PP_/CLK; 3930 of 15898 pins over

The kept tree therefore has a leaf buffer under every gate, which costs a
level. Fewer sectors load the central drivers less and the sector drivers
more, and nine was the best of four counts.

7.3 Where the time went
-----------------------

The latest sink of the kept tree, routed and extracted at commit fcc76d1,
is ``u_pay1.p1_capture[0]``, a capture flop of a payload SRAM read port in
the channel beside it. The table below gives the rising arrival at the
output of each cell on its way, at ss with the derates.

====================================  ================  ===========  =========
Cell                                  Type              Arrival ns   Stage ns
====================================  ================  ===========  =========
``clk_core_east`` input               pin net           0.46         0.46
``clk_core_east_sector1``             two inverters     2.14         1.68
``clk_core_tap53``                    ``clkbuf_16``     2.88         0.74
``u_pay1.u_p1_gate.u_cell``           ``sdlclkp_4``     3.59         0.71
``clk_core_gate109_leaf_1``           ``clkbuf_8``      4.02         0.43
====================================  ================  ===========  =========

Five cells stand between the pin and a flop, and at ss with the late cell
derate of 1.134 each costs 0.4 to 0.9 ns. The branches to the east and west
ends are 2 mm of double-width wire, and the central driver of the east half
drives 0.67 pF, its sector driver 0.50 pF, so the inverter pair takes
1.7 ns with the kit's largest inverter. The gate and its leaf buffer take
1.1 ns even at light load. The routed tree is about 0.4 ns slower at its
latest sink than at placement, because the trunk nets are kept to met3 and
met4 at double width and detour there, and the capture flops in the SRAM
channels are reached through the channel mouths.

7.4 Results
-----------

The own checks on the routed database of commit fcc76d1 read::

   clk_core at ss_100C_1v60, 14602 sinks, parasitics from final.spef
   derates   earliest    latest      skew   latest sink
   on           3.421     4.025     0.604   u_pay1.p1_capture[0]$_DFF_PP0_/CLK
   off          3.055     3.587     0.532   u_pay1.p1_capture[0]$_DFF_PP0_/CLK
   check_clocks ss_100C_1v60: FAIL insertion 4.025 ns over 3.500

The table below compares the kept tree with the stock one on routed
databases.

==================================  ============  ============  ========
Figure                              19ba2d3,      fcc76d1,      Limit
                                    stock tree    own tree
==================================  ============  ============  ========
Insertion, ss, with derates         4.464 ns      4.025 ns      3.5 ns
Skew, ss, derates at one            0.438 ns      0.532 ns      0.6 ns
Skew, ff, derates at one            0.221 ns      0.209 ns      0.6 ns
Clock pin slew, typical             134 ps        139 ps        150 ps
Trunk wire off the rule             6.03 mm       0.26 mm       0
Trunk wire                          59.3 mm       105.8 mm
Hold buffer share                   7.01 %        2.71 %        8 %
``clk_core`` clock cells            about 3,100   about 8,800
==================================  ============  ============  ========

The trunk rule now holds on 99.8% of the trunk wire. The rest is 51 jogs
of up to 37 um at single width on met3 and met4, which the detailed router
writes where the doubled wire meets an obstruction. A trial route of the
same tree with the rule at the default spacing left 109 um of such jogs, so
the doubled spacing, which keeps coupling off the trunks, was kept. The
lower skew of the
own tree more than halved the hold buffers. The first run of the kept tree
missed the sign-off's slew limit of 1 ns on 14 enable pins of gate copies
(1.16 ns), whose nets gained fanout with the copies, so the repairs on
global routes now keep a slew margin of 35% in place of 20%.

The rebuild at commit 5e73bd7 reads a cell LEF that declares one more
contact in the sdfstp cells, holds a hold margin of 0.15 ns (sign-off
record, section 5) and has the one RTL change after the freeze (testbench
record, section 4.1), which adds 120 flops and widens the outline a little.
With the same tree settings it got 1,314 gate copies and 2,668 delay cells,
the groups spread from 3.49 to 3.93 ns at placement, and the routed tree
gave an insertion delay of 4.139 ns, a skew of 0.523 ns and 0.35 mm of
trunk wire off the rule (own checks record). The insertion delay moved by
about 0.15 ns between placements. That database is the one recorded by the
sign-off.

7.5 Open items then
-------------------

- The insertion delay misses 3.5 ns by 0.64 ns at commit 5e73bd7. The stock builder, the
  stock builder with its own options and gate copies, and the own tree with
  its variants were each tried, and none met it with the clock pin slew
  held.
- 0.35 mm of trunk wire is at single width at commit 5e73bd7.
- The balance reads placement parasitics, so the routed spread of 0.60 ns
  with the derates is wider than the 0.42 ns at placement.

8. Release 1.3: stages above the taps
=====================================

8.1 Head slew of release 1.2
----------------------------

Release 1.2 reported the north-east head ``clk_core_north_east_head2`` at
0.458 ns of slew at its output and 0.537 ns at its farthest band driver,
with the sign-off's extraction of the kit's maximum RC at ss, while the
sign-off's timing of the same extraction passed the 0.5 ns clock limit.
Both readings are right. The constraints set the clock limit with
``set_max_transition 0.5 -clock_path``, and the timer under the sign-off
applies a clock-path limit only to pins that it marks as clock pins, which
are the register clock pins. Read back from the sign-off run's own database
and extraction, the head's output and the band driver inputs carry the
``is_clock`` property 0 and a flop's ``CLK`` pin 1, and the max slew report
lists no pin of the tree. The tree's internal pins are therefore held only
to the design's 1.0 ns data limit, which they meet, and the 0.5 ns limit
binds at the sinks, where the worst slew in that run was 0.231 ns (at an
SRAM clock pin). The band driver behind the head restores the edge, so no
sink saw the slow edge. The lines below are from that read::

   clk_core_north_east_head2 out 0.424216 0.456691
     clk_core_north_east_driver2/A 0.497227 0.520714
     clk_core_north_east_driver3/A 0.514650 0.536365
   clk_core_north_east_head2/Y is_clock 0 slew 0.456691
   clk_core_north_east_driver3/A is_clock 0 slew 0.536365
   u_axi_rd.beat_bank[0].beat[42]$_DFF_P_/CLK is_clock 1

The specification (section 13.2) now sets a limit of its own, 0.45 ns at
every load of every stage above the taps, which ``make head_slew`` judges
on each routed database and ``make head_slew_bad`` sees fail on a head
swapped for a ``clkinv_2``.

8.2 Change
----------

The head's net carried 1,770 um of spine to two band drivers, 0.438 pF. A
net with two ``clkinv_16`` inputs stays within 0.40 ns at the far load up to
about 0.35 pF. A head whose farthest band driver is more than 1,000 um away
now moves out along its band, so that its central driver's net and its own
share the run. The two bands' heads then needed their own central drivers,
one for each quarter. With four central drivers on the one pin buffer, the
pin net rose from 0.148 to 0.233 pF and the latest sink at placement moved
from 2.951 to 3.059 ns, so each band now has a pin buffer of its own.

The table below gives the trials on the folded RTL without spare cells,
each routed and read with the sign-off's extraction at ss.

==========================  ===========  =========  ==========  ==========
Trial                       Worst stage  Pin net    Insertion,  Skew at
                            slew ns      pF         derated ns  ss ns
==========================  ===========  =========  ==========  ==========
Release 1.2 (4f7ba15)       0.537        0.148      3.209       0.453
Quarter centres, one pin    0.368        0.233      3.389       0.505
buffer
Quarter centres, two pin    0.339        0.155      3.282       0.510
buffers (839a58d)
With spare cells (080abb2)  0.420        0.149      3.125       0.533
Centres at the channel      0.482        0.303      3.431       0.506
ends, drive 2 spares
Centres half way down the   0.391        0.187      3.294       0.514
run (c3e7761, 4 threads)
==========================  ===========  =========  ==========  ==========

The sign-off's slack and electrical groups on the second trial passed, with
setup at +0.715 ns and hold at +0.133 ns. The pin net column gives the
larger of the two pin nets once there are two.

With spare cells the south central drivers first stood at the top of the
channel and carried its 760 um run as well as their share of the band, and
the south-east one read 0.420 ns at 0.358 pF. Moved to the channel's
bottom, they left the whole run to the south pin buffer, whose
``clkbuf_16`` read 0.482 ns at 0.303 pF, over the limit: at equal load it
gives a slower edge than a ``clkinv_16``. Each central driver now stands
half way down the run from the pin buffers to its end of the channel, and
a head moves out by half of what its farthest band driver lies beyond that
driver's share of the run. The worst stage is then a north-east head at
0.391 ns (0.311 pF).

In the trial with the centres at the channel ends, the latest sink sat
behind a ``clkbuf_1`` delay cell that the balance had put at a tap's input
at placement. Routed, that branch became the latest by 0.14 ns, which
shows how far the routed tree can move from the balance's placement
estimate.

