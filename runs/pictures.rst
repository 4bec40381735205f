=====================================
Review pictures of the routed block
=====================================

1. Pictures
===========

Three pictures show the routed block for review. All are drawn from
``build/flow/final.def`` of the release run of commit cdbf9f1, release 1.1,
by the scripts of that commit, in the run's own checkout. KLayout's LEF and
DEF reader takes the DEF with the run-time cell and SRAM LEFs, and its
layout view writes a PNG 1,600 pixels wide of the 4,074 x 1,374 um die, so
one pixel is about 2.5 um. Neither of the first two draws the supply
straps. The targets are ``make picture_units``, ``make picture_clock`` and
``make picture``, and each PNG names its script in a text chunk.

2. Cells by unit
================

.. image:: mle_units.png
   :width: 700

Placed cells of commit cdbf9f1 by unit, drawn by ``make picture_units``.

Each placed cell is drawn as its LEF outline, in the colour of its unit.
Signal routing is not drawn. Fill, tap and antenna cells (401,985) are
hidden. The eight SRAMs are outlined in black and carry their unit's name.

Synthesis flattened the design, and only the flops, clock gates, tie cells
and SRAMs kept their hierarchical names. Their unit is the part of the
name before the first dot, so ``u_pay1.p1_capture[0]`` belongs to
``u_pay1``. The combinational cells (``_NNNNN_``) and the cells that the
flow added take their unit from the nets of the DEF: the walk goes forward
from the cell's output and back from its inputs, through other unnamed and
added cells, and keeps in each direction the named cells of the first step
that meets any, up to 16 cells away. Where all of those belong to one
unit, the cell takes that unit. Clock nets are not followed, so the clock
tree keeps the flow's colour. Of 27,626 unnamed cells 21,627 took a unit,
and of 15,954 added cells 10,657. On the layout of release 1.0 this rule
took the cells without a unit from 28,095 to 6,170 and the added cells
without one from 18,588 to 6,564.

The table below is the legend of the picture, with the cells of each unit
after the assignment. Colours are given in the order of the cell count, so
a later database with other counts can shift them. The units that hold an
SRAM share black, and the five reset synchronizers share cyan.

============================================  ======================  =======
Unit                                          Colour                  Cells
============================================  ======================  =======
u_axi_rd                                      yellow, F3C300          14,256
u_desc_q                                      purple, 875692          8,268
u_rtx                                         orange, F38400          6,769
u_ctx                                         blue, 0067A5            4,364
u_regs                                        red, BE0032             3,622
u_seg                                         green, 008856           3,158
u_axi_wr                                      pink, E68FAC            2,653
u_cpl                                         light blue, A1CAF1      1,618
u_lrx                                         violet, 604E97          1,016
u_ltx                                         salmon, F99379          902
u_rx_in                                       yellow green, 8DB600    840
u_commit                                      brown, 882D17           725
u_credit                                      beige, C2B280           611
u_rxfifo                                      raspberry, B3446C       580
u_txfifo                                      dark olive, 2B3D26      511
SRAM units (u_ctx0, u_ctx1, u_bmp, u_ack,     black, 000000           770
u_pay0 to u_pay3), without the SRAMs
Reset synchronizers (u_rst_core, u_rst_reg,   cyan, 00CED1            37
u_rst_link, u_rst_fifo_core,
u_rst_fifo_link)
Unnamed cells of no single unit               light grey, D4D4D4      5,999
Cells added by the flow, of no single unit    mid grey, 8A8A8A        5,297
============================================  ======================  =======

The picture draws 61,996 cells in 28 units. The AXI4 read manager
``u_axi_rd`` fills the band north of ``u_pay1`` to ``u_pay3``, and the
descriptor queue ``u_desc_q`` the north-west corner above the context
SRAMs. ``u_ctx`` sits above ``u_ctx1`` and ``u_bmp`` and in the channels
beside them, ``u_rtx`` lies south of ``u_bmp`` and ``u_ack`` and along the
north band's middle, and ``u_regs`` and ``u_seg`` lie at the top of the
central channel. Of the link units, ``u_ltx`` and ``u_credit`` sit in the
channel between ``u_ack`` and ``u_pay0``, and ``u_lrx`` south of ``u_pay0``
toward the link pins on the south edge.

3. Core clock trunk
===================

.. image:: mle_clock_tree.png
   :width: 700

Trunk of ``clk_core`` in the routed database of commit cdbf9f1, drawn by
``make picture_clock``.

The trunk is found in the database by a walk from the ``clk_core`` port
through buffers, inverters and clock gates, which the Liberty data
identifies. A net belongs to the trunk when none of its loads is a flop or
SRAM clock pin, and the walk ends at every other net, so the gate copies
and leaf buffers, which drive sinks, end it. The walk does not use the cell
names. It found 539 nets.

The picture draws every routed wire of the trunk nets from the DEF, in the
colour of the level of the net's driver, and each driver as a square whose
size is fixed for its level, far larger than the cell. Vias, leaf nets,
gate copies and leaf buffers are not drawn. The SRAM outlines and the core
boundary are drawn faint. The legend gives level 1 (red, the pin buffer),
level 2 (blue, the two central drivers), level 3 (green, the six heads) and
levels 4 to 9 (orange, 529 cells). The table below splits the orange group
by part, as named in the core clock tree record, section 1.

==============  ================================  ======  ===========
Part            Cell                              Count   Walk levels
==============  ================================  ======  ===========
Band drivers    clkinv_16                         10      4, 5
Sector drivers  clkinv_16                         25      5, 6
Taps            clkbuf_16 (202), clkbuf_8 (9)     211     6 to 8
Delay cells     clkbuf_1 (254), clkbuf_2 (26),    283     4 to 9
                clkbuf_16 (2), clkdlybuf4s15_1
                (1)
==============  ================================  ======  ===========

The port net reaches the pin buffer just below the pin at the middle of
the north edge, and the level-1 net runs down to the two central drivers at
the top of the central channel. The north driver feeds the four north heads
beside it, and the south driver's net runs down the central channel to the
two south heads below it. The head nets run west and east along the tops of
the SRAMs to the band drivers in the north band, and along the south edges
of the SRAMs to those of the two south regions. Against release 1.0 the
picture has fewer and longer tap nets, because 211 taps serve 2,725 gate
copies and leaf buffers where 537 served 4,918.

4. Runs
=======

The committed pictures were drawn by ``make picture_units``,
``make picture_clock`` and ``make picture`` in the checkout of the release
run, after its sign-off, and their logs printed the counts above
(``picture_units: 28 units, 61996 cells drawn``, ``picture_clock: 539 trunk
nets and 538 repeaters drawn``). The failure runs of the clock drawing on
bad trunk lists were made at commit 6a7368c and were not repeated.

5. Open items
=============

- The units picture assigns an unnamed cell by its nearest registers, so a
  cell between two units stays grey (5,999 unnamed and 5,297 added cells).
  A netlist that keeps the module borders would give every cell its unit.
- The clock picture does not show the layer or width of a wire, so the
  trunk rule is not judged from it. The trunk-layer check does that.
- ``flow/picture.tcl`` sets display controls that openroad ignores without
  its GUI (message GUI-0001), so ``mle_routed.png`` shows every layer,
  including the supply straps. It was left as it is.
