==========
Run table
==========

Each run that decided something is listed below with its figures. Timing is
the worst setup slack at ss_100C_1v60 with the derates and uncertainty of
the functional constraints, on wires estimated from the placement, with
ideal clocks. Area is the standard-cell area without taps. A dash means that
the run did not reach the stage that gives the figure.

======================  =======  ====================  =======  =======  ==========  ========  =====  ====================
Run                     Commit   Stage reached         WNS ns   TNS ns   Hold ns     Overflow  DRC    Record
======================  =======  ====================  =======  =======  ==========  ========  =====  ====================
Floorplan proof         666ef18  global route, SRAMs   --       --       --          6 edges   --     floorplan proof
                                 and flops only
Trial, HOT_ENTRIES 8    a41fee4  global placement      -9.183   -1119    --          --        --     placement record
Trial, HOT_ENTRIES 8    a41fee4  detailed placement    +0.069   0        --          --        --     placement record
Current                 1ac9753  detailed placement    +1.148   0        --          --        --     placement record
Routed                  61af3e9  detailed route,       +0.77    0        +0.07 (ff)  2 tracks  0      routing record
                                 extracted
======================  =======  ====================  =======  =======  ==========  ========  =====  ====================

The standard-cell area and counts of the same runs are given in the table
below.

=====================  ==============  =============  ============
Run                    Cell area um2   Placed cells   Utilization
=====================  ==============  =============  ============
Trial, 3_5             649,499 (3_3)   54,016         49%
Current, 3_5           657,811 (3_3)   54,823         49%
Routed                 813,659         not counted    not counted
=====================  ==============  =============  ============

The utilization counts cells, taps and macros over the core, and was 45% at
the floorplan, as planned.
