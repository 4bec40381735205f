=====================================
Timing exceptions
=====================================

1. Exceptions by mode
=====================

The block is timed in two modes. In ``func`` the three clocks are
independent, every crossing between ``clk_link`` and the core clocks is
bounded by one core period, and the resets reach the flops through their
synchronizers. In ``shift`` the tester drives all three clocks at 50 ns with
one edge, ``test_mode`` and ``scan_en`` are high, and ``test_mode`` takes
each reset port past its synchronizer to every reset pin of its domain.

``make exception_report`` counts the endpoints that each exception covers,
on the routed netlist of commit 5e73bd7 at ss_100C_1v60 with the flow's
parasitics. For a path exception these are the endpoints of the paths
between its points. For a case analysis they are the endpoints whose timing
it alone decides, that is, whose worst slack changes or which appear or
vanish once it is lifted. The sign-off's exceptions check counts path
exceptions only. The table below gives each exception with its count for
the constraints of commit d017523 (before) and 68286aa (after). Line
numbers are those of the file at each commit.

=====  ===============================  ========  ========  ================================  ==================================
Mode   Exception (line)                 Before    After     Endpoints                         Reason
=====  ===============================  ========  ========  ================================  ==================================
func   case analysis 0 on               2,585     2,585     SCE of 1,513 clock gates, 1,067   functional use: the gates follow
       ``test_mode`` (52)                                   reset and set pins, 5 bypass      their enables and the resets
                                                            mux inputs                        pass the synchronizers
func   case analysis 0 on               16,018    16,018    SCE of every scan flop            functional use: every flop takes
       ``scan_en`` (53)                                                                       its D input
func   max delay 12.5 ns, ``clk_link``  593       593       469 D, 124 DE: synchronizers      bound on Gray pointers,
       to core clocks (133)                                 into ``clk_reg`` (129), and       synchronizer inputs and FIFO
                                                            registers of ``u_rx_in`` and      words read behind their pointer
                                                            ``u_commit`` behind the
                                                            receive FIFO
func   max delay 12.5 ns, core          193       193       D: link CRC and transmit word     as above, in the other direction
       clocks to ``clk_link`` (135)                         (64), credit counters and
                                                            settings, read pointer
                                                            synchronizer
func   false hold, ``clk_link`` to      593       593       as line 133                       no hold relation between
       core clocks (137)                                                                      asynchronous clocks
func   false hold, core clocks to       193       193       as line 135                       as above
       ``clk_link`` (139)
func   max delay 12.5 ns from the       15        15        reset pins of the 10              the skew of each reset across its
       resets (146)                                         synchronizer flops, 5 bypass      synchronizer's stages stays under
                                                            mux inputs                        a core period
func   false hold from the resets       15        15        as line 146                       a reset input has no clock to hold
       (148)                                                                                  against
shift  case analysis 1 on               6,566     6,566     5,048 reset and set pins through  shift: the gates are open and the
       ``test_mode`` (43)                                   the bypass, SCE of 1,513 clock    synchronizers bypassed
                                                            gates, 5 bypass mux inputs
shift  case analysis 1 on               16,018    16,018    SCE of every scan flop            shift: every flop takes its chain
       ``scan_en`` (44)                                                                       input
shift  case analysis 1 on the resets    none      5,058     4,952 reset and 106 set pins      the tester holds the resets
       (50)                                                                                   released while the chains shift
shift  max delay 12.5 ns, ``clk_link``  593       removed   as func line 133                  the functional bound, carried over
       to core clocks (120)
shift  max delay 12.5 ns, core          193       removed   as func line 135                  as above
       clocks to ``clk_link`` (122)
shift  false hold, ``clk_link`` to      593       593       as func line 133                  no chain crosses, and no hold
       core clocks (124, now 127)                                                             repair has seen these checks
shift  false hold, core clocks to       193       193       as func line 135                  as above
       ``clk_link`` (126, now 129)
shift  max delay 12.5 ns from the       5,058     removed   4,952 reset and 106 set pins      the functional bound on the
       resets (132)                                         through the bypass                synchronizers
shift  false hold from the resets       5,058     removed   as line 132                       a reset input has no clock
       (134)
=====  ===============================  ========  ========  ================================  ==================================

Every exception between ``clk_link`` and the core clocks ends at a D or DE
pin. The five bypass mux inputs of the functional reset exceptions are
endpoints only because case analysis on ``test_mode`` ends the path there.
The functional constraints are unchanged, so the flow's constraints and
layout are unchanged too.

2. Resets in shift mode
=======================

Before, the shift constraints bounded the reset ports by the functional
12.5 ns and cut their hold. Through the bypass, those two exceptions covered
all 5,058 reset and set pins of the block. Two narrow forms were weighed,
both on the same netlist.

Timing the resets as recovery and removal against the chain clocks, with
the tester's 20 ns budget against each reset's own clock and no exception,
was tried on a copy of the constraints that was not committed. Recovery
passed by +20.0 ns at ss, but removal failed at the synchronizers' own
flops, which the ports reach with no buffer between::

   u_rst_core.meta$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)    4.598    3.767   -0.831 (VIOLATED)
   u_rst_reg.stable$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)    2.990    2.188   -0.801 (VIOLATED)

