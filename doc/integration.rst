===============================================================================
Maitland-MLE Cache-Mirror Link Engine: Integration Notes
===============================================================================

1. Block
========

The mirror link engine ``mle`` is delivered as one hardened sky130hd block
with eight kit SRAMs inside. It faces the PCS on its south edge and the cache
fabric on its north edge, runs at 80 MHz on ``clk_core``, and was closed at
the end-of-life derates of the Maitland-MLE Specification, section 10.4.
Every figure below comes from the routed database of commit cdbf9f1,
release 1.1, and the views built from it, unless the text names another
run. The full sign-off run of that commit, rebuilt from a clean checkout by
``make signoff``, gave SIGNOFF PASS. Release 1.1 has the pins, constraints
and RTL of release 1.0 (commit 725b123) and a new lowest level of the core
clock tree, so its port timing and clock figures differ slightly.

1.1 Outline and placement
-------------------------

The outline and the placement rules are given in the table below.

========================  ====================================================
Item                      Value
========================  ====================================================
Outline                   4,074.22 x 1,373.60 um (5.596 mm2), origin at the
                          south-west corner
Orientation               R0 (N) only: the link pins must face the PCS on the
                          south and the fabric pins the fabric on the north
Placement                 with each met5 strap end in line with a chip strap
                          (section 3.1)
Layers blocked            li1, met1 to met5 over the whole outline, apart
                          from the pins
Halo                      10 um on every side, kept free of chip cells so that
                          the pin stubs and strap ends can be reached
========================  ====================================================

The halo matches the margin that the block keeps between its die and its
core (10.12 um at the sides, 10.88 um at the top and bottom). A mirrored or
turned copy would put the link pins on the wrong edge and is not supported.

2. Pins
=======

The 688 signal pins sit at the die edge, on met2 (data), met3 (test) and met4
(clocks). The groups by side are listed below, west to east on the north and
south edges and south to north on the west and east edges. Each pin, with
its layer and its centre along the edge, is listed in order in the committed
view ``views/mle_pins.txt``.

=====  ==============================  =====  =====  ====================
Side   Group                           Pins   Layer  Span (um)
=====  ==============================  =====  =====  ====================
North  AXI4-Lite (``lite_*``)          107    met2   40.71 to 570.17
North  ``clk_reg``                     1      met4   598.46
North  ``rst_reg_n``                   1      met2   623.53
North  Descriptor (``desc_*``)         130    met2   652.05 to 1,507.65
North  Completion (``cpl_*``)          66     met2   1,548.13 to 1,955.69
North  ``clk_core``                    1      met4   2,037.34
North  ``rst_core_n``                  1      met2   2,078.05
North  AXI4 manager (``axi_*``)        288    met2   2,159.47 to 4,033.51
South  ``link_tx_*``                   36     met2   2,281.37 to 3,015.07
South  ``clk_link``                    1      met4   3,055.78
South  ``rst_link_n``                  1      met2   3,096.49
South  ``link_rx_*``                   37     met2   3,136.97 to 3,870.67
West   ``scan_en``, ``test_mode``      2      met3   412.42, 466.82
West   ``scan_in[0]`` to ``[7]``       8      met3   494.70 to 878.90
East   ``scan_out[0]`` to ``[7]``      8      met3   494.70 to 878.90
=====  ==============================  =====  =====  ====================

3. Power
========

3.1 Supply connection
---------------------

The block has one supply pair, ``VDD`` and ``VSS`` (1.8 V nominal). Its
supply pins are its met5 straps, which run east to west across the whole
block and end at the west and east edges. There are 50 pairs, 1.6 um wide,
ground then power 3.4 um apart, at a pitch of 27.2 um, the first ground
strap centred 24.48 um above the south edge. The chip grid must continue
every strap at both ends on met5 with at least the same width. The LEF gives
each strap whole as the pin, together with a 1.6 um square at each end.

3.2 IR drop
-----------

The specification's limit of 3% static drop for each rail is split between
the block and the chip, whose drops add. The block's own drop, with the
strap ends as ideal sources and each SRAM at 5 mW, is given below with the
share that remains for the chip's grid up to the strap ends.

