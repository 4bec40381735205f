===============================================================================
Maitland-MLE Cache-Mirror Link Engine: Integration Notes
===============================================================================

1. Block
========

The mirror link engine ``mle`` is delivered as one hardened sky130hd block
with eight kit SRAMs inside. It faces the PCS on its south edge and the cache
fabric on its north edge, runs at 80 MHz on ``clk_core``, and was closed at
the end-of-life derates of the Maitland-MLE Specification, section 10.4.
Every figure below comes from the routed database of release 1.3 and the
views built from it, unless the text names another run. Release 1.4 is a
metal-only change of that database (section 10.4), whose views are the
committed ones; its timing, power, clock and scan figures equal release
1.3's within the precision given here (sign-off record, section 10). Release 1.3 is a
new layout of release 1.2's function, with spare cells for metal-only
changes (section 10) and rebuilt upper levels of the core clock tree, on
the outline, pins and pin order of release 1.2, so the abstract's outline
and pins are those of the earlier releases. Its full sign-off run, from a
clean checkout by ``make signoff``, gave SIGNOFF PASS.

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
Block power, workload, typical    127.5 mW              full sign-off run of
                                                        release 1.3
Block static drop, worst rail     1.23% (22.2 mV)       full sign-off run of
                                                        release 1.3
Block power, scan shift, 20 MHz   92.9 mW               estimate, shift power
                                                        record
Block static drop, scan shift     1.58% (28.4 mV)       estimate, shift power
                                                        record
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
on the routed database of release 1.3, with the parasitics of the views
(section 8), by ``make clock_figures``, which prints the rows of
this table. Sinks are the clock pins of the flops and SRAMs at their rising
edge. Earliest, latest and skew are without derates. The derated columns
carry the end-of-life derates. They give the latest late arrival, and the
mean over the flops (SRAMs aside) of each one's early and late arrival,
which is the reference of the port budgets.

============  ==============  ======  ========  ========  ========  ========  ========
Clock         Corner          Sinks   Earliest  Latest    Skew      Latest,   Mean,
                                      (ns)      (ns)      (ns)      derated   derated
============  ==============  ======  ========  ========  ========  ========  ========
``clk_core``  ss_100C_1v60     14832     2.413     2.927     0.514     3.294     2.761
``clk_reg``   ss_100C_1v60       505     1.908     1.949     0.041     2.194     1.980
``clk_link``  ss_100C_1v60       807     1.993     2.197     0.204     2.478     2.110
``clk_core``  ff_n40C_1v95     14832     0.933     1.146     0.213     1.282     1.063
``clk_reg``   ff_n40C_1v95       505     0.721     0.756     0.035     0.847     0.757
``clk_link``  ff_n40C_1v95       807     0.738     0.818     0.080     0.920     0.792
``clk_core``  tt_025C_1v80     14832     1.369     1.675     0.306     1.879     1.564
``clk_reg``   tt_025C_1v80       505     1.080     1.118     0.038     1.255     1.120
``clk_link``  tt_025C_1v80       807     1.110     1.216     0.107     1.369     1.178
============  ==============  ======  ========  ========  ========  ========  ========

The ``clk_core`` tree of release 1.3 has two pin buffers, a central
driver for each quarter and heads that move out along their bands, so that
no stage above the taps reads more than 0.45 ns of slew with the kit's
maximum RC at ss (0.391 ns at most). Its sinks include the 109 spare flops
(section 10). The latest derated arrival of ``clk_core`` at ss_100C_1v60,
3.294 ns, is within the specification's insertion limit of 3.5 ns, and its
skew without derates, 0.514 ns, is within the limit of 0.6 ns. The
``clk_reg`` and ``clk_link`` trees, which the flow's tree builder builds,
read less insertion than in release 1.2 on this placement (``clk_link``
latest 2.197 against 2.658 ns without derates). Their port budgets count
from their own mean arrivals, so they move with them, and the sign-off's
port checks passed.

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
with lengths traced from the final netlist of release 1.3, the spare flops
of section 10 included.

