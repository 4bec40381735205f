=====================================
Checks of the routed design
=====================================

1. Checks
=========

Three targets of the specification are not measured by the sign-off
command, so the project checks them on the routed database with scripts
of its own. They run in the place-and-route tool and read
``build/flow/final.odb`` and the parasitics that the flow extracted from
it (``build/flow/final.spef``), or the files named by ``CHECK_ODB`` and
``CHECK_SPEF``. Each exits with an error on a miss, and also when an
input, a sink or a trunk net cannot be read. ``make checks`` runs all
three.

The table below lists the checks.

=============================  ==============  ==================  ==============================
Target                         Limit           Make target         Script
=============================  ==============  ==================  ==============================
``clk_core`` skew, ss and ff   0.6 ns          ``clock_report``    ``flow/check_clocks.tcl``
``clk_core`` insertion, ss     3.5 ns          ``clock_report``    ``flow/check_clocks.tcl``
Clock trunks                   met3 and met4,  ``trunk_check``     ``flow/check_trunks.tcl``
                               double width
Hold buffers                   8% of area      ``hold_share``      ``flow/check_hold_share.tcl``
=============================  ==============  ==================  ==============================

2. Rules of measurement
=======================

2.1 Core clock
--------------

The sinks are the clock pins of the flops and the 16 SRAM clock pins on
``clk_core``, 14,601 on the first routed pass. Each sink is taken at its
rising edge, at which the SRAMs capture too. Each corner is loaded in a
session of its own, because arrivals read back from a session with two
corners are the worst of both. The parasitics are the SPEF that the flow
extracts at its report stage with the platform's extraction rules. It
holds one RC set, which both corners read.

The late arrival of each sink is read twice, with the derates of the
functional constraints and with every derate set to one. Skew is the
spread without the derates, at each corner. Insertion delay is the latest
arrival at ss_100C_1v60 with the derates. The other figures are printed
for reference.

2.2 Clock trunks
----------------

A trunk net is reached from the ``clk_core``, ``clk_reg`` or ``clk_link``
port through buffers and inverters alone, and all of its loads are buffers
or inverters. Clock gates are at the leaf level, as in section 13.2 of the
specification, so a net that drives a gate, a flop or an SRAM is a leaf
net and the tree behind a gate is not followed. This is the rule by which
the flow gives these nets the trunk wire rule before global routing.

Every wire segment of a trunk net is measured by layer and width, with its
length taken as the long side less the width. Vias and the router's
minimum-area patches are not wire and are left out. A segment is on the
rule when it lies on met3 or met4 and is at least twice the minimum width
of its layer, as read from the technology LEF (0.6 um on both). The part of
an off-rule segment inside a pin window is allowed. A window is the box of
a driver or load pin, or of the port, grown by one row height (2.72 um).
The router reaches an li1 pin through a via stack that it may set on the
nearest free met2 and met3 tracks, and joins the doubled wire there at the
default width. The table below shows how the off-rule length on the first
pass falls with the window.

==============  ===================  ========================
Window, um      Off rule, mm         Nets with wire off rule
==============  ===================  ========================
0               5.38                 374 of 377
2.72 (kept)     3.88                 77
5               3.44                 46
10              2.74                 36
==============  ===================  ========================

With no window nearly every trunk net fails on its via stacks alone.
Beyond one row height the figure falls slowly, because what is left is
long runs on met1 and met2.

2.3 Hold buffers
----------------

Hold repair names each buffer it inserts ``hold`` followed by a number, at
the tree stage and on global routes alike. The count found so agrees with
the counts that the repair reports in the flow's logs (4,501 and 3,277 on
the first pass, 5,600 and 4,307 on the second). The share is their area
over the area of the standard cells, without fillers, taps and the SRAMs.
A cell of that name that is not a buffer, or no such cell at all, fails
the check, because it means that the naming has changed.

3. Results
==========

