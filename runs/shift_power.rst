=====================================
Scan shift power and IR drop
=====================================

In scan shift the tester drives ``clk_core``, ``clk_reg`` and ``clk_link``
at 20 MHz (50 ns) with aligned edges and holds ``test_mode``, ``scan_en``
and the three resets high. ``test_mode`` opens every clock gate, so every
flop of the block is clocked on every edge while the eight chains shift.
This record estimates the clock and total power of that mode and the static
IR drop of each rail against the limit of 3% (Specification, section 13.1).
The method was built on the routed layout of release 1.2, and ``make
signoff`` runs it on every release from 1.3 on (section 7). The figures
are estimates, because the sign-off command cannot run a shift workload
(section 4).

1. Result
=========

The table below gives the estimate beside the functional figures of the
release 1.2 sign-off. Both are at tt_025C_1v80 and count 5 mW for each of
the eight SRAMs.

==========================  ===================  ======================
Figure                      Scan shift           Functional
                            (estimate)           (release 1.2 sign-off)
==========================  ===================  ======================
Clocks                      20 MHz, every gate   80, 40 and 53.1 MHz
                            open
Clock network power         12.43 mW             26.53 mW
Total power                 91.65 mW             124.41 mW
Fixed SRAM share            40.00 mW             40.00 mW
VDD static drop             28.15 mV (1.56%)     21.65 mV (1.20%)
VSS static drop             27.83 mV (1.55%)     21.04 mV (1.17%)
Limit on each rail          3%                   3%
==========================  ===================  ======================

Both rails stay within the limit, with the worst point at the supply pin of
the payload SRAM ``u_pay0`` (2250, 690 um), where the functional sign-off
also finds its worst drop. The standard cells see at most 9.59 mV on VDD
and 9.57 mV on VSS (0.53%). The drop at the SRAM pins is pessimistic by up
to about 21 mV. Fed through the same analysis, the functional powers read
43.0 mV, so on equal terms the shift drop is the smaller one (section 5).

2. Method
=========

``make shift_power`` runs the scan shift simulation of ``NETLIST`` with a
dump, then ``flow/shift_power.tcl`` in the place-and-route tool on
``CHECK_ODB`` with the parasitics ``SHIFT_SPEF``. Without arguments it reads
the final layout of the build and the sign-off's extraction from
``make signoff``. The run of this record was given the final database and
netlist of release 1.2 and the tt_025C_1v80 extraction of its sign-off run
through ``CHECK_ODB``, ``NETLIST`` and ``SHIFT_SPEF``. The dump is made
afresh on every call. The simulation took about 65 s and the script 44 s,
on four threads at most.

2.1 Activity
------------

The scan shift testbench (checks of the routed design, section 7) takes
``+dump=FILE`` and then writes a VCD of the netlist's own nets from cycle
2,452, when the longest chain holds its first pattern, to the end of the
run at cycle 4,920. Over these 2,468 cycles (123.4 us) every chain unloads
known bits and loads new ones, as under a tester. The first load is left
out because the flops start unknown. The run passed as the plain
``scan_sim`` does, with no wrong or unknown bit on any chain, and the dump
holds 335 MB.

The script reads the clock period of ``clk_core`` from two rising edges in
the dump and fails unless it is the 50 ns of the shift constraints within
1%. It then reads the dump from its first time step, because the reader
otherwise averages from time zero. An earlier dump that was switched on
at cycle 2,452 but opened at time zero halved every activity this way
(``test_mode`` read a duty of 0.50). Of 249,374 pins, 99.94% take their
activity from the dump or, for 9,577 clock pins, from the propagated
clocks of the shift constraints. The 146 pins left are the outputs of tie
cells. The script fails below 95%, the sign-off's own bar.

2.2 Clock gates
---------------

A clock gate (``sdlclkp``) counts as open when its ``SCE`` pin is high for
at least 99% of the dump and its ``GCLK`` switches at least 99% as often as
its ``CLK``. All 2,337 gates and copies were open. The script fails on a
closed gate.

2.3 Power
---------

Power is taken at tt_025C_1v80, the sign-off's power corner, since the
sign-off configuration sets no ``power.corner`` and the command then takes
the typical one. The SRAMs have typical Liberty only. The shift constraints
(``constraints/mle_shift.sdc``) give every clock 50 ns, propagated, and
the port drivers and loads. The parasitics are the sign-off's own
extraction of this layout at that corner.

A cell belongs to the clock network when a clock reaches its output, as in
the sign-off's power check. This gives 3,458 cells, the count of the
sign-off's clock group on release 1.2. Each SRAM carries its Liberty power
on the shift activity and the fixed 5 mW of the specification, which the
sign-off adds in the same way (``power.macro_mw`` of the limits). The
kit's SRAM Liberty gives the same energy to every clock edge whether or
not the SRAM is selected, so its share follows the clock alone. In shift
the SRAMs' selects, write enables and addresses follow the scan data. In
the dump each port-0 select (``csb0``) is low for 49 to 50% of the time and
switches about 10 million times a second, so every SRAM reads or writes on
about half of the edges. The fixed 5 mW is taken to cover that energy.