=====  ============  =======  ===================================
Chain  Clock         Flops    Ports
=====  ============  =======  ===================================
0, 1   ``clk_core``  2,469    ``scan_in[0..1]``, ``scan_out[0..1]``
2      ``clk_core``  2,470    ``scan_in[2]``, ``scan_out[2]``
3, 4   ``clk_core``  2,469    ``scan_in[3..4]``, ``scan_out[3..4]``
5      ``clk_core``  2,470    ``scan_in[5]``, ``scan_out[5]``
6      ``clk_link``  807      ``scan_in[6]``, ``scan_out[6]``
7      ``clk_reg``   505      ``scan_in[7]``, ``scan_out[7]``
=====  ============  =======  ===================================

In functional mode ``test_mode`` and ``scan_en`` must both be held low. In
shift mode every clock runs at 20 MHz from the tester, ``test_mode`` and
``scan_en`` are high, every clock gate is enabled and the reset
synchronizers are bypassed. The tester drives and samples every port at
20 ns of the 50 ns period. The block then draws about 92.9 mW, 13.3 mW of
it in the clock network (estimate, section 3.2).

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
``mle_spare_cells.txt``   yes         spare cells with master, place and orientation
                                      (from release 1.3)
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
own extraction, in one session a corner. Its worst slacks on the release
1.3 database are given below.

==============================  ================  ================
Parasitics                      Setup, ss_100C    Hold, ff_n40C
==============================  ================  ================
Views' SPEF                     +0.831 ns         +0.125 ns
Sign-off run's extraction       +0.831 ns         +0.125 ns
Sign-off run's own timer        +0.827 ns         +0.125 ns
==============================  ================  ================

Up to release 1.1 the views' SPEF came from the router's own extraction. At
release 1.0 it read the worst setup at ss 0.225 ns worse than the sign-off's
extraction, because it gave the nets of the worst path 5 to 10% more
capacitance and its launch clock 0.106 ns more latency. Repeated on release
1.1's database, the comparison read setup at ss 0.178 ns worse (+0.641
against +0.819 ns) and hold at ff 3 ps better (+0.122 against +0.118 ns).
The cause lies in the extraction alone. The router's extractor gives each
via of a small net about 0.125 fF more than the sign-off's, and reads the
double-width clock trunks at their drawn width, which raises both the data
nets and the clock spine. Since release 1.2 the views' SPEF is written by
the sign-off's extractor.

The chip team should time the block with the views' SPEF, or with its own
extraction of the GDS by the kit's rules, and not with parasitics estimated
by a router. The views' SPEF and the sign-off's timing then agree, and the
slow Liberty model, which is written with the same SPEF, follows the
sign-off's setup figures.

8.4 Checks of the views
-----------------------

Two checks of the project judge the views, and both run in ``make signoff``.
Each was seen to fail on a spoiled copy (``liberty_check_bad`` and
``lef_check_bad``). Their results in the full sign-off run of release 1.3
are given below, with the comparison of the abstract and the pin order
with release 1.2's (``lef_release``, and ``lef_release_bad`` on a moved
pin).

===============  ==============================================  ================================
Check            Comparison                                      Result
===============  ==============================================  ================================
liberty_check    setup and hold of each input, late and early    1,250 arcs at each corner, within
                 clock-to-output of each output, model against   39 ps at ss, 20 ps at ff and 29
                 flat timing with the same budgets and SPEF,     ps at tt (tolerance 80 ps)
                 one corner a session
lef_check        outline, and each pin's direction, layer,       690 pins equal
                 side and position, against the final DEF
lef_release      outline, every pin's direction, use and         equal, 690 pins and 888 pin
                 shapes, and the pin order, against release      order rows
                 1.2's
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

10. Spare cells
===============

From release 1.3 the block holds spare cells for metal-only changes, on the
outline, pins and pin order of release 1.2. The figures below are those of
the release 1.3 layout. Their plan is derived in the Maitland-MLE
Specification, section 14.

10.1 Clusters and names
-----------------------

