=====================================
Checks of the routed design
=====================================

1. Checks
=========

The project checks the targets of the specification that the sign-off
command does not measure on the routed database, with scripts of its own.
They run in the place-and-route tool and read
``build/flow/final.odb``, or the database named by ``CHECK_ODB``, and the
clock check reads each corner's own extraction of it from the views
(``build/views``, or ``CLOCK_SPEF_DIR``). Each exits with an error on a miss, and also when an
input, a sink or a trunk net cannot be read. ``make checks`` runs all of
them and fails after the last if any failed. The four-state reset
simulation and the scan shift simulation of sections 6 and 7 are the
project's other own checks, and ``make signoff`` runs them all after the
sign-off command.

The table below lists the checks.

=============================  ==============  ==================  ==============================
Target                         Limit           Make target         Script
=============================  ==============  ==================  ==============================
``clk_core`` skew, ss and ff   0.6 ns          ``clock_report``    ``flow/check_clocks.tcl``
``clk_core`` insertion, ss     3.5 ns          ``clock_report``    ``flow/check_clocks.tcl``
Clock trunks                   met3 and met4,  ``trunk_check``     ``flow/check_trunks.tcl``
                               double width
Hold buffers                   8% of area      ``hold_share``      ``flow/check_hold_share.tcl``
Starting utilization           45%, within 2   ``utilization``     ``flow/check_utilization.tcl``
                               points
Stage slew above the taps      0.45 ns at ss   ``head_slew``       ``flow/report_head_slew.tcl``
Spare cells as planned         listing         ``spare_check``     ``flow/check_spares.tcl``
Scan shift power and IR drop   3% per rail     ``shift_power``     ``flow/shift_power.tcl``
(estimate)
Abstract and pin order         release 1.2     ``lef_release``     ``flow/views/pins.py``
=============================  ==============  ==================  ==============================

From release 1.3 the last four join them. Each has a bad run that must
fail: ``head_slew_bad`` swaps a head for a ``clkinv_2``, ``spare_check_bad``
moves one spare cell by a site, ``shift_power_bad`` gives the script a
missing dump, a dump of other nets and one at the functional period, and
``lef_release_bad`` moves one pin of a copy of the abstract. Their results
on the release database are given in the README and in the sign-off
record.

2. Rules of measurement
=======================

2.1 Core clock
--------------

The sinks are the clock pins of the flops and the 16 SRAM clock pins on
``clk_core``, 14,601 on the first routed pass. Each sink is taken at its
rising edge, at which the SRAMs capture too. Each corner is loaded in a
session of its own, because arrivals read back from a session with two
corners are the worst of both. The parasitics are each corner's own
extraction, which the views' SPEF hold: the kit's maximum RC at
ss_100C_1v60 and its minimum at ff_n40C_1v95. Up to release 1.0 the check
read the SPEF that the flow extracts at its report stage, with one RC set
for both corners. On the first candidate of release 1.1 that read the
latest sink 0.37 ns earlier and the skew 0.10 ns smaller than the maximum
RC, and passed a tree that missed both limits (core clock tree record,
section 3.1).

The late arrival of each sink is read twice, with the derates of the
functional constraints and with every derate set to one. Skew is the
spread without the derates, at each corner. Insertion delay is the latest
arrival at ss_100C_1v60 with the derates. The other figures are printed
for reference.

2.2 Clock trunks
----------------

A trunk net is reached from the ``clk_core``, ``clk_reg`` or ``clk_link``
port through buffers, inverters and clock gates, and drives no flop and no
SRAM. With the own ``clk_core`` tree the taps, which drive gate copies and
leaf buffers, and the delay cells ahead of them are trunk nets, and the nets
behind the copies, which drive flops, are not. This is the rule by which
the flow gives these nets the trunk wire rule and their layers before
global routing. Up to commit 19ba2d3 a net that drove a gate was taken as a
leaf net, and up to release 1.0 the tree behind a gate was not followed.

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

2.4 Starting utilization
------------------------

The core was sized at the first floorplan so that the synthesized cells and
the SRAMs fill 45% of it. The check reads the cell and SRAM areas from the
synthesized database (``build/flow/1_synth.odb``) in a first run, and holds
the routed core to that share within 2 points. It also prints the die and
core outlines and the routed utilization, which counts every cell, tap and
SRAM but no filler or decap cell.