At ff the same flops missed by 0.27 ns. Those flops would need a removal
exception of their own, for a reset edge that the tester never gives while
shifting.

The resets are therefore held released by case analysis in shift. The
tester keeps them high while the chains shift, as the scan shift simulation
does, and this rule now stands in the specification's section 2.4. The
reset pins carry no recovery or removal check in shift, and their assertion
and release through the synchronizers stay timed in ``func``. The 5,058
endpoints that the case analysis covers are exactly those that the two
exceptions covered, and the sign-off's timed endpoints fell by the same
number (81,863 to 76,805). Only ``func`` leaves the resets free, which keeps
the sign-off's rule that no reset holds one value in every mode.

3. Setup slack in shift mode
============================

The full sign-off run of 5e73bd7 read +1.986 ns of shift setup at ss
against a 50 ns period. The worst path is a functional crossing, a transmit
FIFO word written on ``clk_core`` and read through the FIFO's output mux
into the link CRC on ``clk_link``, held to the crossing bound of 12.5 ns
that the shift constraints carried over from ``func``::

   Startpoint: u_txfifo.g_entry[0].word[32]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_ltx.u_crc.state[5]$_DFF_PP1_
             (rising edge-triggered flip-flop clocked by clk_link)
   Path Group: path delay
                                           9.8687   data arrival time
                                12.5000   12.5000   max_delay
                                -0.6448   11.8552   library setup time
                                           1.9864   slack (MET)

The 9.87 ns is the CRC's 32-bit update, which ``func`` holds to the same
bound. No shift path uses the period. The port budgets count the tester's
20 ns once, from the mean clock arrival at the registers, as the sign-off
requires. The first chain stage behind ``scan_in[6]`` is reached at
25.57 ns, 3.0 ns after the port, through six repair buffers and inverters,
and meets setup by +25.18 ns. The worst output, ``lite_rdata[5]``, has
+25.17 ns. The +0.860 ns of the first full run (commit 19ba2d3) was not
read again, and its path is not quoted here.

The three tester clocks share one source and edge, so the crossings are
now timed at the shift period and the functional bound is kept in ``func``
alone. The worst shift setup path is then an SRAM read, launched on the
falling edge at 25 ns and captured in ``u_pay3``, with +22.29 ns. No design
change is needed.

Hold across the clocks stays cut in shift. Timed on the same netlist with
no exception, it missed by 1.06 ns at ss and 0.43 ns at ff at
``u_rxfifo.u_wr_gray_sync.meta[1]``, whose D pin ``scan_en`` deselects,
because the ``clk_link`` tree is about 1.5 ns shorter than the ``clk_core``
tree and no hold repair sees these paths. The other direction passed
(+1.58 ns at ss, +0.45 ns at ff), and ``clk_link`` into ``clk_reg`` passed
by +0.11 ns at ff. Both directions remain cut, because no chain crosses and
the margins that pass are not repaired by the flow.

4. Sign-off figures
===================

The constraints of commit 68286aa were checked with
``signoff run signoff/mle.toml --only lock,sdc,exceptions,slack,constrained,crossings -j 4 --record``
on the routed database of 5e73bd7. All six checks passed in 12 minutes,
and the run wrote its seven figures to ``runs/signoff.csv``::

   PASS  exceptions   3 of 3 items passed, 724 s
   PASS  constrained  19 of 19 items passed, 725 s
   PASS  sdc          24 of 24 items passed, 725 s
   figures: period_ns=12.5 setup_slack_ns=0.58191 hold_slack_ns=0.039196 timed_endpoints=76805 exceptions=13 excepted_endpoints=2388 max_delays_ns=12.5

The table below compares it with the full run of 5e73bd7 (sign-off
record, section 5).

===============================  ===========================  ===========================
Figure                           Before, 5e73bd7 full run     After, 68286aa
===============================  ===========================  ===========================
Exceptions                       16                           13
Excepted endpoints               13,290                       2,388
Timed endpoints                  81,863                       76,805
Setup, func, ss / tt / ff        +0.582 / +3.488 / +4.635 ns  unchanged
Hold, func, ss / tt / ff         +0.317 / +0.104 / +0.039 ns  unchanged
Setup, shift, ss / tt / ff       +1.986 / +6.988 / +9.061 ns  +22.292 / +23.071 /
                                                              +23.449 ns
Hold, shift, ss / tt / ff        +0.317 / +0.104 / +0.039 ns  unchanged
Recovery, shift, ss              +3.665 ns                    not timed, resets held
===============================  ===========================  ===========================

5. Not checked
==============

The clocks and electrical checks were not run on the new constraints, nor
were the sign-off checks that do not read the constraints. A capture mode, in which the tester would pulse the resets
with the clocks running, is not part of the sign-off, and the reset bypass
paths are not timed in any mode.