2.4 IR drop
-----------

``analyze_power_grid`` solves VDD at 1.80 V and VSS at 0 V with the
instance powers above. The feed points are the sign-off's
``power.sources`` (``signoff/mle_power.toml``), 98 on VDD and 100 on VSS at
the west and east ends of the met5 straps, each a 1.6 um square given in a
source file. Every layer gets the kit's resistance, as in the sign-off's
drop check, because the database's cut layers differ (via3 0.377 and via4
0.006 ohm against 3.41 and 0.38). A source file and source pins placed as
the sign-off places them gave the same voltage at every pin.

3. Reports
==========

The script's report read::

   Activity     shift.vcd from 122600 ns, 99.94 % of 249374 pins (9577 clock pins), clk_core at 50.0 ns
   Clock gates  2337 of 2337 open, test_mode high at each
   Parasitics   tt_025C_1v80.spef

   Group            Cells  Internal mW  Switching mW  Leakage mW  Total mW
   Clock network     3458         5.85          6.58       0.000     12.43
   Registers        16019        17.84          3.76       0.000     21.60
   Logic            42929         2.67          7.34       0.000     10.01
   Fill and taps   401799         0.00          0.00       0.000      0.00
   SRAMs, Liberty       8         7.49          0.01       0.109      7.61
   SRAMs, fixed         8         0.00          0.00       0.000     40.00
   Total                                                             91.65

   Net   Sources  Drop mV  Drop %  Limit %  Result  Cells' drop mV  Worst pin (um)
   VDD        98    28.15   1.564      3.0  within            9.59  u_pay0.u_macro (2249.9900, 690.2000)
   VSS       100    27.83   1.546      3.0  within            9.57  u_pay0.u_macro (2249.9900, 690.2000)

The grid analysis of VDD printed::

   Total power      : 9.17e-02 W
   Average IR drop  : 5.49e-03 V
   Worstcase IR drop: 2.81e-02 V
   Percentage drop  : 1.56 %

The timer's own groups agree with the table (sequential 21.6, combinational
10.0, clock 12.4 and macro 7.61 mW, 51.7 mW without the fixed share). With
the router's SPEF of the same layout in place of the sign-off's extraction,
the total read 92.98 mW, the clock network 12.95 mW and the VDD drop
28.22 mV.

4. Sign-off command
===================

The sign-off's power check simulates one run of the testbench named in the
design file on the final netlist, and needs each clock no faster than the
mode's period. That testbench holds ``test_mode``, ``scan_en`` and ``scan_in`` at 0,
runs ``clk_link`` at 18.82 ns whatever the core period, and is locked, so
no workload of it shifts the chains. Two configurations with
``power.mode = "shift"`` were run with ``--only power,ir`` on the release
1.2 layout, each with its own output folder, and both failed. With the
workload at the shift period (``test=workload,seed=1 +period_ns=50``)::

   ERROR power        0 of 1 items passed, 581 s
           error run: the workload test=workload,seed=1 +period_ns=50 fails on the final netlist: BENCH FAIL watchdog in run workload at core cycle 160001, 1 errors before, after: [1006026.0 ns, core cycle 20121] ERROR link not up within 20000 core cycles, STATUS 0x00000007

With the workload as it stands::

   FAIL  power        2 of 5 items passed, 468 s
           fail period/clk_core: the workload test=workload,seed=1 runs clk_core at 12.5 ns, and the mode shift signs it off at 50 ns; pass the bench that period in power.workload
           fail period/clk_link: the workload test=workload,seed=1 runs clk_link at 18.82 ns, and the mode shift signs it off at 50 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 468 s

Even a passing run would give functional activity with every gate on its
enable. Neither configuration was kept.

5. Cross-check of the drop
==========================

The sign-off's instance powers of the release 1.2 functional run, with
5 mW added to each SRAM, were fed once through the same grid model and
feed points. Every standard-cell pin read within 0.1 mV of the sign-off's
voltage (median 17 uV), but the eight SRAM supply pins read 12.3 to
21.4 mV lower, so the worst VDD drop read 43.0 mV against the sign-off's
21.7 mV. The place-and-route tool's grid analysis thus joins the SRAMs'
current to the grid differently from the sign-off's (Tools of the flow,
section 4). The shift drop at the SRAM pins carries a like excess, and
the standard cells' 9.6 mV can be expected to match the sign-off's method
within about 0.1 mV.

