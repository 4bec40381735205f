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
0.45 pF. The table below lists its levels as built at commit 725b123, the
released layout (settings in ``flow/config.mk``, budget in the
specification, section 13.2).

=====================  ===================  ========  =====================================
Level                  Cell                 Count     Placed
=====================  ===================  ========  =====================================
Pin buffer             ``clkbuf_16``        1         below the pin
Central drivers        ``clkinv_16``        2         top of the central channel, one a
                                                      band
Heads                  ``clkinv_16``        8         ends of the central channel, up to
                                                      2 band drivers each
Band drivers           ``clkinv_16``        15        centre of up to 4 sector drivers
                                                      within 1,500 um
Sector drivers         ``clkinv_16``        57        centre of up to 16 taps within 800 um
Taps                   ``clkbuf_16``        537       centre of up to 14 items within 280 um
Gate copies            ``sdlclkp_4``        4,305     centre of up to 6 flops within 100 um,
                                                      182 gates and 4,123 copies
Leaf buffers           ``clkbuf_8``         613       centre of up to 12 free sinks within
                                                      120 um
Delay buffers          ``clkbuf_1``,        1,210     ahead of an early branch
                       ``clkbuf_2``,
                       ``clkbuf_16``
=====================  ===================  ========  =====================================

A gate copy drives its few flops without a leaf buffer, which saves a level
against the first trees. The trunk cells stand 20 um clear of every SRAM.
Balance runs from the heads down. At each level it reads the latest sink
behind each branch with placement parasitics and puts a buffer ahead of a
branch that is early by more than its first-guess delay plus 0.15 ns,
``clkbuf_16`` on the trunk levels and ``clkbuf_1`` or ``clkbuf_2`` below.
A cell that makes its branch the latest is taken out again. Two rounds over
the levels left 575 cells on the layout of commit a873a20 and 1,210 on that
of commit 725b123, against 2,668 in the tree of commit 5e73bd7.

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
RTL change and ECO trunk repair (commit                3.135 ns; 0.459 ns   1,210     0
725b123)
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

After, at commit 725b123:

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

4. Results
==========

The own checks on the routed database of commit 725b123 read::

   clk_core at ss_100C_1v60, parasitics from final.spef
   derates   earliest    latest      skew   latest sink
   on           2.614     3.135     0.521   u_axi_rd.beat_bank[57].beat[44]$_DFF_P_/CLK
   off          2.314     2.773     0.459   u_axi_rd.beat_bank[57].beat[44]$_DFF_P_/CLK
   check_clocks ss_100C_1v60: pass
   clk_core at ff_n40C_1v95, parasitics from final.spef
   off          0.971     1.150     0.179   u_ctx.g_line[4].out_q[9]$_DFF_P_/CLK
   check_clocks ff_n40C_1v95: pass

The table below compares the trees on routed databases. Clock cells count
every cell of the ``clk_core`` tree, gates and their copies included.

==================================  ============  ============  ============  ========
Figure                              5e73bd7       a873a20       725b123       Limit
==================================  ============  ============  ============  ========
Insertion, ss, with derates         4.139 ns      3.168 ns      3.135 ns      3.5 ns
Skew, ss, derates at one            0.523 ns      0.441 ns      0.459 ns      0.6 ns
Skew, ff, derates at one            0.209 ns      0.215 ns      0.179 ns      0.6 ns
Trunk wire off the rule             0.35 mm       0.15 mm       0             0
Hold buffer share                   5.43 %        2.31 %        2.34 %        8 %
``clk_core`` clock cells            8,113         5,694         6,765
Delay cells in the tree             2,668         575           1,210
==================================  ============  ============  ============  ========

The sign-off's slack, electrical and clock checks passed on the layout of
commit a873a20 (setup +0.733 ns at ss, hold +0.127 ns at ff, run
``so_eco1``), and the full release run of commit 725b123 passed (sign-off
record, section 6).

The tree costs power. The table below gives the sign-off's power on the
workload run at the typical corner, and the part of the ``clk_core`` tree's
own cells, summed from its table of instance power.

==================================  ====================  ====================
Figure                              5e73bd7               725b123
==================================  ====================  ====================
Total power                         133.1 mW              143.1 mW
Clock network (sign-off group)      34.7 mW, 26%          45.3 mW, 32%
``clk_core`` tree cells             33.0 mW, 8,113        43.6 mW, 6,765
                                    cells                 cells
==================================  ====================  ====================

The 4,305 gates and gate copies, against 1,512, each switch their latch and
output stage on every edge, so the tree has fewer cells and less delay but
takes 10.6 mW more. The stock tree of commit 19ba2d3 took 113.2 mW in
total. The power limit of the specification is not set, and no attempt was
made to trade delay for power here.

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