The checks were run on two routed databases: the first routed pass, from
the RTL of commit 61af3e9, and a full flow run at commit 19ba2d3. The
table below gives their figures.

==============================  =============  =============  ========
Figure                          61af3e9        19ba2d3        Limit
==============================  =============  =============  ========
``clk_core`` sinks              14,601         14,602
Skew, ss, derates at one        0.659 ns       0.438 ns       0.6 ns
Skew, ff, derates at one        0.275 ns       0.221 ns       0.6 ns
Insertion, ss, with derates     4.270 ns       4.464 ns       3.5 ns
Skew, ss, with derates          0.745 ns       0.495 ns
Skew, ff, with derates          0.309 ns       0.240 ns
Latest arrival, ss, at one      3.776 ns       3.948 ns
Trunk nets                      377            319
Trunk wire                      57.9 mm        59.3 mm
Trunk wire off the rule         3.88 mm        6.03 mm        0
Trunk nets off the rule         77             81             0
Hold buffers                    7,778          9,907
Hold buffer share               6.02 %         7.01 %         8 %
==============================  =============  =============  ========

The clock figures of the first pass are those of the routing record,
section 3. The clock report of the second run read::

   clk_core at ss_100C_1v60, 14602 sinks, parasitics from 6_final.spef
   derates   earliest    latest      skew   latest sink
   on           3.970     4.464     0.495   u_txfifo.g_entry[4].word[21]$_DFF_P_/CLK
   off          3.509     3.948     0.438   u_txfifo.g_entry[4].word[21]$_DFF_P_/CLK
   check_clocks ss_100C_1v60: FAIL insertion 4.464 ns over 3.500

On the second run the off-rule trunk wire lies on met1 (2.90 mm) and met2
(3.07 mm), with 0.05 mm of single-width met3 and met4. Its worst nets
were::

   clknet_4_3_0_clk_core                clk_core       768.7        629.9  met2,met1
   clknet_0_clk_reg                     clk_reg        843.2        496.1  met2,met1
   clknet_11_26__f_clk_core             clk_core       434.6        396.2  met2,met1
   check_trunks: FAIL 6025.7 um off the rule on 81 of 319 nets

4. Failures on bad inputs
=========================

Each check was seen to fail on a bad input and to pass where its input
met the limit. The table below lists the runs, all on the first pass
unless stated.

==================  ========================================  ==========================================
Target              Input                                     Outcome
==================  ========================================  ==========================================
``clock_report``    limits of the specification               fails at ss on skew and insertion
``clock_report``    ``SKEW_LIMIT=0.7 INSERTION_LIMIT=4.5``    passes at both corners
``clock_report``    a SPEF that does not exist                fails at both corners, cannot read it
``trunk_check``     the routed database                       fails, 3.88 mm off the rule on 77 nets
``trunk_check``     the database after the clock tree         fails, 377 trunk nets unrouted
``trunk_check``     a scratch copy with a 1 mm pin window     passes
``trunk_check``     a database that does not exist            fails
``hold_share``      ``HOLD_SHARE_LIMIT=5``                    fails, 6.02 % over 5 %
``hold_share``      the placed database                       fails, no hold buffers found
==================  ========================================  ==========================================

5. Open items
=============

The following items failed or were not checked.

- ``clk_core`` insertion misses 3.5 ns on both databases, and the skew at
  ss missed 0.6 ns on the first pass.
- The trunk rule is missed on both databases, mostly by long runs on met1
  and met2.
- Skew and insertion of ``clk_reg`` and ``clk_link`` are reported by the
  routing scripts but not judged, since the specification gives limits for
  the core clock alone.
- The parasitics are the flow's own extraction with one RC set. Sign-off
  extracts its own with the kit's maximum RC at the slow corner, so its
  clock figures can differ.
- The SRAM clock pins load the tree with the pin capacitance of the
  typical-only SRAM view, so the arrivals at them, and the skew that they
  enter, are estimates.
- The trunk check judges no via, and no net behind a clock gate.