================================  ====================  =========================
Figure                            Value                 Source
================================  ====================  =========================
Block power, workload, typical    124.3 mW              full sign-off run of
                                                        cdbf9f1
Block static drop, worst rail     1.20% (21.6 mV)       full sign-off run of
                                                        cdbf9f1
Chip share at the strap ends      at most 1.80%         3% less the block's drop
                                  (32.4 mV)
================================  ====================  =========================

4. Clocks
=========

4.1 Relation
------------

The three clocks are listed below. Each enters at its own pin and has its
own tree inside the block.

=============  ==========  ========  ============================================
Clock          Frequency   Period    Source and relation
=============  ==========  ========  ============================================
``clk_core``   80 MHz      12.5 ns   main clock
``clk_reg``    40 MHz      25.0 ns   divided by two from ``clk_core`` outside the
                                     block, rising edges aligned at the pins
``clk_link``   53.125 MHz  18.82 ns  asynchronous to both others
=============  ==========  ========  ============================================

Paths between ``clk_core`` and ``clk_reg`` are timed inside the block as
synchronous, with both rising edges at time zero at the block's pins. The
chip must therefore deliver the two clocks with their rising edges aligned
at the pins. An offset between them is not budgeted, and it comes out of the
block's own slack on those paths. Every crossing to or from ``clk_link``
passes a synchronizer or an asynchronous FIFO and needs no relation.

4.2 Insertion delay and skew
----------------------------

The chip balances its own registers on each interface to the block's mean
register arrival, from which the port budgets count (section 6). The figures
of each tree at each corner are given in the table below. They were measured
on the routed database of commit cdbf9f1 with the parasitics of the views
(section 8) by ``make clock_figures``, which prints the rows of this table.
Sinks are the clock pins of the flops and SRAMs at their rising edge.
Earliest, latest and skew are without derates. The derated columns carry the
end-of-life derates. They give the latest late arrival, and the mean over the
flops (SRAMs aside) of each one's early and late arrival, which is the
reference of the port budgets.

============  ==============  ======  ========  ========  ========  ========  ========
Clock         Corner          Sinks   Earliest  Latest    Skew      Latest,   Mean,
                                      (ns)      (ns)      (ns)      derated   derated
============  ==============  ======  ========  ========  ========  ========  ========
``clk_core``  ss_100C_1v60     14722     2.404     2.914     0.511     3.288     2.793
``clk_reg``   ss_100C_1v60       505     2.337     2.491     0.154     2.817     2.489
``clk_link``  ss_100C_1v60       807     2.480     2.770     0.290     3.134     2.704
``clk_core``  ff_n40C_1v95     14722     0.906     1.100     0.194     1.237     1.052
``clk_reg``   ff_n40C_1v95       505     0.838     0.884     0.046     0.999     0.891
``clk_link``  ff_n40C_1v95       807     0.909     0.991     0.082     1.119     0.976
``clk_core``  tt_025C_1v80     14722     1.339     1.623     0.284     1.828     1.556
``clk_reg``   tt_025C_1v80       505     1.281     1.350     0.069     1.526     1.357
``clk_link``  tt_025C_1v80       807     1.371     1.500     0.130     1.696     1.478
============  ==============  ======  ========  ========  ========  ========  ========

The latest derated arrival of ``clk_core`` at ss_100C_1v60, 3.288 ns, is
within the specification's insertion limit of 3.5 ns, and its skew without
derates, 0.511 ns, is within the limit of 0.6 ns. The tree's heads drive
about 0.47 pF of spine wire each, and with these parasitics the slowest
head's output slew reads 0.502 ns at ss, at the 0.5 ns clock limit. The
sign-off's own extraction passes it. Against release 1.0 the ``clk_core``
arrivals at ss are up to 0.09 ns earlier and the skew 0.04 ns wider. The
``clk_link`` tree, which the flow's tree builder builds, has 0.79 ns more
insertion at ss than in release 1.0 (latest 2.770 against 1.984 ns). On the
new placement its latest path has five buffer levels ahead of a receive
FIFO gate and two behind it; the tree of release 1.0 was not compared level
by level. Its port budgets count from its own mean arrival, so they moved
with it, and the sign-off's port checks passed.

