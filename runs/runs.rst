==========
Run table
==========

Each run that decided something is listed below with its figures. Timing is
the worst setup slack at ss_100C_1v60 with the derates and uncertainty of
the functional constraints, as the stage gives it: on wires estimated from
the placement with ideal clocks up to placement, with the built trees from
the tree stage on, and on the sign-off's own extraction in its rows. Hold
is the worst at ff_n40C_1v95 where so marked, otherwise the flow's hold
margin reached at the stage. DRC counts the router's violations, and in
the sign-off rows the violations of the kit's deck. Area is the standard-cell area without taps. A dash means that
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
Full flow, stock tree   19ba2d3  sign-off, extracted   +0.527   0        +0.062 ff   2 tracks  0      sign-off record
Own core clock tree     fcc76d1  tree and repair       +0.958   0        +0.100      --        --     core clock tree
                                                                                                      record
Own core clock tree     fcc76d1  global route          +0.78    0        --          2 tracks  --     core clock tree
                                                                                                      record
Own core clock tree     fcc76d1  sign-off, extracted   +0.689   0        +0.024 ff   --        26     sign-off record
Cell LEF and final ACK  ba04363  tree and repair       +1.057   0        +0.100      --        --     sign-off record
fields
Cell LEF and final ACK  ba04363  global route          +0.87    0        --          2 tracks  --     sign-off record
fields
Cell LEF and final ACK  ba04363  sign-off, extracted   +0.891   0        -0.025 ff   --        0      sign-off record
fields
Hold margin 0.15 ns     5e73bd7  tree and repair       +0.296   0        +0.150      --        --     sign-off record
Hold margin 0.15 ns     5e73bd7  global route          +0.52    0        --          3 tracks  --     sign-off record
Hold margin 0.15 ns     5e73bd7  sign-off, extracted   +0.582   0        +0.039 ff   --        0      sign-off record
Shift constraints       68286aa  sign-off timing on    +0.582   0        +0.039 ff   --        --     constraints record
                                 5e73bd7's layout
Trunk cells clear of    28698d3  sign-off slack,       +0.812   0        +0.009 ff   --        --     core clock tree
SRAMs                            extracted                                                            record
ECO stage               a873a20  sign-off slack,       +0.733   0        +0.127 ff   --        --     ECO record
                                 extracted
ECO stage               c80daea  sign-off, extracted   +0.733   0        +0.127 ff   --        0      sign-off record
RTL change, trunk       725b123  tree and repair       +0.103   0        +0.150      --        --     core clock tree
repair                                                                                                record
RTL change, trunk       725b123  global route          +0.33    0        --          4 tracks  --     core clock tree
repair                                                                                                record
RTL change, trunk       725b123  ECO, extracted        +0.280   0        +0.126 ff   --        0      ECO record
repair
Release                 725b123  sign-off, extracted   +0.409   0        +0.116 ff   --        0      sign-off record
Copies at the tap       070025d  ECO, extracted        +0.884   0        +0.114 ff   --        --     core clock tree
level (t3)                                                                                            record
Copies at the leaf      af04e20  sign-off, extracted   +0.700   0        +0.127 ff   --        0      core clock tree
level (t6)                                                                                            record
Gate flops drawn (d3)   9e44c43  sign-off, extracted   +0.743   0        +0.119 ff   --        0      core clock tree
                                                                                                      record
Release 1.1             cdbf9f1  sign-off, extracted   +0.819   0        +0.119 ff   --        0      sign-off record
Link-up ECO, rule of    d28a884  sign-off, extracted   +0.545   0        +0.117 ff   --        0      link-up ECO record
d28a884 (run 3)
Link-up ECO with trunk  dd59ce7  ECO, extracted        +0.469   0        +0.134      --        0      link-up ECO record
repair (run 5)
Release 1.2, ECO        4f7ba15  sign-off, extracted   +0.584   0        +0.117 ff   --        0      sign-off record
Release 1.2, frozen     4f7ba15  sign-off, extracted   +0.819   0        +0.119 ff   --        0      sign-off record
release 1.1
Flow of release 1.2     d406cc7  tree and repair       +0.647   0        +0.150      --        --     spare cells record
Same, density 0.51      d406cc7  tree and repair       +0.067   0        +0.150      --        --     spare cells record
Spare cells             258acb6  tree and repair       +0.343   0        +0.150      --        --     spare cells record
Clock heads, no spares  839a58d  sign-off slack and    +0.715   0        +0.133 ff   --        --     clock tree record
                                 electrical groups
Spare cells routed      080abb2  ECO stage, extracted  +0.645   0        +0.134      --        --     spare cells record
Drive 2 spares,         --       ECO stage, extracted  +0.394   0        +0.133      2 tracks  0      spare cells record
centres at ends
Centres half way        c3e7761  ECO stage, extracted  +0.759   0        +0.134      1 track   0      spare cells record
Release 1.3             de5f539  sign-off, extracted   +0.827   0        +0.125 ff   1 track   0      sign-off record
ECO, input A of the     4cd31b2  sign-off slack,       +0.831   0        +0.125 ff   --        0      restart ECO record
OR gate                          extracted
ECO, full sign-off      31cbc96  sign-off, extracted   +0.831   0        +0.125 ff   --        0      restart ECO record
Release 1.4, frozen     31cbc96  sign-off, extracted   +0.827   0        +0.125 ff   1 track   0      sign-off record
release 1.3
Release 1.4, ECO        31cbc96  sign-off, extracted   +0.831   0        +0.125 ff   --        0      sign-off record
Release 1.5, trial      a97b226  ECO stage, extracted  +0.522   0        +0.128      1 track   0      release 1.5 record
Release 1.5, trial      a97b226  sign-off, extracted   +0.468   0        +0.126 ff   1 track   0      release 1.5 record
Release 1.5             e93455e  sign-off, extracted   +0.468   0        +0.126 ff   1 track   0      sign-off record
======================  =======  ====================  =======  =======  ==========  ========  =====  ====================

The standard-cell area and counts of the same runs are given in the table
below.

=====================  ==============  =============  ============
Run                    Cell area um2   Placed cells   Utilization
=====================  ==============  =============  ============
Trial, 3_5             649,499 (3_3)   54,016         49%
Current, 3_5           657,811 (3_3)   54,823         49%
Routed                 813,659         not counted    not counted
Stock tree, 19ba2d3    830,804         68,332         51.1%
Own tree, fcc76d1      888,090         68,966         52.1%
Own tree, ba04363      886,640         69,917         51.9%
Own tree, 5e73bd7      903,903         73,024         52.2%
Release, 725b123       888,588         67,084         52.0%
Leaf copies, af04e20   833,450         not counted    51.0%
Drawn flops, 9e44c43   819,830         not counted    not counted
Release 1.1, cdbf9f1   820,107         62,069         50.7%
Release 1.2, 4f7ba15   822,342         62,406         50.8%
Spare cells, 258acb6   808,592 and     61,110 and     50.9%
(tree stage)           22,364 spare    3,382 spare
Release 1.3, de5f539   829,752 and     63,193 and     51.4%
                       27,916 spare    3,431 spare
Release 1.4, 31cbc96   829,752 and     63,193 and     51.4%
                       27,916 spare,   3,431 spare,
                       8 cells used    8 used
Release 1.5, e93455e   818,877 and     62,841 and     51.2%
                       27,916 spare    3,431 spare
=====================  ==============  =============  ============

The utilization counts cells, taps and macros over the core, and was 45% at
the floorplan, as planned. The placed cells of the release rows are
counted from their DEF, without taps, fill and antenna diodes.