3. Results
==========

The checks were run on six routed databases: the first routed pass, from
the RTL of commit 61af3e9, a full flow run at commit 19ba2d3 with the stock
clock tree, full flow runs at commits fcc76d1 and 5e73bd7 with the own
``clk_core`` tree of the first kind (the core clock tree record, section
7), and the release runs of commits 725b123 and cdbf9f1. The table below
gives their figures.

============================  =========  =========  =========  =========  =========  =========  =========
Figure                        61af3e9    19ba2d3    fcc76d1    5e73bd7    725b123    cdbf9f1    Limit
============================  =========  =========  =========  =========  =========  =========  =========
clk_core sinks                14,601     14,602     14,602     14,722     14,722     14,722
Skew, ss, derates at one      0.659 ns   0.438 ns   0.532 ns   0.523 ns   0.459 ns   0.511 ns   0.6 ns
Skew, ff, derates at one      0.275 ns   0.221 ns   0.209 ns   0.207 ns   0.179 ns   0.194 ns   0.6 ns
Insertion, ss, with derates   4.270 ns   4.464 ns   4.025 ns   4.139 ns   3.135 ns   3.288 ns   3.5 ns
Skew, ss, with derates        0.745 ns   0.495 ns   0.604 ns   0.589 ns   0.521 ns   0.578 ns
Skew, ff, with derates        0.309 ns   0.240 ns   0.236 ns   0.233 ns   0.202 ns   0.219 ns
Latest arrival, ss, at one    3.776 ns   3.948 ns   3.587 ns   3.689 ns   2.773 ns   2.914 ns
Trunk nets                    377        319        2,590      2,863      1,886      620
Trunk wire                    57.9 mm    59.3 mm    105.8 mm   105.1 mm   148.0 mm   105.3 mm
Trunk wire off the rule       3.88 mm    6.03 mm    0.26 mm    0.35 mm    0          0          0
Trunk nets off the rule       77         81         51         52         0          0          0
Hold buffers                  7,778      9,907      4,315      8,157      3,958      2,444
Hold buffer share             6.02 %     7.01 %     2.71 %     5.43 %     2.34 %     1.56 %     8 %
Starting utilization          not run    not run    45.0 %     45.0 %     45.0 %     45.0 %     45 +- 2 %
Routed utilization            not run    not run    52.1 %     52.2 %     52.0 %     50.7 %
============================  =========  =========  =========  =========  =========  =========  =========

The column of commit 725b123 is the release run of release 1.0, and that
of commit cdbf9f1 the release run of release 1.1, ``make signoff`` from a
clean checkout each. The clock figures up to commit 725b123 were read with
the flow's single extraction, and those of commit cdbf9f1 with each
corner's own (section 2.1). Release 1.0 read 3.342 ns and 0.474 ns with the
maximum RC. Trunk nets of commit cdbf9f1 count all three clocks (539, 21 and
60). Every own check passed in the release run of release 1.1::

   check_clocks ss_100C_1v60: pass
   check_clocks ff_n40C_1v95: pass
   check_trunks: pass, 105252.9 um of trunk wire on the rule
   check_hold_share: pass, 1.56 % within 8 %
   check_utilization: pass, starting utilization 0.450 against 0.45
   scan shift PASS: 8 chains, 4918 cycles
   reset_sim: PASS
   check_liberty ss_100C_1v60: pass
   check_liberty ff_n40C_1v95: pass
   check_liberty tt_025C_1v80: pass
   check_lef: pass

and each bad-input run failed as it must (section 4).

The release run of release 1.2, commit 4f7ba15, ran every own check on
release 1.1's rebuilt database and on the ECO's, with each corner's SPEF
now written by the sign-off's extractor. Their figures are given below.

============================  ===============  ===============  =========
Figure                        Release 1.1,     Release 1.2,     Limit
                              rebuilt          ECO
