=====================================
Review pictures of the routed block
=====================================

1. Pictures
===========

Two pictures show the routed block for review. Both are drawn from
``build/flow/final.def`` of commit 725b123, the final layout with the
rebuilt ``clk_core`` tree, the RTL change in ``mle_rtx`` and the ECO trunk
repair. They were drawn at commit 708f67e by the scripts of commit 6a7368c,
which have not changed since. KLayout's LEF and DEF reader takes the DEF
with the run-time cell and SRAM LEFs, and its layout view writes a PNG
1,600 pixels wide of the 4,074 x 1,374 um die, so one pixel is about
2.5 um. Neither picture draws the supply straps. The targets are
``make picture_units`` and ``make picture_clock``, and each PNG names its
script in a text chunk.

2. Cells by unit
================

.. image:: mle_units.png
   :width: 700

Placed cells of commit 725b123 by unit, drawn by ``make picture_units`` at
commit 708f67e.

Each placed cell is drawn as its LEF outline, in the colour of its unit.
The unit is the part of the instance name before the first dot, so
``u_pay1.p1_capture[0]`` belongs to ``u_pay1``. Signal routing is not
drawn. Fill cells (350,155), tap cells (46,621) and antenna
diodes (51) are hidden, 396,827 cells in all. The eight SRAMs are outlined
in black and carry their unit's name.

Synthesis flattened the design, and only the flops, clock gates, tie cells
and SRAMs kept their hierarchical names. The 28,095 combinational cells are
named ``_NNNNN_`` and carry no unit, so they are drawn light grey. A unit's
area in the picture is therefore marked by its flops and clock gates, with
its logic among them in grey. The core tree's 4,123 clock gate copies keep
their gate's name with a suffix (``u_ack.u_p0_gate.u_cell_copy1``), so
they count in the gate's unit. Of them, 2,553 are in ``u_axi_rd`` and 767
in ``u_desc_q``.

The cells that the flow added are drawn mid grey. The table below splits
them by the prefix of their names, counted from the same DEF.

================================================  ========
Cells added by the flow                           Count
================================================  ========
Timing, slew and load repairs                     10,231
Hold buffers                                      3,958
Clock tree cells of the three clocks              2,620
Buffers of the ``scan_en`` tree                   1,092
Port buffers                                      551
Antenna buffers                                   85
Tie cell copies                                   51
Total                                             18,588
================================================  ========

Of the clock tree cells, 2,443 belong to ``clk_core``, the 1,830 trunk
repeaters of section 3 and 613 leaf buffers. The repairs include 276 logic
cells that were remapped.

The table below is the legend of the picture. Colours are given to the
units in the order of their cell count, so a later database with other
counts can shift them. The units that hold an SRAM share black, and the
five reset synchronizers, which have fewer than 20 cells each, share cyan.

============================================  ======================  =======
Unit                                          Colour                  Cells
============================================  ======================  =======
``u_axi_rd``                                  yellow, F3C300          8,130
``u_desc_q``                                  purple, 875692          3,361
``u_ctx``                                     orange, F38400          1,711
``u_rtx``                                     blue, 0067A5            1,437
``u_seg``                                     red, BE0032             1,087
``u_regs``                                    green, 008856           1,007
``u_axi_wr``                                  pink, E68FAC            882
``u_cpl``                                     light blue, A1CAF1      725
``u_txfifo``                                  violet, 604E97          389
``u_rxfifo``                                  salmon, F99379          314
``u_rx_in``                                   yellow green, 8DB600    306
``u_commit``                                  brown, 882D17           254
``u_lrx``                                     beige, C2B280           163
``u_credit``                                  raspberry, B3446C       119
``u_ltx``                                     dark olive, 2B3D26      80
SRAM units (``u_ctx0``, ``u_ctx1``,           black, 000000           423
``u_bmp``, ``u_ack``, ``u_pay0`` to
``u_pay3``), without the SRAMs
Reset synchronizers (``u_rst_core``,          cyan, 00CED1            13
``u_rst_reg``, ``u_rst_link``,
``u_rst_fifo_core``, ``u_rst_fifo_link``)
Combinational cells without a unit name       light grey, D4D4D4      28,095
Cells added by the flow                       mid grey, 8A8A8A        18,588
============================================  ======================  =======

The picture draws 67,084 cells in 28 units. The AXI4 read manager
``u_axi_rd`` fills the band north of ``u_pay1`` to ``u_pay3``, and the
descriptor queue ``u_desc_q`` lies above the context SRAMs at the west end.
``u_ctx`` sits above ``u_ctx1`` and ``u_bmp`` and in the channels beside
``u_bmp``, and ``u_rtx`` lies mostly south of ``u_bmp`` and ``u_ack``. The
transmit FIFO ``u_txfifo`` lies along the top of ``u_pay0``. Of the link
units, ``u_credit`` sits in the central channel between ``u_ack`` and
``u_pay0``, ``u_rxfifo`` below its south end, and ``u_lrx`` south of
``u_pay0`` toward the link pins on the south edge.