The 3,431 spare cells (27,916 um2) stand in 248 fixed clusters of two rows.
Every point of the standard-cell rows lies within 150 um (Manhattan) of a
cluster's centre, and within 100 um in the regions of the retransmit,
commit and credit units. No cluster stands in an SRAM keep-out or a channel
mouth. Each cluster is named by its number ``N``, and its cells are named
``spare_cN_FUNCTION_I``, for example ``spare_c12_nand2_0``. The committed
view ``views/mle_spare_cells.txt`` lists every spare cell with its master,
lower-left corner in um and orientation, and ``runs/mle_spare_cells.png``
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
chains. With them the chains hold the flops below, which replace the
figures of section 7 from release 1.3.

=====  ============  =======  ===================================
Chain  Clock         Flops    Ports
=====  ============  =======  ===================================
0, 1   ``clk_core``  2,469    ``scan_in[0..1]``, ``scan_out[0..1]``
2      ``clk_core``  2,470    ``scan_in[2]``, ``scan_out[2]``
3, 4   ``clk_core``  2,469    ``scan_in[3..4]``, ``scan_out[3..4]``
5      ``clk_core``  2,470    ``scan_in[5]``, ``scan_out[5]``
6      ``clk_link``  807      ``scan_in[6]``, ``scan_out[6]``
7      ``clk_reg``   505      ``scan_in[7]``, ``scan_out[7]``
=====  ============  =======  ===================================

10.3 Use in a metal-only change
-------------------------------

A change is made in the routing layers and vias alone, with every base
layer, cell and place left as it is. It is planned as follows:

1. Find the cells that the change needs in ``views/mle_spare_cells.txt``,
   from the clusters nearest to the logic that it touches. Every spare gate
   drives 150 um of wire at ss_100C_1v60 within 0.8 ns, against the 1.0 ns
   transition limit, so its loads should lie within that distance. A
   change within reach of one point finds about 55 logic cells there.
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
   lengths and order stay those of section 10.2.

The spare flops are on ``clk_core``, so a change that needs a flop of
``clk_link`` or ``clk_reg`` cannot be made with them. It needs an all-layer
change, as release 1.2's did.


10.4 Change of release 1.4
--------------------------

Release 1.4 is a metal-only change of release 1.3, the restart rule of the
Maitland-MLE Specification, section 6.7, made on eight spare cells of
cluster 225 in the north band of the retransmit unit (specification,
section 16). No cell was added, removed, resized or moved, and the outline,
pins, pin order and abstract are those of release 1.3. The used spares are
given below, and ``views/mle_spare_cells.txt`` marks them in its ``used``
column. The other 3,423 spare cells, 108 of them flops, stay tied as in
section 10.2.

=========================  =================  ==========================================
Spare cell                 Master             Use
=========================  =================  ==========================================
``spare_c225_nand2_0``     ``nand2_1``        NAND of the pending restart and the link
                                              state
``spare_c225_a22o_0``      ``a22o_1``         next state of ``restart_sent``
``spare_c225_nor2_0``      ``nor2_2``         link reset during the restart
``spare_c225_mux2_0``      ``mux2_1``         next state of ``restart_relink``
``spare_c225_sdfrtp_0``    ``sdfrtp_1``       the register ``restart_relink``, reset by
                                              the core reset
``spare_c225_a21oi_0``     ``a21oi_2``        link-up pass idle
``spare_c225_nand2_1``     ``nand2_1``        link-up pass busy
``spare_c225_a22o_1``      ``a22o_1``         hold of the repeated RESTART
=========================  =================  ==========================================

The masks that the change alters were found by comparing the GDS files of
the two releases layer by layer (``make eco_masks``). They are li1, mcon,
met1, via, met2, via2 and met3, where the new wires and their contacts to
the cells' pins stand. Every base layer, via3, met4, via4 and met5 keep the
masks of release 1.3, so the power grid and the clock trunks are unchanged.
The chip team must renew the following:

- the scan patterns, because ``spare_c225_sdfrtp_0`` now captures
  ``restart_relink`` in its chain, and the eight used gates add faults,
- the test program built on those patterns,
- chip timing with the views of release 1.4 (section 8), whose SPEF and
  netlist hold the changed nets,
- chip DRC and LVS with the GDS of release 1.4, and any fill that the chip
  puts over the block.

The chain lengths and order are those of section 10.2.