The same feed in OpenROAD, by source file or by pins, read 39 to 105 mV on
these powers, while the sign-off's own drop script, rerun unchanged on its
database, gave its 21.7 mV again. The sign-off feeds the east strap ends
through boxes 3.7 um wide against 1.6 um here, which may leave them unfed
in OpenROAD's solver. This was not followed up, and those runs are not
used.

6. Failure on bad inputs
========================

``make shift_power_bad`` runs the script on three dumps that it must
refuse and passes only when each run fails with a FAIL line. On release
1.2 it printed::

   FAIL no activity file build/shift_power/final_bad/missing.vcd
   FAIL 3.8 % of 249374 pins have activity from other.vcd, 95 % needed
   FAIL the dump runs clk_core at 12.50 ns, the shift constraints at 50.00 ns
   shift_power_bad: PASS, every bad dump failed as it must

The second dump names ``clk_core`` and one net that the netlist lacks, and
the third runs the clock at the functional period. The plain ``scan_sim``
still passed with 8 chains and 4,920 cycles after the testbench change.

7. Estimated or left out
========================

- Every figure here is an estimate made by the project's script, not by
  the sign-off command.
- The simulation has no cell delays, so glitch power is left out.
- The SRAMs' random accesses in shift are covered only by the fixed 5 mW
  each.
- Only the typical corner was run.
- The drop is static. In shift every flop switches on the same edge, and
  the peak current at that edge was not estimated.
- Current density was not judged.
- The final layout of the new revision was not run. ``make shift_power``
  runs on it once its database, netlist and sign-off extraction are built.

7. Release 1.3
==============

The release run of release 1.3 (commit de5f539) ran ``make shift_power``
and ``make shift_power_bad`` on its own database, netlist and sign-off
extraction at tt_025C_1v80. Its report reads::

   Activity     shift.vcd from 123500 ns, 98.71 % of 261795 pins (10451 clock pins), clk_core at 50.0 ns
   Clock gates  2460 of 2460 open, test_mode high at each

   Group            Cells  Internal mW  Switching mW  Leakage mW  Total mW
   Clock network     3903         6.19          7.11       0.000     13.31
   Registers        16128        17.97          3.91       0.000     21.88
   Logic            46593         2.69          7.37       0.000     10.06
   SRAMs, Liberty       8         7.49          0.01       0.109      7.61
   SRAMs, fixed         8         0.00          0.00       0.000     40.00
   Total                                                             92.85

   Net   Sources  Drop mV  Drop %  Limit %  Result  Cells' drop mV  Worst pin (um)
   VDD        98    28.41   1.578      3.0  within            9.84  u_pay0.u_macro (2249.9900, 690.2000)
   VSS       100    28.09   1.561      3.0  within            9.82  u_pay0.u_macro (2249.9900, 690.2000)

The spare flops and the larger tree add about 0.9 mW of clock power
against release 1.2 (13.31 against 12.43 mW), and the drop stays about
half of the 3% limit. The bad run failed on every bad dump, as it must.


8. Release 1.4
==============

The release run of release 1.4 (commit 31cbc96) ran ``make shift_power``
and ``make shift_power_bad`` on the frozen release 1.3 database and on the
ECO's, each with its own sign-off extraction at tt_025C_1v80. The frozen
database gave the figures of section 7. The ECO's gave 92.86 mW in all,
13.31 mW in the clock network, and 1.578% (28.41 mV) on VDD and 1.561%
(28.09 mV) on VSS, within 0.01 mW of release 1.3. The bad
run failed on every bad dump on both databases.


9. Release 1.5
==============

The release run of release 1.5 (commit e93455e) ran ``make shift_power``
and ``make shift_power_bad`` on the new layout's database with its
sign-off extraction at tt_025C_1v80. The estimate is given below::

   Activity     shift.vcd from 123800 ns, 98.71 % of 262539 pins (9325 clock pins), clk_core at 50.0 ns
   Clock gates  2125 of 2125 open, test_mode high at each

   Group            Cells  Internal mW  Switching mW  Leakage mW  Total mW
   Clock network     3164         5.50          6.56       0.000     12.06
   Registers        16173        17.97          3.73       0.000     21.71
   Logic            46935         2.68          7.62       0.000     10.30
   SRAMs, Liberty       8         7.49          0.01       0.109      7.61
   SRAMs, fixed         8         0.00          0.00       0.000     40.00
   Total                                                             91.67

   Net   Sources  Drop mV  Drop %  Limit %  Result  Cells' drop mV  Worst pin (um)
   VDD        98    28.33   1.574      3.0  within            9.82  u_pay0.u_macro (2249.9900, 690.2000)
   VSS       100    28.02   1.557      3.0  within            9.78  u_pay0.u_macro (2249.9900, 690.2000)

The clock network takes 1.25 mW less than release 1.4's (12.06 against
13.31 mW), with 3,164 clock cells against 3,903 and 2,125 clock gates
against 2,460, and the drop stays about half of the 3% limit. The bad run
failed on every bad dump, as it must.