============================  ===============  ===============  =========
clk_core sinks                14,722           14,723
Skew, ss, derates at one      0.453 ns         0.453 ns         0.6 ns
Skew, ff, derates at one      0.191 ns         0.191 ns         0.6 ns
Insertion, ss, with derates   3.209 ns         3.209 ns         3.5 ns
Trunk wire on the rule        105,252.9 um     105,257.6 um
Trunk wire off the rule       0                0                0
Hold buffer share             1.56 %           1.55 %           8 %
Starting utilization          45.0 %           45.0 %           45 +- 2 %
Scan shift                    8 chains, 4,918  8 chains, 4,920
                              cycles           cycles
Four-state reset              pass             pass
============================  ===============  ===============  =========

The same tree reads 0.058 ns less skew and 0.079 ns less insertion than in
release 1.1's own run, because release 1.1 read the router's extraction
(integration notes, section 8.3).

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
``utilization``     ``START_UTILIZATION=0.60``, routed        fails, 0.450 against 0.60
                    database of commit ad4fcde
``utilization``     the same with the specification's 0.45    passes
``trunk_check``     the routed database of commit fcc76d1,    fails, 0.26 mm off the rule on 51 nets
                    rule of section 2.2
==================  ========================================  ==========================================

5. Open items
=============

The following items failed or were not checked.

- ``clk_core`` insertion misses 3.5 ns on every database, by 0.64 ns with
  the own tree at commit 5e73bd7 and by 0.53 ns at fcc76d1. The attempts and the cause are in the core clock tree
  record.
- The trunk rule is missed by 0.35 mm of single-width jogs on met3 and met4
  with the own tree at commit 5e73bd7, and by long runs on met1 and met2
  with the stock one.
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
- The utilization check holds the outline to the synthesized area. The
  routed utilization is printed but has no limit of its own.

6. Four-state reset simulation
==============================

6.1 Method
----------

A short simulation shows that no control output of ``mle`` is unknown in
reset or after it. The testbench (``tests/reset/mle_reset_tb.sv``) starts
the design with every flop, latch and SRAM word unknown, and the simulator
runs in four states throughout, so a bit that no reset reaches stays X. The
clocks run at the periods of the specification: ``clk_core`` at 12.5 ns,
``clk_reg`` at 25.0 ns with its rising edges on those of ``clk_core``, and
``clk_link`` at 18.82 ns with an offset of 3.1 ns. The three resets start
unknown and fall together 1 ns into the run, before the first clock edge, so
the flops are cleared by the asynchronous assertion. They are held for 16
core cycles. ``rst_core_n`` and ``rst_reg_n`` are released at a falling edge
of ``clk_core``, and ``rst_link_n`` at the next falling edge of ``clk_link``.
The run then lasts 512 core cycles (6.4 us), which covers the clearing of
the context SRAMs in the first 256.

Every input is held at the idle value in the table below. Readys are held
low as well as valids, so that a valid register without a reset cannot be
cleared by a handshake.

==========================================================  ==============================
Inputs                                                      Value
==========================================================  ==============================
``desc_valid``, ``cpl_ready``, every AXI4 and AXI4-Lite     0
valid and ready input
``desc_data``, AXI4 read data, IDs and responses,           0
AXI4-Lite addresses, data and strobes
``link_rx_data``, ``link_rx_k``                             IDLE (``BC95B5B5``, k ``1000``)
``link_rx_sync``                                            1
``test_mode``, ``scan_en``, ``scan_in``                     0
==========================================================  ==============================

6.2 Outputs and samples
-----------------------

The outputs are classed in the table below. Handshakes, the interrupt, the
constant attributes and the link words are judged. A data bus is left out
only where a valid qualifies it.

=======================================================  ==========  ===================  ===================================
Outputs                                                  Clock       Kind                 Judged
=======================================================  ==========  ===================  ===================================
``desc_ready``, ``cpl_valid``                            core        handshake            yes
``axi_arvalid``, ``axi_rready``, ``axi_awvalid``,        core        handshake            yes
``axi_wvalid``, ``axi_bready``
``axi_arid``, ``axi_arsize``, ``axi_arburst``,           core        constant             yes
``axi_arcache``, ``axi_arprot``
``axi_awsize``, ``axi_awburst``, ``axi_awcache``,        core        constant             yes
``axi_awprot``, ``axi_wstrb``
``lite_awready``, ``lite_wready``, ``lite_bvalid``,      register    handshake            yes
``lite_arready``, ``lite_rvalid``
``lite_irq``                                             register    level interrupt      yes
``lite_bresp``, ``lite_rresp``                           register    constant             yes
``link_tx_data``, ``link_tx_k``                          link        transmission word    yes, and IDLE after release
``cpl_data``                                             core        data                 no, qualified by ``cpl_valid``
``axi_araddr``, ``axi_arlen``                            core        data                 no, qualified by ``axi_arvalid``
``axi_awid``, ``axi_awaddr``, ``axi_awlen``              core        data                 no, qualified by ``axi_awvalid``
``axi_wdata``, ``axi_wlast``                             core        data                 no, qualified by ``axi_wvalid``
``lite_rdata``                                           register    data                 no, qualified by ``lite_rvalid``
``scan_out``                                             shift       scan data            no, read only while ``scan_en``
                                                                                          is high
