===============================================================================
Maitland-MLE Cache-Mirror Link Engine: Integration Notes
===============================================================================

1. Block
========

The mirror link engine ``mle`` is delivered as one hardened sky130hd block
with eight kit SRAMs inside. It faces the PCS on its south edge and the cache
fabric on its north edge, runs at 80 MHz on ``clk_core``, and is closed at
the end-of-life derates of the Maitland-MLE Specification, section 10.4. It
holds spare cells for metal-only changes (section 10), none of which is used.
Every figure below comes from the routed database of release 1.5, its full
sign-off run from a clean checkout by ``make signoff``, which gave SIGNOFF
PASS, and the views built from it.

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
strap ends as ideal sources and each SRAM at its Liberty power plus 5 mW, is
given below with the share that remains for the chip's grid up to the strap
ends.

================================  ====================  =========================
Figure                            Value                 Source
================================  ====================  =========================
Block power, workload, typical    125.2 mW              full sign-off run
Block static drop, workload       1.22% (22.0 mV) VDD,  full sign-off run
                                  1.19% (21.4 mV) VSS
Block power, scan shift, 20 MHz   91.7 mW               estimate, shift power
                                                        record
Block static drop, scan shift     1.57% (28.3 mV) VDD,  estimate, shift power
                                  1.56% (28.0 mV) VSS   record
Chip share at the strap ends      at most 1.42%         3% less the block's
                                  (25.6 mV)             larger drop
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
on the routed database with the parasitics of the views (section 8) by
``make clock_figures``, which prints the rows of this table. Sinks are the
clock pins of the flops and SRAMs at their rising edge. Earliest, latest and
skew are without derates. The derated columns carry the end-of-life
derates. They give the latest late arrival, and the mean over the flops
(SRAMs aside) of each one's early and late arrival, which is the reference
of the port budgets.

============  ==============  ======  ========  ========  ========  ========  ========
Clock         Corner          Sinks   Earliest  Latest    Skew      Latest,   Mean,
                                      (ns)      (ns)      (ns)      derated   derated
============  ==============  ======  ========  ========  ========  ========  ========
``clk_core``  ss_100C_1v60     14867     2.311     2.817     0.506     3.173     2.678
``clk_reg``   ss_100C_1v60       507     1.993     2.044     0.051     2.307     2.067
``clk_link``  ss_100C_1v60       815     1.919     2.216     0.297     2.497     2.092
``clk_core``  ff_n40C_1v95     14867     0.882     1.098     0.217     1.232     1.027
``clk_reg``   ff_n40C_1v95       507     0.745     0.786     0.041     0.884     0.786
``clk_link``  ff_n40C_1v95       815     0.724     0.810     0.086     0.911     0.781
``clk_core``  tt_025C_1v80     14867     1.299     1.599     0.300     1.797     1.514
``clk_reg``   tt_025C_1v80       507     1.113     1.175     0.062     1.324     1.177
``clk_link``  tt_025C_1v80       815     1.075     1.229     0.154     1.383     1.162
============  ==============  ======  ========  ========  ========  ========  ========

The ``clk_core`` tree has two pin buffers, a central driver for each
quarter and heads that move out along their bands (specification, section
13.2), so that no stage above the taps reads more than 0.45 ns of slew with
the kit's maximum RC at ss (0.361 ns at most, over 84 stages). Its sinks are
the 14,851 flops of ``clk_core``, the 109 spare flops of section 10 among
them, and the 16 SRAM clock pins. The latest derated arrival of ``clk_core``
at ss_100C_1v60, 3.173 ns, is within the specification's insertion limit of
3.5 ns, and its skew without derates, 0.506 ns, is within the limit of
0.6 ns. The ``clk_reg`` and ``clk_link`` trees are built by the flow's tree
builder. Their port budgets count from their own mean arrivals, and the
sign-off's port skew checks passed at every corner.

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
``rst_reg_n``   ``clk_reg``   ``rst_reg_n`` must be held low for at least one
                              ``clk_reg`` period with ``clk_reg`` running,
                              because the registers are cleared at a
                              ``clk_reg`` edge. The AXI4-Lite port accepts
                              nothing in reset, and the engine keeps its last
                              configuration. Software must then write the
                              configuration again and set ``CTRL.CFG_VALID``.
