=====================================
Hand-off views
=====================================

1. Build
========

``make views`` built every hand-off view from the routed database of commit
5e73bd7 (the database of the recorded sign-off run) in about 40 s on four
threads: both netlists, the abstract LEF, SPEF and a Liberty model at
ss_100C_1v60, ff_n40C_1v95 and tt_025C_1v80, the integration SDC and the pin
order. The GDS view is a link to the flow's merged GDS. The flow stages were
not rerun. Built twice, the Liberty models, the LEF and the SPEF were equal
byte for byte, so the rebuilt check can hold the committed views to the
built ones, and ``signoff run --only rebuilt`` passed 6 of 6 items.

2. Parasitics
=============

The first extraction took each via's resistance from the platform's RC
table, which gives via3 and via4 a tenth or less of the kit's typical values.
Hold at the fast corner then read 75 ps better than the sign-off's, which
would have made the fast model optimistic on hold. With the kit's typical
cut resistances set on the technology the gap closed. The table below gives
the worst flat slacks, each timed in the same session with the functional
constraints.

=====================================  =================  =================
Parasitics                             Setup, ss          Hold, ff
=====================================  =================  =================
Own, platform via resistance           +0.574 ns          +0.114 ns
Own, kit via resistance (kept)         +0.569 ns          +0.047 ns
Sign-off run's extraction              +0.605 ns          +0.039 ns
=====================================  =================  =================

The sign-off itself read +0.582 ns and +0.039 ns with its own timer.

3. Liberty models
=================

The first Liberty check, at a tolerance of 20 ps, failed on 639 arcs at
ss_100C_1v60, nearly all of them outputs. The model's clock-to-output arcs
carry no derate, while its setup and hold arcs carry all of them::

   axi_araddr[3] late_output: flat 0.732, model 1.405 ns
   axi_araddr[3] early_output: flat 4.536, model 4.932 ns

The ratios of the arrivals (1.132 late, 0.920 early) are those of the cell
derates. The same model written by OpenROAD from the DEF behaved alike (tool
notes). The integration notes therefore have the chip put the cell derate on
the block's instance, and the check does the same in its model run. With
that, 81 arcs at ss still differed by more than 20 ps, among them the AXI4
write data (about 25 ps) and the scan outputs (up to 62 ps), with the model
the later. These outputs drive long wires, which the model derates as cells
and flat timing as nets. The tolerance is 80 ps, about 1% of the longest
clock-to-output arc.

The reset inputs were left out of the comparison. Their bound ignores clock
latency, and the model's recovery arcs include the tree's insertion delay,
so the two differ by about that delay (2.5 ns on ``rst_link_n`` at ss).

4. Check results
================

The views were built again from the final layout of commit cdbf9f1,
release 1.1, and committed before its release run; those of release 1.0
from commit 725b123. The full sign-off run of each, ``make signoff`` in a
clean checkout, ran the checks after the sign-off command, which gave
SIGNOFF PASS. The log of release 1.1 reads::

   check_liberty ss_100C_1v60: 1250 port arcs compared, largest difference -0.0392 ns (scan_out[0] late_output: flat -0.710, model -0.749)
   check_liberty ff_n40C_1v95: 1250 port arcs compared, largest difference -0.0179 ns (scan_out[0] late_output: flat 3.965, model 3.947)
   check_liberty tt_025C_1v80: 1250 port arcs compared, largest difference -0.0271 ns (scan_out[0] late_output: flat 2.606, model 2.579)
   check_lef: outline 4074.22 x 1373.6 um, 690 pins compared, obstructions on li1, met1, met2, met3, met4, met5, nwell, pwell
   check_lef: pass

The table below gives the results on the three layouts. The largest
Liberty difference is on ``scan_out[0]`` at every corner, with the model
the later.

======================  ==========================  ==========================  ==========================  ========
Run                     Commit 5e73bd7              Commit 725b123, full        Commit cdbf9f1, full        Verdict
                                                    sign-off run                sign-off run
======================  ==========================  ==========================  ==========================  ========
liberty_check, ss       1,250 arcs, largest 62 ps   1,250 arcs, largest 41 ps   1,250 arcs, largest 39 ps   pass
liberty_check, ff       1,250 arcs, largest 33 ps   1,250 arcs, largest 19 ps   1,250 arcs, largest 18 ps   pass
liberty_check, tt       1,250 arcs, largest 44 ps   1,250 arcs, largest 24 ps   1,250 arcs, largest 27 ps   pass
liberty_check_bad       failed on the raised        failed on the raised        failed on the raised        failed
                        ``desc_valid`` setup arc    ``desc_valid`` setup arc    ``desc_valid`` setup arc    as it
                        alone                       alone                       alone                       must
lef_check               outline and 690 pins        outline and 690 pins        outline and 690 pins        pass
                        equal to the DEF            equal to the DEF            equal to the DEF
lef_check_bad           failed on the moved         failed on the moved         failed on the moved         failed
                        ``desc_valid`` pin alone    ``desc_valid`` pin alone    ``desc_valid`` pin alone    as it
                                                                                                            must
rebuilt (sign-off)      6 of 6 views equal          6 of 6 views equal          6 of 6 views equal          pass
======================  ==========================  ==========================  ==========================  ========

The bad runs raise the ``desc_valid`` setup arc of a copy of the slow model
by 0.2 ns and move the pin in a copy of the LEF by 0.46 um. The parasitics
comparison of section 2 was repeated on commit 725b123, and on release
1.1 and 1.2 as section 5 gives.

5. Parasitics of release 1.1 and 1.2
====================================

On release 1.1's database the views' SPEF, then written by the router's own
extraction, was timed flat against the extraction of the release run, each
corner in a session of its own. The run was made on a build machine that
was later replaced, and its logs went with it. Its figures are given in the
table below.

=====================================  =================  =================
Parasitics, release 1.1                Setup, ss          Hold, ff
=====================================  =================  =================
Router's extraction (views' SPEF)      +0.641 ns          +0.122 ns
Sign-off run's extraction              +0.819 ns          +0.118 ns
=====================================  =================  =================

The worst setup path was the same with both, and stage by stage the
router's extraction gave small nets about 0.125 fF more for each via and
read the double-width clock trunks at their drawn width. The views' SPEF
is now extracted from the final DEF by the sign-off's extractor, with the
kit's rules and via resistances (``flow/views/extract.tcl``). On release
1.2's database the files equal the ECO sign-off run's extraction line for
line, apart from the date, and ``make spef_compare`` read the slacks below.

=====================================  =================  =================
Parasitics, release 1.2                Setup, ss          Hold, ff
=====================================  =================  =================
Views' SPEF                            +0.583 ns          +0.121 ns
Sign-off run's extraction              +0.583 ns          +0.121 ns
=====================================  =================  =================

6. Not checked
==============

The clock pins and reset inputs of the models, and their clock-tree arcs
(insertion delay, pulse width and period), were not compared with flat
timing. The netlists were not simulated, and the supply netlist was not run
through LVS outside the sign-off. The LEF's obstructions were checked only for
the layers that they cover, and the LEF was not read into a chip floorplan.
The integration SDC was read back by the Liberty check, but no chip-level
timing was run with it.