=======================================================  ==========  ===================  ===================================

The link words are judged because the link is down while ``LINK_ENABLE`` is
clear, and a link that is down sends IDLE. Each output is sampled at every
falling edge of its own clock, halfway between the edges at which it
changes. Sampling starts at the first falling edge after a rising edge in
reset, and stops at the release. It starts again at the third rising edge
after the release. A reset ends inside the block two rising edges after its
input rises, when its two-flop synchronizer releases, and the AXI4-Lite
readys rise one edge later (Maitland-MLE Interface, section 5). Those two edges after the release are not
judged.

A bit that is X or Z fails the run. The first unknown sample of each output
is printed with its name, and the total count at the end. The run also
fails when a window holds fewer samples than its clock gives (a stopped
clock or a reset that never rises), when it has not ended after 20 us of
simulated time, and when the simulator does not exit cleanly with the
testbench's PASS line within 900 s. ``make reset_sim`` runs the RTL and the
netlist named by ``NETLIST`` (``build/flow/final.v`` unless stated), which is
copied to ``build/reset_sim/`` first.

6.3 Results
-----------

The simulation was run on the RTL and on two netlists, with the simulator
listed in Tools of the flow, section 1, and the kit's cell models. The table below gives the
samples judged in reset and after the release, for the core, register and
link clocks.

================================  ===========  ===============  ==================  =======  ==========  ======
Design                            Cells        In reset         After release       Unknown  Wall time   Result
================================  ===========  ===============  ==================  =======  ==========  ======
RTL, commit 065b582               (RTL)        15, 8, 10        510, 254, 338       0        0.3 s       pass
Placed netlist (``3_place.v``)    54,823       15, 8, 10        510, 254, 338       0        0.4 s       pass
Routed netlist (``final.v``)      68,275       15, 8, 10        510, 254, 338       0        1.0 s       pass
================================  ===========  ===============  ==================  =======  ==========  ======

The routed netlist comes from a flow run synthesized from the RTL of commit
065b582. The placed netlist was exported before the RTL changes of
commits 70517fb and 0b1b2f1, so it stands for an older RTL. The wall times
include compilation. Each run printed::

   reset_sim: cycles checked in reset: core 15, register 8, link 10
   reset_sim: cycles checked after release: core 510, register 254, link 338
   reset_sim: 0 unknown output samples, 0 link words not idle
   reset_sim: PASS

6.4 Failure on a bad input
--------------------------