``rst_link_n``  ``clk_link``  The link is down in reset. A core or link reset
                              is followed by an FC link reset on the link.
==============  ============  =================================================

The core and link resets need no minimum width. The AND of ``rst_core_n``
and ``rst_link_n`` is caught by a reset synchronizer of each clock, so a
pulse of any width clears both sides of each asynchronous FIFO, and each
side is cleared on its own clock (specification, section 2.2).

The reset inputs carry no clock relation. The integration SDC bounds each
from its pin to the flops that it resets at 12.5 ns without clock latency.
The Liberty models give them recovery arcs against their clock at the
block's pin, so those arcs already subtract the tree's insertion delay. The
chip should therefore judge its reset delay against the SDC bound, not
against the model.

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
with lengths traced from the final netlist. The 109 spare flops of section
10 are members of chains 0 to 5 and are counted.

======  ============  =======  =====================================
Chain   Clock         Flops    Ports
======  ============  =======  =====================================
0 to 4  ``clk_core``  2,475    ``scan_in[0..4]``, ``scan_out[0..4]``
5       ``clk_core``  2,476    ``scan_in[5]``, ``scan_out[5]``
6       ``clk_link``  815      ``scan_in[6]``, ``scan_out[6]``
7       ``clk_reg``   507      ``scan_in[7]``, ``scan_out[7]``
======  ============  =======  =====================================

In functional mode ``test_mode`` and ``scan_en`` must both be held low. In
shift mode every clock runs at 20 MHz from the tester, ``test_mode`` and
``scan_en`` are high, every clock gate is enabled and the reset
synchronizers are bypassed. The tester drives and samples every port at
20 ns of the 50 ns period. A shift through the longest chain takes 2,476
cycles. The block then draws about 91.7 mW, 12.1 mW of it in the clock
network (estimate, section 3.2).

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
``mle_spare_cells.txt``   yes         spare cells with master, place, orientation and
                                      use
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

The SPEF of each corner is extracted from the final DEF by OpenROAD's
extractor, the one that the sign-off uses, with the kit's calibre-derived RC
rules and the kit's typical via resistances (mcon 9.3, via 4.5, via2 3.41,
via3 3.41 and via4 0.38 ohm). The slow corner takes the maximum rules, the
fast corner the minimum and the typical corner the nominal, so the corners
differ in wire resistance and capacitance as well as in cells. ``make
spef_compare`` times the final netlist flat with the functional
constraints, once with the views' SPEF and once with the sign-off run's
own extraction, in one session a corner. Its worst slacks are given below.

==============================  ================  ================
Parasitics                      Setup, ss_100C    Hold, ff_n40C
==============================  ================  ================
Views' SPEF                     +0.466 ns         +0.127 ns
Sign-off run's extraction       +0.466 ns         +0.127 ns
Sign-off run's own timer        +0.468 ns         +0.126 ns
==============================  ================  ================

The two files also give the same mean register arrival of every clock at
both corners. The chip team should time the block with the views' SPEF, or
with its own extraction of the GDS by the kit's rules, and not with
parasitics estimated by a router. A router's extractor gives the vias of
small nets more capacitance than the sign-off's and reads the double-width
clock trunks at their drawn width, which makes both the data nets and the
clock spine slower. With the views' SPEF the chip's timing agrees with the
sign-off's, and the slow Liberty model, which is written with the same
SPEF, follows the sign-off's setup figures.

8.4 Checks of the views
-----------------------

Two checks of the project judge the views, and both run in ``make signoff``.
Each was seen to fail on a spoiled copy (``liberty_check_bad`` and
``lef_check_bad``). Their results in the full sign-off run are given below,
with the comparison of the abstract and the pin order with those of release
1.3 (``lef_release``, and ``lef_release_bad`` on a moved pin).

===============  ==============================================  ================================
Check            Comparison                                      Result
===============  ==============================================  ================================
liberty_check    setup and hold of each input, late and early    1,250 arcs at each corner, within
                 clock-to-output of each output, model against   50 ps at ss, 26 ps at ff and 34
                 flat timing with the same budgets and SPEF,     ps at tt (tolerance 80 ps)
                 one corner a session
lef_check        outline, and each pin's direction, layer,       690 pins equal
                 side and position, against the final DEF