5. Resets
=========

Each domain has its own active-low reset input. It is asserted
asynchronously and released through a two-flop synchronizer of its own
domain, and a reset of one domain alone leaves the others running. The rules
for each are given in the table below.

==============  ============  =================================================
Reset           Domain        Rule
==============  ============  =================================================
``rst_core_n``  ``clk_core``  The AXI4 fabric port behind the block must be
                              reset together with ``rst_core_n``, or a core
                              reset in mid-burst leaves the fabric waiting for
                              W beats that the next burst would complete at
                              the wrong addresses. After release the block
                              clears its context SRAMs for 256 cycles and
                              keeps ``desc_ready`` low until then.
``rst_reg_n``   ``clk_reg``   The AXI4-Lite port accepts nothing in reset. The
                              engine keeps its last configuration.
``rst_link_n``  ``clk_link``  The link is down in reset. A core or link reset
                              is followed by an FC link reset on the link.
==============  ============  =================================================

The reset inputs carry no clock relation. The integration SDC bounds each
from its pin to the flops that it resets at 12.5 ns without clock latency. The Liberty
models give them recovery arcs against their clock at the block's pin, so
those arcs already subtract the tree's insertion delay. The chip should
therefore judge its reset delay against the SDC bound, not against the
model.

6. Port budgets and environment
===============================

The port budgets are given below as the delay outside the block, counted
from the mean derated clock arrival at the block's registers (section 4.2).
The integration SDC ``views/mle.sdc`` states them as plain numbers against
the ideal clock. Each input is taken as driven by a
``sky130_fd_sc_hd__buf_4`` and each output as loaded by 10 fF, clocks and
resets included.

=================================  ============  ==========  ==========
Interface                          Clock         Input max   Output max
=================================  ============  ==========  ==========
AXI4 manager, descriptor,          ``clk_core``  5.6 ns      5.6 ns
completion
AXI4-Lite                          ``clk_reg``   12.5 ns     12.5 ns
Link                               ``clk_link``  7.5 ns      7.5 ns
Scan chains 0 to 5                 ``clk_core``  5.6 ns      5.6 ns
Scan chain 6                       ``clk_link``  5.6 ns      5.6 ns
Scan chain 7                       ``clk_reg``   5.6 ns      5.6 ns
=================================  ============  ==========  ==========

Every minimum delay is 0 ns, with a hold uncertainty of 50 ps. The setup
uncertainty is 0.4 ns. The block's transition limit is 1.0 ns on data and
0.5 ns on clocks.

7. Scan
=======

The block has eight scan chains, stitched by location, one group of chains
for each clock so that no chain mixes clocks. The chains are listed below,
with lengths traced from the final netlist of commit cdbf9f1.

=====  ============  =======  ===================================
Chain  Clock         Flops    Ports
=====  ============  =======  ===================================
0 - 5  ``clk_core``  2,451    ``scan_in[0..5]``, ``scan_out[0..5]``
6      ``clk_link``  807      ``scan_in[6]``, ``scan_out[6]``
7      ``clk_reg``   505      ``scan_in[7]``, ``scan_out[7]``
=====  ============  =======  ===================================

In functional mode ``test_mode`` and ``scan_en`` must both be held low. In
shift mode every clock runs at 20 MHz from the tester, ``test_mode`` and
``scan_en`` are high, every clock gate is enabled and the reset
synchronizers are bypassed. The tester drives and samples every port at
20 ns of the 50 ns period.

8. Views
========

8.1 Files
---------

``make views`` writes every view from the final database of the checkout
into ``build/views``. The text views are also committed under ``views/``,
and the sign-off's rebuilt check holds them equal to the built ones. The
views are listed below.

========================  ==========  ==================================================
File                      Committed   Content
========================  ==========  ==================================================
``mle.gds``               no          layout merged with the SRAM and cell layouts
``mle.v``                 no          logical netlist, without fill and tap cells
``mle.pg.v``              no          netlist with supply pins, every cell, for LVS
``mle.lef``               yes         abstract: outline, pins, obstructions
``mle_CORNER.lib``        yes         timing model at ss_100C_1v60, ff_n40C_1v95 and
                                      tt_025C_1v80
