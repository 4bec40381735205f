=====================================
Core clock tree
=====================================

The ``clk_core`` tree is built by ``flow/clock_tree.tcl`` in the hook ahead
of the flow's tree builder, which then builds ``clk_reg`` and ``clk_link``
alone and leaves every net of the core tree as it is. Sections 1 to 5 cover
the tree of commit 5b42a2e and later, section 6 the first trees.

1. Tree
=======

The first trees missed the insertion limit because single inverters drove
0.5 to 0.7 pF of branch wire and taps (section 6.3). In the present tree
every driver is also a branch point and none drives more than about
0.45 pF. The table below lists its levels as built at commit a873a20 and
later (settings in ``flow/config.mk``, budget in the specification,
section 13.2).

=====================  ===================  ========  =====================================
Level                  Cell                 Count     Placed
=====================  ===================  ========  =====================================
Pin buffer             ``clkbuf_16``        1         below the pin
Central drivers        ``clkinv_16``        2         top of the central channel, one a
                                                      band
Heads                  ``clkinv_16``        9         ends of the central channel, up to
                                                      2 band drivers each
Band drivers           ``clkinv_16``        17        centre of up to 4 sector drivers
                                                      within 1,500 um
Sector drivers         ``clkinv_16``        58        centre of up to 16 taps within 800 um
Taps                   ``clkbuf_16``        537       centre of up to 14 items within 280 um
Gate copies            ``sdlclkp_4``        3,846     centre of up to 6 flops within 100 um
Leaf buffers           ``clkbuf_8``         630       centre of up to 12 free sinks within
                                                      120 um
Delay buffers          ``clkbuf_1``,        575       ahead of an early branch
                       ``clkbuf_2``
=====================  ===================  ========  =====================================

A gate copy drives its few flops without a leaf buffer, which saves a level
against the first trees. The trunk cells stand 20 um clear of every SRAM.
Balance runs from the heads down. At each level it reads the latest sink
behind each branch with placement parasitics and puts a buffer ahead of a
branch that is early by more than its first-guess delay plus 0.15 ns,
``clkbuf_16`` on the trunk levels and ``clkbuf_1`` or ``clkbuf_2`` below.
A cell that makes its branch the latest is taken out again. Two rounds over
the levels left 575 cells, against 2,668 in the tree of commit 5e73bd7.

2. Runs
=======

Each idea was judged at placement by the latest ``clk_core`` sink at ss
with the derates (``make clock_path`` on the tree stage's database), and
the promising ones were routed. The table below gives the runs in order.
All ran on the same placement.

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
=========================================  ==========  ===================  ========  =========

Balancing from the heads down with the leaf delay cells made the tree
later, because a ``clkbuf_1`` driving a head's input added 0.6 ns against
its first guess of 0.2 ns. Trunk levels therefore take ``clkbuf_16``. One
central driver for all nine heads carried 0.52 pF and took 0.54 ns, so each
band got its own. Keeping band and sector drivers out of the SRAM channels
moved the trunk wire off the rule into the channel mouths and was not kept.

3. Where the time goes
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

After, at commit a873a20:

====================================  ====================  ==========  ========  =======
Driver                                Cell                  Arrival ns  Stage ns  Load pF
====================================  ====================  ==========  ========  =======
``clk_core`` port                     pin net               0.051       0.051     0.014
``clk_core_pin``                      ``clkbuf_16``         0.462       0.411     0.139
``clk_core_centre_north``             ``clkinv_16``         0.850       0.388     0.307
``clk_core_north_east_head3``         ``clkinv_16``         1.403       0.552     0.447
``clk_core_north_east_driver5``       ``clkinv_16``         1.908       0.506     0.298
``clk_core_north_east_sector19``      ``clkinv_16``         2.216       0.308     0.146
``clk_core_tap442``                   ``clkbuf_16``         2.563       0.346     0.044
``clk_core_pad239``                   ``clkbuf_1``          2.820       0.257     0.008
``u_axi_rd.beat_bank[68]`` gate copy  ``sdlclkp_4``         3.168       0.348     0.003
====================================  ====================  ==========  ========  =======

The pin buffer takes the trunk off the port's ``buf_4``, which before drove
0.63 pF with a 0.62 ns slew. No stage now carries more than 0.45 pF. The
latest sink sits behind a delay buffer, so the undelayed branches arrive up
to 0.5 ns earlier with the derates. The budget in the specification gives
3.28 ns for this structure, against 3.17 ns routed. Routing added 0.17 to
0.20 ns against placement, mostly as 10 to 30% more load on the trunk
nets, which are double width on met3 and met4.

4. Results
==========

The own checks on the routed database of commit a873a20 read::

   clk_core at ss_100C_1v60, 14722 sinks, parasitics from final.spef
   derates   earliest    latest      skew   latest sink
   on           2.671     3.168     0.498   u_axi_rd.beat_bank[68].beat[44]$_DFF_P_/CLK
   off          2.363     2.803     0.441   u_axi_rd.beat_bank[68].beat[44]$_DFF_P_/CLK
   check_clocks ss_100C_1v60: pass
   clk_core at ff_n40C_1v95, 14722 sinks, parasitics from final.spef
   off          0.953     1.168     0.215   u_axi_rd.write_ptr[0]$_DFFE_PP0P_/CLK
   check_clocks ff_n40C_1v95: pass

The table below compares the trees on routed databases. Clock cells count
every cell of the ``clk_core`` tree, gates and their copies included.

==================================  ============  ============  ========
Figure                              5e73bd7       a873a20       Limit
==================================  ============  ============  ========
Insertion, ss, with derates         4.139 ns      3.168 ns      3.5 ns
Skew, ss, derates at one            0.523 ns      0.441 ns      0.6 ns
Skew, ff, derates at one            0.209 ns      0.215 ns      0.6 ns
Trunk wire off the rule             0.35 mm       0.15 mm       0
Hold buffer share                   5.43 %        2.31 %        8 %
``clk_core`` clock cells            8,113         5,694
Delay cells in the tree             2,668         575
==================================  ============  ============  ========

The sign-off's slack, electrical and clock checks passed on the layout of
commit a873a20 (setup +0.733 ns at ss, hold +0.127 ns at ff, run
``so_eco1``). The power figures of the full sign-off run are in the
sign-off record.

5. Trunk rule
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
rails has a met2 and met3 landing on every row, and most lie in the mouth of
the one channel where a met4 strap, a met5 pair and the capture flops of two
SRAM read ports meet. Two causes were fixed: the trunk cells near SRAM edges
(jogs of 44 um at ``u_pay1`` and ``u_ctx1`` in the run with heads of 2 are gone) and the
doubled spacing, which the wire could not keep between the via stacks. A
trial that kept the drivers out of the channels moved the jogs into the
mouths (214 um). The remaining cause is the supply grid in the channel
mouths, which this attempt did not change.

6. First trees
==============

6.1 Tree of commit fcc76d1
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

6.2 Runs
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

After the slew margin of the repairs was raised (section 6.4), the flow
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

6.3 Where the time went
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

6.4 Results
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

6.5 Open items then
-------------------

- The insertion delay misses 3.5 ns by 0.64 ns at commit 5e73bd7. The stock builder, the
  stock builder with its own options and gate copies, and the own tree with
  its variants were each tried, and none met it with the clock pin slew
  held.
- 0.35 mm of trunk wire is at single width at commit 5e73bd7.
- The balance reads placement parasitics, so the routed spread of 0.60 ns
  with the derates is wider than the 0.42 ns at placement.