lef_release      outline, every pin's direction, use and         equal, 690 pins and 888 pin
                 shapes, and the pin order, against release      order rows
                 1.3's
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
characterized cells. The power and IR drop of section 3.2 count each SRAM
at its own model's figure plus 5 mW, and both are estimates too.

10. Spare cells
===============

The block holds spare cells for metal-only changes, placed by the plan of
the Maitland-MLE Specification, section 14. Every spare cell is unused in
this layout and stays tied off as described in section 10.2.

10.1 Clusters and names
-----------------------

The 3,431 spare cells (27,916 um2) stand in 248 fixed clusters of two rows.
Every point of the standard-cell rows lies within 150 um (Manhattan) of a
cluster's centre, and within 100 um in the regions of the retransmit,
commit and credit units. No cluster stands in an SRAM keep-out or a channel
mouth. Each cluster is named by its number ``N``, and its cells are named
``spare_cN_FUNCTION_I``, for example ``spare_c12_nand2_0``. The committed
view ``views/mle_spare_cells.txt`` lists every spare cell with its master,
lower-left corner in um, orientation and use, and ``runs/mle_spare_cells.png``
shows the clusters. The clusters hold the cells below.

=======================  ========  ==============================================
Cluster                  Count     Cells
=======================  ========  ==============================================
General                  173       ``nand2_1`` 2, ``nor2_2`` 2, ``inv_2`` 2,
                                   ``a21oi_2``, ``o21ai_2``, ``a22o_1``,
                                   ``mux2_1``, ``xor2_2``, ``buf_4``,
                                   ``dlygate4sd3_1``, ``conb_1``
Control regions          75        ``nand2_1`` 2, ``nor2_2`` 2, ``inv_2``,
                                   ``a21oi_2``, ``o21ai_2``, ``a22o_1`` 2,
                                   ``mux2_1``, ``xor2_2``, ``conb_1``
Spare flops              109       one ``sdfrtp_1`` beside a cluster, within
                                   300 um of every point and 150 um in the
                                   control regions
=======================  ========  ==============================================

10.2 Tie-off and holds
----------------------

Each cluster has one tie cell, ``spare_cN_tie`` (``conb_1``), whose ``LO``
output drives ``spare_cN_lo`` and whose ``HI`` output drives
``spare_cN_hi``. Every input of a spare gate or buffer is on
``spare_cN_lo``, and every output is open. A spare flop has ``D`` on
``spare_cN_lo``, ``RESET_B`` on ``spare_cN_hi``, ``SCE`` on the ``scan_en``
tree, ``CLK`` on a leaf buffer of the ``clk_core`` tree, and ``SCD`` and
``Q`` in its scan chain. Every spare cell is placed fixed and marked
``dont_touch``, and so are the tie nets, so no repair of the flow resizes
or moves a spare cell or buffers a tie net. Hold and repair buffers may
stand on the scan path after a spare flop, as on other scan paths.

The spare flops are sinks of the ``clk_core`` tree and members of the scan
chains, and the chain lengths of section 7 include them.

10.3 Use in a metal-only change
-------------------------------

A change is made in the routing layers and vias alone, with every base
layer, cell and place left as it is. It is planned as follows:

1. Find the cells that the change needs in ``views/mle_spare_cells.txt``,
   from the clusters nearest to the logic that it touches. Every spare gate
   drives 150 um of wire at ss_100C_1v60 within 0.8 ns, against the 1.0 ns
   transition limit, so its loads should lie within that distance. Within
   reach of any one point of the retransmit unit there are about five
   clusters, some 55 logic cells.
2. Lift the ``dont_touch`` mark of the cells used, and of any tie net that
   is cut, in the change's own database.
3. Cut each used input from ``spare_cN_lo`` (or ``spare_cN_hi``) and route
   it to its new net. The cluster's other cells stay tied.
4. Route each used output to its loads. A spare flop's ``Q`` keeps its
   scan connection to the next flop, so the chain order does not change,
   and its ``CLK`` stays on its leaf buffer. Its ``RESET_B`` is routed to
   the reset of the logic that it joins, or stays tied high.
5. Extract the changed nets and time the block at every corner, with the
   slew and load limits, before the change is released. The scan chain
   lengths and order stay those of section 7.

The spare flops are on ``clk_core``, so a change that needs a flop of
``clk_link`` or ``clk_reg`` cannot be made with them. It needs an all-layer
change.