``mle_CORNER.spef``       no          parasitics at the same corners
``mle.sdc``               yes         functional constraints for integration
``mle_pins.txt``          yes         pin order with side, layer and position
========================  ==========  ==================================================

8.2 Timing models and derates
-----------------------------

Each Liberty model was written in a session with its corner alone loaded,
from the functional constraints without the ports' driving cell, with
propagated clocks and the corner's SPEF. Its setup and hold arcs hold the
end-of-life derates of the Maitland-MLE Specification, section 10.4 (cells
1.134 late and 0.92 early, SRAMs 1.188 and 0.87, nets 1.05 and 0.95). Its
clock-to-output arcs hold no derate. The chip must therefore put the cell
derate on the block's instance (here ``u_mle``), which leaves the check arcs
alone:

.. code-block:: tcl

   set_timing_derate -cell_delay -late  1.134 [get_cells u_mle]
   set_timing_derate -cell_delay -early 0.92  [get_cells u_mle]

No model holds the clock uncertainty, so the chip applies its own. Each output
has two arcs to its clock, and the one with an ``sdf_cond`` carries the early
delay.

8.3 Parasitics
--------------

The SPEF of each corner comes from the project's own extraction of the final
database, with the kit's calibre-derived RC rules and the kit's typical via
resistances (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohm). The
slow corner takes the maximum rules, the fast corner the minimum and the
typical corner the nominal, so the corners differ in wire resistance and
capacitance as well as in cells. The routed database of commit 725b123,
release 1.0, was timed flat with the functional constraints, once with
these files and once with the extraction of its full sign-off run, in the
same session. The worst slacks are given below. The comparison was not
repeated for release 1.1.

==============================  ================  ================
Parasitics                      Setup, ss_100C    Hold, ff_n40C
==============================  ================  ================
Views' SPEF                     +0.192 ns         +0.110 ns
Sign-off run's extraction       +0.417 ns         +0.107 ns
Sign-off run's own timer        +0.409 ns         +0.116 ns
==============================  ================  ================

With the views' SPEF the worst setup path at ss runs from the input
``axi_wready`` to ``u_axi_wr.axi_wdata[11]``. The same path has +0.426 ns
with the sign-off run's extraction, because the views' SPEF gives its larger
nets 5 to 10% more capacitance and its launch clock 0.106 ns more latency.
The slow model is written with the views' SPEF, so its setup arcs on this
input are expected to be later than the sign-off's timing by about as much.
Neither that nor the cause of the difference between the two extractions
was examined.

8.4 Checks of the views
-----------------------

Two checks of the project judge the views, and both run in ``make signoff``.
Each was seen to fail on a spoiled copy (``liberty_check_bad`` and
``lef_check_bad``). Their results in the full sign-off run of commit cdbf9f1
are given below.

===============  ==============================================  ================================
Check            Comparison                                      Result
===============  ==============================================  ================================
liberty_check    setup and hold of each input, late and early    1,250 arcs at each corner, within
                 clock-to-output of each output, model against   39 ps at ss, 18 ps at ff and 27
                 flat timing with the same budgets and SPEF,     ps at tt (tolerance 80 ps)
                 one corner a session
lef_check        outline, and each pin's direction, layer,       690 pins equal
                 side and position, against the final DEF
===============  ==============================================  ================================

The reset inputs and the clock pins are not compared by the Liberty check,
and the clock-tree arcs of the models (insertion delay, pulse width) are not
checked. The largest differences are on the scan outputs, whose long wires
take the cell derate in the model and the smaller net derate flat, so the
model is the later of the two.

9. Estimates
============

The SRAMs have typical timing views only, which the block reads at every
corner under the SRAM derates. Every internal path into or out of an SRAM,
and so the block's own slack at ss and ff, is an estimate. No port arc of
the Liberty models ends on an SRAM pin, and the clock trees contain no SRAM
timing, so the port arcs and the clock figures rest on the kit's
characterized cells. The power of section 3.2 counts each SRAM at its own
model's figure, and the IR drop at 5 mW, and both are estimates too.
