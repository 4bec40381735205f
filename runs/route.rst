=====================================
Clock trees, routing and GDS
=====================================

1. Flow
=======

The placed database is taken through the clock trees, timing repair, global
routing, detailed routing with antenna repair, filler cells and the GDS
merge. Each stage saves its database under ``build/flow/`` and the final
database, DEF, netlist and GDS are written as ``final.odb``, ``final.def``,
``final.v`` and ``final.gds`` there. The stages run as ``make cts``,
``make grt``, ``make route``, ``make final`` and ``make gds``. Global routing
has its own target so that congestion and timing can be judged before the
detailed route is started. The runs of this record used the netlist
synthesized from the RTL of commit 61af3e9.

The settings below decided the results of this record.

==============================  ========================  ==========================================
Setting                         Value                     Reason
==============================  ========================  ==========================================
Timing repair after the tree    post-tree hook            constraints read again with the tree built,
                                                          so port budgets follow the mean arrival
Hold margin                     0.1 ns                    routing took 0.03 ns of it at ff
Slew and load margin            20 %                      sign-off extracts with the kit's maximum RC
Skew bound of the tree          0.3 ns                    keeps routing inside the 0.6 ns limit
Leaf slew aim                   0.18 ns at ss             sign-off's 150 ps at the typical corner
Layer adjustment, met1          0.20                      pin access under the cell rows
Layer adjustment, met2 to met4  0                         channel capacity between the SRAMs
Trunk rule ``clock_trunk``      met3 and met4, width and  clock trunk rule of the specification,
                                spacing doubled           section 13.2
Antenna repair on global route  30 % below each ratio     detailed routes are longer than global ones
``scan_en`` and ``test_mode``   released for repair       nets under case analysis get no repair
==============================  ========================  ==========================================

2. Congestion in the SRAM channels
==================================

The first global route used the layer adjustments of 0.45, 0.35, 0.10 and
0.10 on met1 to met4. It overflowed by 4,862 tracks, 4,033 of them on met2.
Every overflowed edge still had free tracks, so the shortage was in the
capacity held back by the adjustments and not in the layers themselves.
The final congestion report of that route read::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            570100        162445           28.49%             2 /  0 / 30
   met2            596217        171237           28.72%             0 /  6 / 4033
   met3            634422        205687           32.42%             1 /  0 /  6
   met4            596025         69975           11.74%             0 /  2 / 793

Nearly all of it lay in the two channels beside the acknowledge SRAM
(``u_bmp`` to ``u_ack`` and ``u_ack`` to ``u_pay0``), along their whole
height. These channels hold the capture flops of ``u_ack`` with about 1,000
cells of the logic behind them, and carry the clock and data nets that cross
the strip near the middle of the block. Every one of those nets runs
north-south on met2 and met4 inside the channel, so the vertical layers were
given their full capacity and met1 kept the stock share for pin access. A
cut over the channels alone was tried first, but a region adjustment can
only take capacity away, and it made the overflow worse.

The table below gives the overflow of the first global route of each run.

===================================  ================  ========================
Adjustments met1, met2, met3, met4   Overflow, tracks  Note
===================================  ================  ========================
0.45, 0.35, 0.10, 0.10               4,862             first run
the same, channels cut by 0.15       16,383            region cut adds to it
0.45, 0.15, 0.10, 0.05               1,833
0.45, 0, 0.10, 0                     51                channel mouths, met1 and met3
0.20, 0, 0, 0                        0                 kept
===================================  ================  ========================

With these adjustments and the stock leaf slew aim the first route had no
overflow, and one gcell edge ended one track over after the repairs of the
stage. With the sharper leaves of section 3 the first route and the repaired
one end two tracks over, on the two gcell edges at the west corners of
``u_ack`` (capacity 5 and 9, usage one more). The detailed route closes them
with no violation. Deeper soft blockages at the channel mouths are the place
for a lasting cure.

3. Clock trees
==============

The stock ``clk_core`` tree of this record has since been replaced by the
design's own tree, whose runs are in the core clock tree record. The
``clk_reg`` and ``clk_link`` trees are still built as below.

The stock tree builder is used with a skew bound of 0.3 ns. The trunk rule
is given to the finished tree just before global routing, after every
repair of the tree stage, so that it reaches the nets that the repairs
leave. A trunk net is a clock net reached from the port through buffers and
inverters alone, whose loads are all buffers or inverters. The leaf level
holds the leaf buffers and the clock gates, as section 13.2 of the
specification places the gates there. The kept tree has 377 trunk nets.

Insertion and skew were measured by ``flow/report_clocks.tcl`` on the
routed database with extracted parasitics, over the clock pins of the flops
and SRAMs. Insertion is the latest arrival at ss_100C_1v60 with the late
derate, and skew the spread of arrivals with every derate set to one.

The table below gives the figures for the two leaf slew aims that were
routed.

=================================  ===============  ===============  ========
Figure                             Aim 0.33 ns      Aim 0.18 ns      Limit
                                   (stock)          (kept)
=================================  ===============  ===============  ========
``clk_core`` insertion, ss         3.671 ns         4.270 ns         3.5 ns
``clk_core`` skew, ss              0.552 ns         0.659 ns         0.6 ns
``clk_core`` skew, ff              0.277 ns         0.275 ns         0.6 ns
``clk_reg`` insertion, skew ss     1.974, 0.078 ns  2.041, 0.094 ns
``clk_link`` insertion, skew ss    3.123, 0.193 ns  2.585, 0.254 ns
Worst clock pin slew, typical      235 ps           134 ps           150 ps
Hold buffers, share of cell area   3.5 %            6.0 %            8 %
=================================  ===============  ===============  ========