3. Core clock trunk
===================

.. image:: mle_clock_tree.png
   :width: 700

Trunk of ``clk_core`` in the routed database of commit 725b123, drawn by
``make picture_clock`` at commit 708f67e.

The trunk is found in the database by a walk from the ``clk_core`` port
through buffers and inverters, which the Liberty data identifies. A net
belongs to the trunk when none of its loads is a flop or SRAM clock pin,
and the walk ends at every other net. Clock gates end the walk too, but a
net that feeds them stays in the trunk. The walk does not use the cell
names. Every one of the 1,831 nets that it found is the port net or has a
name that starts with ``clknet_core_``.

The picture draws every routed wire of the trunk nets from the DEF, in the
colour of the level of the net's driver, and each driver as a square whose
size is fixed for its level, far larger than the cell. Vias, leaf nets,
clock gates, gate copies and leaf buffers are not drawn. The SRAM outlines
and the core boundary are drawn faint.

The table below gives the levels of the walk, as the legend of the picture
shows them, with the cells of this database.

==========  ==========  ======  =====  ==============================================
Level       Colour      Cells   Nets   Cells in this database
==========  ==========  ======  =====  ==============================================
0           black       --      1      port net ``clk_core``
1           red         1       1      pin buffer ``clk_core_pin``, ``clkbuf_16``
2           blue        2       2      central drivers ``clk_core_centre_north`` and
                                       ``clk_core_centre_south``, ``clkinv_16``
3           green       8       8      heads ``clk_core_*_head*``, ``clkinv_16``
4 to 9      orange      1,819   1,819  band and sector drivers, taps and delay cells
==========  ==========  ======  =====  ==============================================

A delay cell ahead of a branch adds a level to the walk, so from level 4 on
one level holds cells of several parts of the tree. The table below splits
the orange group by part, as named in the Core clock tree record, section 1,
and built with the ``CLOCK_*`` settings of the flow.

==============  ===============================  ======  ===========
Part            Cell                             Count   Walk levels
==============  ===============================  ======  ===========
Band drivers    ``clkinv_16``                    15      4, 5
Sector drivers  ``clkinv_16``                    57      5, 6
Taps            ``clkbuf_16``                    537     6 to 8
Delay cells     ``clkbuf_16`` (5), ``clkbuf_2``  1,210   4 to 9
                (131), ``clkbuf_1`` (1,074)
==============  ===============================  ======  ===========

The heads are split by region as 2 north-west, 4 north-east, 1 south-west
and 1 south-east. The port net reaches the pin buffer just below the pin
at the middle of the north edge, and the level-1 net runs down to the two
central drivers at the top of the central channel. The north driver feeds
the six north heads beside it, and the south driver's net runs down the
central channel to the two south heads below it. The head nets run west
and east along the tops of the SRAMs to the band drivers in the north band,
and along the south edges of the SRAMs to the band drivers of the two south
regions. The densest part of the picture is the north band above
``u_pay1`` to ``u_pay3``, where ``u_axi_rd`` and its gate copies sit.

4. Runs
=======

The committed pictures were drawn at commit 708f67e by ``make picture``,
``make picture_units`` and ``make picture_clock`` on the existing DEF, and
their log printed the counts below. A second run of both scripts into a
folder of the build gave byte-identical PNGs and trunk list, and its times
are given in the table below.

================================  ==========  =====================================
Step                              Time        Result
================================  ==========  =====================================
``picture_units``                 18 s        67,084 cells drawn, 144,803 bytes
Trunk walk, ``clock_trunk.tcl``   12 s        1,831 nets, 1,830 repeaters
``picture_clock`` drawing         32 s        every trunk net and repeater found in
                                              the DEF, 51,010 bytes
================================  ==========  =====================================

The failure runs of the clock drawing on bad trunk lists were made at
commit 6a7368c and were not repeated, because the scripts are unchanged.

5. Open items
=============

- The units picture does not assign the combinational cells to units,
  because their names carry none. A netlist that keeps the module borders
  would give them.
- The clock picture does not show the layer or width of a wire, so the
  trunk rule is not judged from it. The trunk-layer check does that.
- ``flow/picture.tcl`` sets display controls that openroad ignores without
  its GUI (message GUI-0001), so ``mle_routed.png`` shows every layer,
  including the supply straps. It was left as it is.