``make reset_sim_bad`` runs ``tests/reset/drop_reset.sh``, which copies the
RTL to ``build/reset_sim/bad_rtl`` and removes the reset of ``aw_held``, the
held write address flag of the register port. The target passes only when
that run fails with ``lite_awready`` unknown. The run printed::

   reset_sim: lite_awready is unknown (1'bx) at register cycle 3 after release
   reset_sim: cycles checked in reset: core 15, register 8, link 10
   reset_sim: cycles checked after release: core 510, register 254, link 338
   reset_sim: 254 unknown output samples, 0 link words not idle
   reset_sim: unknown output lite_awready, first at register cycle 3 after release
   reset_sim: FAIL
   reset_sim bad_rtl: exit 1 after 0 s
   reset_sim_bad: passed, the bad copy failed on lite_awready

In reset ``lite_awready`` reads 0 even in the bad copy, because the cleared
``port_live`` masks the unknown flag. It becomes unknown when ``port_live``
rises after the release. The other ways in which the check cannot run were
each seen to fail, as the table below lists. The two testbench copies with
a stopped clock were made once, outside the make targets.

===================================================  =================================================
Input                                                Outcome
===================================================  =================================================
RTL copy without the reset of ``aw_held``            fails, ``lite_awready`` unknown, 254 samples
``NETLIST`` naming a file that does not exist        fails, the netlist does not exist
A netlist with a syntax error                        fails, the simulator exits 1
``RESET_SIM_LIMIT=0.05``                             fails, the run is stopped after 0.05 s (exit 124)
Testbench copy with ``clk_reg`` stopped              fails, 0 register samples in either window
Testbench copy with ``clk_link`` stopped             fails, the run does not end within 20 us
===================================================  =================================================

6.5 Not checked
---------------

The following items were not checked.

- The inputs stay idle. An unknown that only a first transfer would expose,
  and the outputs during traffic, are left to the self-checking testbench.
- The cell models run with zero delay and without timing checks, so a
  glitch, a setup or hold violation at a synchronizer, and the delays of the
  reset and clock trees are not modelled. A one-off run of the routed
  netlist with a 1 ns clock-to-Q in the flop models gave the same result.
- The two rising edges after each release are not judged.
- The data buses are not judged. They read 0 at the end of each run.
- In the routed netlist ``scan_out[2]`` and ``scan_out[4]`` are unknown
  after reset, because the last flops of those chains have no reset. Scan
  outputs carry data only in shift mode.
- The RTL simulation takes the ``else`` branch of an ``if`` on an unknown
  condition, which can hide an unknown. The netlist runs propagate it
  through the gates instead.
- One phase of ``clk_link`` against ``clk_core`` was simulated.

7. Scan shift simulation
========================

7.1 Method
----------

The simulation shifts a pseudo-random pattern through the eight scan chains
of a netlist at once and compares each scan output with its scan input,
delayed by the length of its chain. ``make scan_sim`` runs it on the netlist
named by ``NETLIST`` (``build/flow/final.v`` unless stated), which is copied
to ``build/scan_sim/`` first.

The chain lengths are not taken from the simulation. ``tests/scan/chains.py``
traces each chain in the netlist copy, from ``scan_out[i]`` back through
buffers, inverters and scan flops (Q to SCD) to ``scan_in[i]``, and follows
each flop's clock back through buffers and clock gates to its port. It writes
the length, polarity and clock of each chain into an include in the run
folder. It fails on a statement that it cannot read, a cell that no model
defines, a chain that is empty, cut by a tie cell, looped, started at another
input or clocked by two clocks or on a falling edge, and on a scan flop that
lies on no chain.

The testbench (``tests/scan/mle_scan_tb.sv``) holds ``test_mode`` and
``scan_en`` high and the three resets released, ties the functional inputs
low, and drives ``clk_core``, ``clk_reg`` and ``clk_link`` at 20 MHz with
aligned edges. Every flop starts unknown. Each chain takes its own 31-bit
LFSR, and the run lasts twice the longest chain plus 16 cycles, so that each
chain is filled with the pattern and emptied again. The scan outputs are
strobed 20 ns after each rising edge. From cycle L - 1 on, a chain of L
flops must show the bit applied L - 1 edges earlier, inverted for an
inverting chain, and an X or Z fails as well as a wrong bit. A run passes
only on a clean exit with the testbench's PASS line and the expected number
of compared bits on every chain. A length below one, a crash of the
simulator, and a run past 900 s fail.

The cells are the kit's functional models without their timing. Each flop
has a clock-to-Q of 1 ns and every other cell switches in zero time, so the
depth of a clock tree cannot make a flop take its neighbour's new value on
the same edge. A run with zero delay in the flops gave the same result on
both netlists.

With ``+dump=FILE`` the testbench also writes a VCD of the netlist's own
nets over the second half of the run, once every chain holds known bits,
for the scan shift power estimate (scan shift power record). A run without
it is unchanged.

7.2 Results
-----------

The simulation was run on the placed netlist of an earlier flow run
(``3_place.v``, exported before commits 70517fb and 0b1b2f1) and on the
routed netlist (``final.v``) of the flow run of commit 065b582. Each
netlist was copied before use. The table below gives the figures.

===================================  ======================  ======================
Figure                               Placed netlist          Routed netlist
===================================  ======================  ======================
Scan flops, all on a chain           15,897                  15,898
Chains 0 to 5, ``clk_core``          2,430 and 5 of 2,431    6 of 2,431
Chain 6, ``clk_link``                807                     807
Chain 7, ``clk_reg``                 505                     505
Buffers and inverters on the chains  718                     9,352
Inverting chains                     none                    none
Shift cycles                         4,878                   4,878
Bits compared                        23,135                  23,134
Wrong or unknown bits                0                       0
Simulation wall time                 2 s                     3 s
Target wall time, trace included     8.4 s                   9.8 s
Result                               pass                    pass
===================================  ======================  ======================

The traced lengths of the routed netlist are those that the stitch printed
in that flow run (``Scan chains: clk_core:2431`` six times, ``clk_link:807``,
``clk_reg:505``). Of the buffers on the routed chains, 8,479 are hold
buffers. Each scan output first read a known value at cycle L - 1, so every
flop of each chain started unknown and was flushed. The routed run
printed::

   scan shift: 4878 cycles of 50 ns, chains of 2431 flops at most
   chain 0  clk_core   2431 flops  known from cycle  2430   2448 bits compared      0 wrong      0 unknown
   chain 6  clk_link    807 flops  known from cycle   806   4072 bits compared      0 wrong      0 unknown
   chain 7   clk_reg    505 flops  known from cycle   504   4374 bits compared      0 wrong      0 unknown
   scan shift PASS: 8 chains, 4878 cycles

7.3 Failure on a bad input
--------------------------

``make scan_sim_bad`` traces the intact copy, then runs
``tests/scan/break_chain.py``, which writes a second copy in which the middle
flop of chain 3 is bypassed (the next flop's SCD takes the bypassed flop's
SCD net). The simulation of that copy uses the lengths of the intact one.
The target passes only when the run fails with wrong bits on chain 3 and on
no other chain. On the routed netlist it printed::

   break_chain: chain 3 bypasses flop 1215 (u_axi_wr.order[0][0]$_DFFE_PP_), u_axi_wr.order[0][1]$_DFFE_PP_ SCD from \u_commit.wj_beats[5] instead of \u_axi_wr.order[0][0]
   scan shift: chain 3 cycle 2430 scan_out 1, expected 0
   scan shift: chain 3 cycle 2432 scan_out 0, expected 1
   chain 3  clk_core   2431 flops  known from cycle  2429   2448 bits compared   1248 wrong      0 unknown
   scan shift FAIL: 1 of 8 chains
   scan_sim: exit 1 after 2 s
   scan_sim_bad: PASS, chain 3 failed as it must

The other ways in which the check cannot run were each seen to fail, as the
table below lists. The copies marked by hand were made once, outside the
make targets.

===================================================  ==================================================
Input                                                Outcome
===================================================  ==================================================
Chain 3 with one flop bypassed, placed netlist       fails, 1,248 of 2,448 bits wrong on chain 3
Chain 3 with one flop bypassed, routed netlist       fails, 1,248 of 2,448 bits wrong on chain 3
The same copy given to the tracer                    fails, 1 scan flop on no chain
One SCD of chain 4 on an undriven net, by hand       fails, 2,448 unknown bits on chain 4
Include with chain 2 one flop longer, by hand        fails, 1,220 bits wrong on chain 2
``NETLIST`` naming a file that does not exist        fails, no netlist
The synthesized netlist, before stitching            fails, chain 0 cut by a tie cell after 0 flops
A statement that is not Verilog, by hand             fails, the tracer names the line
A cell that no model defines, by hand                fails, the tracer names the cell
``SCAN_SIM_LIMIT=1``                                 fails, the run is stopped (exit 124)
===================================================  ==================================================

7.4 Not checked
---------------

The following items were not checked.

- The simulation has no timing. Hold on the chains in shift mode is left to
  the timing sign-off, and the run shows only the connection and order of
  the chains.
- Capture is not simulated. ``scan_en`` stays high, so the functional paths
  into the flops and the reset behaviour in test mode are not exercised.
- The SRAM outputs stay unknown. They reach no chain.
- The placed netlist is from an older RTL than the routed one.