Neither tree meets the insertion limit. The stock tree takes 8 to 11
levels from the pin to a flop, and each level costs 0.2 to 0.45 ns at the
slow corner. The sharper leaves that sign-off's slew limit needs give 11 to
14 levels. Three further attempts were made and dropped:

- A tighter skew bound gave a shallower tree on one placement and a deeper
  one on the next, so it was not kept.
- Drivers of long nets behind the clock gates were made 16x and the gates
  4x, and those nets were given the trunk rule too. This cleared most of
  the clock slew misses of the global route but raised the insertion to
  3.98 ns and the skew to 0.657 ns.
- A hand-built top of the tree (a driver in the central channel, four
  quadrant drivers and 16 taps in the two bands, with the stock builder
  below each tap) left every branch behind a clock gate unbalanced, and the
  arrivals spread over 2 ns at placement.

The trunk nets of the kept tree hold 57.9 mm of wire. Of this, 52.3 mm
(90%) is on met3 and met4 at the rule's width, and 5.5 mm on met1 and met2,
3.9 mm of it in runs over 5 um and the rest at pins. About 0.1 mm on met3
and met4 is written narrower next to pins. The trunk rule is therefore not
yet met in full.

4. Timing by stage
==================

Setup is the worst slack at ss_100C_1v60 and hold the worst at
ff_n40C_1v95, both with the derates and uncertainty of the functional
constraints, as the flow reports them at each stage. The table below gives
them for the kept settings.

================================  ========  ======  ========  ==========  =======
Stage                             WNS ns    TNS ns  Hold ns   Overflow    DRC
================================  ========  ======  ========  ==========  =======
Clock tree and repair (placed)    +0.081    0       +0.100    --          --
Global route and repair           +0.71     0       +0.10     2 tracks    --
Detailed route, extracted         +0.77     0       +0.07     --          0
================================  ========  ======  ========  ==========  =======

With the stock leaf slew aim the same stages gave +0.21, +0.28 and +0.60 ns
of setup, and +0.10, +0.10 and +0.07 ns of hold. The router's own check
found no antenna violation after each route, and its last iteration had no
violation. The design has 65,901 cells (813,659 um2 without taps and
fillers), and cells, taps and macros fill 51% of the core.

5. Sign-off checks
==================

The quick checks (slack, electrical, clocks, routing, antenna) were run on
the final DEF and GDS of each kept change. The table below gives their
outcome.

======================  ===========  ===========  ===========  ===========
Check                   First run    Margins,     Enables      Aim
                                     adjustments  released     0.18 ns
======================  ===========  ===========  ===========  ===========
routing                 pass         pass         pass         pass
antenna                 1 net        pass         2 nets       pass
electrical              168 pins     143 pins     pass         pass
slack                   shift only   shift only   shift only   shift only
clocks                  slew 221 ps  slew 233 ps  slew 235 ps  pass
======================  ===========  ===========  ===========  ===========

The electrical misses were the ``scan_en`` and ``test_mode`` trees, which
reached 1.34 ns of slew at the slow corner::

   fail slew/func/ss_100C_1v60: 143 pins over; worst scan_en_l1_131378/A 1.342 ns (at most 1)

The constraints hold both ports by case analysis, so no repair looked at
those nets. They are now released for the repairs after the tree and on
global routes, and the check passes.

The antenna misses are nets that reach a met4 pin of ``u_pay3`` with a long
met4 run::

   fail nets: 2 nets break an antenna rule: net4230 on met4 at u_pay3.u_macro/din0[16] (ratio 5104.00, at most 400.00), net4255 on met4 at u_pay3.u_macro/din0[19] (ratio 7695.20, at most 400.00)

The router's antenna check counts these as clean, so its repair does not
see them, and they come and go between routes. A diode does not cure a
ratio of this size at a gate area of 0.06 um2. The met4 run into the SRAM
pins must be kept short.

The slack misses are in shift mode only, and come from the constraints. The
scan ports of chain 6, which is clocked by ``clk_link``, are timed against
``clk_core`` and then bounded by the crossing limit of 12.5 ns::

   fail setup/shift/ss_100C_1v60: -12.524 ns (at least 0), scan_in[6] to u_regs.g_link_counter[4].gray[3]$_DFF_PP0_/SCD

With the stock leaf slew aim the clock-pin slew at the typical corner was
235 ps, with 11,616 of 15,897 pins over 150 ps. The aim of 0.18 ns brought
it to 134 ps. In functional mode the sign-off then read +0.787 ns of setup
at ss and +0.066 ns of hold at ff, a ``clk_core`` latency of 3.70 ns and
0.46 ns of clock skew by its own measure. The router's checker found no
violation.

6. Open items
=============

The following items failed or were not checked.

- ``clk_core`` insertion misses 3.5 ns with either leaf slew aim. The tree
  needs fewer levels, which the stock builder does not give. A trunk of
  our own must balance the branches behind the clock gates.
- ``clk_core`` skew at ss misses 0.6 ns with the sharper leaves.
- The trunk rule is not met in full: 7% of the trunk wire runs on met1 and
  met2 beyond the pins.
- Two long met4 runs into ``u_pay3`` pins break the antenna rule in some
  routes.
- Chain 6's scan ports need constraints against ``clk_link`` in shift mode.
- Global routing ends two tracks over at the west corners of ``u_ack``
  with the kept leaf slew aim.
- DRC, LVS, the power grid, IR drop, power and gate-level simulation were
  not run on the routed design.
