=====================================
Review pictures of the routed block
=====================================

1. Pictures
===========

Two pictures show the routed block for review. Both are drawn from
``build/flow/final.def`` of commit 5e73bd7, the routed database that the
sign-off record covers, by the scripts of commit 6a7368c. KLayout's LEF and
DEF reader takes the DEF with the run-time cell and SRAM LEFs, and its
layout view writes a PNG 1,600 pixels wide of the 4,074 x 1,374 um die, so
one pixel is about 2.5 um. Neither picture draws the supply straps. The
targets are ``make picture_units`` and ``make picture_clock``, and each
PNG names its script in a text chunk.

2. Cells by unit
================

.. image:: mle_units.png
   :width: 700

Placed cells of commit 5e73bd7 by unit, drawn by ``make picture_units`` at
commit 6a7368c.

Each placed cell is drawn as its LEF outline, in the colour of its unit.
The unit is the part of the instance name before the first dot, so
``u_pay1.p1_capture[0]`` belongs to ``u_pay1``. Signal routing is not
drawn. Tap cells, fill cells and antenna diodes (397,007 cells) are hidden.
The eight SRAMs are outlined in black and carry their unit's name.

Synthesis flattened the design, and only the flops, clock gates, tie cells
and SRAMs kept their hierarchical names. The 27,608 combinational cells are
named ``_NNNNN_`` and carry no unit, so they are drawn light grey. A unit's
area in the picture is therefore marked by its flops and clock gates, with
its logic among them in grey. The cells that the flow added are drawn mid
grey. They are 11,043 repair buffers, 8,157 hold buffers, 6,786 clock tree
cells of all three clocks, 1,092 buffers of the ``scan_en`` tree, 545 port
buffers, 73 antenna buffers and 51 tie cell copies.

The table below is the legend of the picture. Colours are given to the
units in the order of their cell count, so a later database with other
counts can shift them. The units that hold an SRAM share black, and the
five reset synchronizers, which have fewer than 20 cells each, share cyan.

============================================  ======================  =======
Unit                                          Colour                  Cells
============================================  ======================  =======
``u_axi_rd``                                  yellow, F3C300          6,477
``u_desc_q``                                  purple, 875692          2,817
``u_ctx``                                     orange, F38400          1,461
``u_rtx``                                     blue, 0067A5            1,437
``u_seg``                                     red, BE0032             989
``u_regs``                                    green, 008856           957
``u_axi_wr``                                  pink, E68FAC            882
``u_cpl``                                     light blue, A1CAF1      615
``u_txfifo``                                  violet, 604E97          343
``u_rxfifo``                                  salmon, F99379          314
``u_rx_in``                                   yellow green, 8DB600    306
``u_commit``                                  brown, 882D17           254
``u_lrx``                                     beige, C2B280           163
``u_credit``                                  raspberry, B3446C       119
``u_ltx``                                     dark olive, 2B3D26      80
SRAM units (``u_ctx0``, ``u_ctx1``,           black, 000000           365
``u_bmp``, ``u_ack``, ``u_pay0`` to
``u_pay3``), without the SRAMs
Reset synchronizers (``u_rst_core``,          cyan, 00CED1            14
``u_rst_reg``, ``u_rst_link``,
``u_rst_fifo_core``, ``u_rst_fifo_link``)
Combinational cells without a unit name       light grey, D4D4D4      27,608
Cells added by the flow                       mid grey, 8A8A8A        27,747
============================================  ======================  =======

The AXI4 read manager ``u_axi_rd`` fills the band north of the four payload
SRAMs, and the descriptor queue ``u_desc_q`` lies above the context SRAMs
at the west end. ``u_ctx`` sits above ``u_ctx1`` and ``u_bmp`` and in the
channels beside ``u_bmp``, and ``u_rtx`` lies mostly south of ``u_bmp`` and
``u_ack``. The transmit FIFO ``u_txfifo`` sits in the central channel, and
the link units ``u_credit``, ``u_rxfifo`` and ``u_lrx`` lie in a chain from
below that channel toward the link pins on the south edge.

3. Core clock trunk
===================

.. image:: mle_clock_tree.png
   :width: 700

Trunk of ``clk_core`` in the routed database of commit 5e73bd7, drawn by
``make picture_clock`` at commit 6a7368c.

The trunk is found in the database by a walk from the ``clk_core`` port
through buffers and inverters, which the Liberty data identifies. A net
belongs to the trunk when none of its loads is a flop or SRAM clock pin,
and the walk ends at every other net. Clock gates end the walk too, but a
net that feeds them stays in the trunk. The walk does not use the cell
names. Every one of the 2,808 nets that it found is the port net or has a
name that starts with ``clknet_core_``.

The picture draws every routed wire of the trunk nets from the DEF, in the
colour of the level of the net's driver, and each driver as a square whose
size is fixed for its level, far larger than the cell. Vias, leaf nets,
clock gates and leaf buffers are not drawn. The SRAM outlines and the core
boundary are drawn faint.

The table below gives the levels of the walk, as the legend of the picture
shows them, with the names of this database.

==========  ==========  ======  ====================================  =====  ==================================
Level       Colour      Cells   Cell types                            Nets   Cells in this database
==========  ==========  ======  ====================================  =====  ==================================
0           black       --      --                                    1      port net ``clk_core``
1           red         2       ``clkinv_16``                         2      ``clk_core_west``, ``clk_core_east``
2           blue        9       ``clkinv_16``                         9      sector drivers
                                                                             ``clk_core_west_sector*``,
                                                                             ``clk_core_east_sector*``
3           green       128     ``clkbuf_16``                         128    taps ``clk_core_tap*``
4 to 6      orange      2,668   ``clkbuf_2``, ``clkdlybuf4s15_1``,    2,668  delay cells ``clk_core_pad*``
                                ``clkdlybuf4s25_1``,                         ahead of gates and leaf buffers
                                ``clkdlybuf4s50_1``
==========  ==========  ======  ====================================  =====  ==================================

The port net enters from the middle of the north edge and runs down to the
central inverter pair at the top of the central channel. The two level-1
nets run west and east along the tops of the SRAMs to the sector drivers.
The sector nets reach the taps in the north band, and some run south
through the channels between the SRAMs to the taps south of ``u_bmp`` and
``u_ack``.

4. Runs
=======

The pictures were made with ``make -o build/flow/final.def picture_units
picture_clock``, so that make took the existing DEF as it was. The table
below gives the steps and their figures.

================================  ==========  =====================================
Step                              Time        Result
================================  ==========  =====================================
``picture_units``                 13 s        72,948 cells drawn, 152,878 bytes
Trunk walk, ``clock_trunk.tcl``   10 s        2,808 nets, 2,807 repeaters
``picture_clock`` drawing         27 s        every trunk net and repeater found in
                                              the DEF, 57,613 bytes
================================  ==========  =====================================

A second run of both targets gave byte-identical files. The clock drawing
was seen to fail on two bad trunk lists, one with a net that has no wire
in the DEF and one with no nets. ``make picture`` still runs and gives the
committed ``mle_routed.png`` unchanged.

5. Open items
=============

- The units picture does not assign the combinational cells to units,
  because their names carry none. A netlist that keeps the module borders
  would give them.
- The clock picture does not show the layer or width of a wire, so the
  trunk rule is not judged from it. The trunk check of the own checks
  record does that.
- ``flow/picture.tcl`` sets display controls that openroad ignores without
  its GUI (message GUI-0001), so ``mle_routed.png`` shows every layer,
  including the supply straps. It was left as it is.
