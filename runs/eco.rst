=====================================
ECO stage
=====================================

1. Stage
========

The ECO runs on the routed database after detailed routing and before
fill, as ``make eco`` (``flow/eco.tcl``), and the fill and final stages read
its database. ``make final`` and ``make signoff`` run it, so every final
figure comes from a database that make rebuilds.

A round extracts the routed database at each corner with the kit's rules
(maximum RC for ss_100C_1v60, minimum for ff_n40C_1v95) and the kit's via
resistances, and then:

1. repairs slew and load with the flow's margins (35% and 20%);
2. repairs setup below 0.1 ns and hold below 0.05 ns;
3. legalizes the new and changed cells, with every other cell locked;
4. removes the wires of every net of those cells, routes them again
   globally and in detail, and repairs antennas with a margin of 5% below
   each ratio (``ECO_ANTENNA_MARGIN``);
5. extracts again and reports.

A round that ends with setup or hold below zero is followed by another, up
to three. The settings are ``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN`` and
``ECO_ROUNDS`` in ``flow/config.mk``.

Trunk repair follows the rounds. Where signal wires take the tracks beside
a clock trunk, the router narrows the trunk to single width. Each pass finds
the trunk nets with a narrow segment on met3 or met4, or any segment on a
lower layer, away from their pins, removes their wires and those of the
signal nets with met3 or met4 wire within 1.5 um of such a segment, and
routes them again. A pass that finds the same segments as the one before
moves the cell of the nearest pin 5 um away, since such a segment is a pin
approach beside a strap's via stack that routing alone does not change. The
passes stop when no segment is left, after at most ``ECO_TRUNK_PASSES``
(8). Each pass repairs antennas in the same way as a round.

The antenna margin was added for release 1.1. The sign-off of run d3 (clock
tree record, section 3.1) failed one net, ``net11654`` on met3, at a side
area ratio of 400.00 against its limit of 400, which the flow's own checker
passes, so no repair had touched it. The first fix kept the margin only in
repairs that the checker called for, and the release candidate's run failed
the same net. Every antenna repair of the ECO now runs with the margin
whether or not the checker finds a violation, and takes such nets to 380 or
below.

2. Rounds
=========

The table below gives each ECO run on the layout of the present clock tree.
Figures are the ECO's own extraction, worst of all endpoints.

===============================  ===========  ===========  =========  =========  =========
Run                              Setup ns     Hold ns      Cells      Nets       Router
                                 before,      before,      new or     routed     violations
                                 after        after        changed    again
===============================  ===========  ===========  =========  =========  =========
Trial, hold margin 0.1 ns        0.668,       -0.050,      1,743      3,130      0
                                 0.667        +0.129
Commit a873a20, hold margin      0.668,       -0.050,      628        1,103      0
0.05 ns, one round               0.667        +0.129
Trial on a tree that kept the    0.937,       +0.082,      194        344        not read
drivers out of the channels      0.929        +0.001
===============================  ===========  ===========  =========  =========  =========

The final layout, of commit 725b123 (RTL change of the testbench record,
section 4.4), went through the ECO as below, from its log::

   eco before: setup 0.280 ns (0 endpoints below zero), hold 0.054 ns (0 below zero), slew 6, load 0
   eco round 1: 445 cells new or changed, 793 nets to route again
   eco after round 1: setup 0.280 ns (0 endpoints below zero), hold 0.126 ns (0 below zero), slew 6, load 0
   eco trunk pass 1: 32 narrow segments on 18 trunk nets, 99 signal nets beside them routed again
   eco trunk pass 2: 13 narrow segments on 9 trunk nets, 33 signal nets beside them routed again
   eco trunk pass 3: 4 narrow segments on 4 trunk nets, 8 signal nets beside them routed again
   eco trunk pass 4: 2 narrow segments on 2 trunk nets, 4 signal nets beside them routed again
   eco trunk pass 5: 2 cells moved from pins that the passes left narrow, 4 nets routed again
   eco trunk pass 6: no narrow trunk segment
   eco after trunk repair: setup 0.280 ns (0 endpoints below zero), hold 0.126 ns (0 below zero), slew 6, load 0

The trunk-layer check then passed with 148.0 mm of trunk wire on the rule.
The trunk repair was developed on the layout of commit a873a20 (154 um
off the rule before it). There, eight passes without moving cells left
12.4 um on one net, and a trial in which the band taken up widened by
0.5 um with each pass took up more nets and left 125 um on ten.

The hold margin of 0.1 ns repaired 67 endpoints with 1,169 hold buffers for
the same worst hold as 0.05 ns, so 0.05 ns was kept. In the last trial the
first version of the script skipped hold repair because hold was above its
margin, and the slew repair and new wires then took hold down to 0.001 ns.
Every round now runs all three repairs, and a round that ends below zero is
repeated.

The sign-off's slack, electrical and clock checks on the layout after the
ECO of commit a873a20 (run ``so_eco1``) read::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       22 of 22 items passed
   figures: period_ns=12.5 setup_slack_ns=0.73283 hold_slack_ns=0.12714

Before the ECO, on the same layout, the sign-off read hold +0.009 ns at
ff_n40C_1v95 on the input path from ``axi_rlast`` (run ``so_v8``).

3. Not done
===========

- The ECO does not touch clock nets, so it cannot mend skew or insertion
  delay.
- The ECO's own extraction reads 11 pins over the slew limit before and
  after its round, which its repair does not remove. Which nets they are
  was not read. The sign-off's electrical check passes on the same layout.
- This record covers the timing ECO stage of the flow. The functional ECO
  of release 1.2, a patch of the RTL placed and routed on release 1.1's
  database, has a record of its own (link-up ECO record).
