# ==============================================================================
# config.mk : flow settings for mle
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
KIT_DIR     ?= $(PROJECT_DIR)/build/flow/kit
SRAM_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAMS       := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME     = mle
export DESIGN_NICKNAME = mle
export PLATFORM        = sky130hd
export VERILOG_FILES   = $(SYNTH_NETLIST_FILES)
export SDC_FILE        = $(PROJECT_DIR)/constraints/mle_func.sdc

export ADDITIONAL_LEFS = $(SRAMS:%=$(KIT_DIR)/%.lef)
export ADDITIONAL_LIBS = $(SRAMS:%=$(KIT_DIR)/%.lib)
export ADDITIONAL_GDS  = $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)

# The SRAMs have a typical view only, which both corners read.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/floorplan.tcl
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl

# The outline was fixed at RTL freeze: a core of 4,053.98 by 1,351.84 um,
# sized from the synthesized area at a starting utilization of 45% with the
# macros counted as cells, in a 3:1 outline. The margin of 22 sites and 4
# rows holds the pins and the ends of the supply straps.
export DIE_AREA            = 0 0 4074.22 1373.60
export CORE_AREA           = 10.12 10.88 4064.10 1362.72
export START_UTILIZATION   = 0.45
export MACRO_KEEPOUT       = 4
export CHANNEL_MOUTH_DEPTH = 40

# Spare cells for metal-only changes stand in fixed clusters, placed after
# the well taps. The weakest spare gate, an a21oi_2, drives 200 um of wire
# within 1.0 ns at the slow corner, so every point of the rows has a cluster
# within 150 um (Manhattan), which leaves a third for the route's detours. The regions where release 1.2 placed retransmit and timers,
# commit and credit (llx lly urx ury in um) have one within 100 um, with a
# mix of their own. Spare flops, each a clock pin at the full rate, stand
# within 300 um of every point and 150 um in those regions. A mix lists
# cell:count.
export SPARE_CELLS_TCL          = $(PROJECT_DIR)/flow/spare_cells.tcl
export SPARE_PITCH              = 150
export SPARE_CONTROL_PITCH      = 100
export SPARE_FLOP_PITCH         = 300
export SPARE_CONTROL_FLOP_PITCH = 150
export SPARE_ROWS               = 2
export SPARE_TIE_CELL           = conb_1
export SPARE_MIX                = nand2_1:2 nor2_2:2 inv_2:2 a21oi_2:1 o21ai_2:1 a22o_1:1 mux2_1:1 \
                                  xor2_2:1 buf_4:1 dlygate4sd3_1:1
export SPARE_CONTROL_MIX        = nand2_1:2 nor2_2:2 inv_2:1 a21oi_2:1 o21ai_2:1 a22o_1:2 mux2_1:1 \
                                  xor2_2:1
export SPARE_FLOP_MIX           = sdfrtp_1:1
export SPARE_CONTROL_REGIONS    = 1100 200 1900 800  900 900 1800 1300  900 600 1100 900 \
                                  1900 500 2100 1100  1900 1000 2400 1200

# Pairs of met5 supply straps, which also set the height of the SRAM strip
export MET5_PITCH  = 27.2
export MET5_OFFSET = 13.6

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H           = met3
export IO_PLACER_V           = met2

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL          = $(PROJECT_DIR)/flow/draw_flops.tcl
export CLOCK_GROUPS_TCL              = $(PROJECT_DIR)/flow/clock_groups.tcl
export SCAN_CHAINS            = 8
export PLACE_DENSITY          = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN      = 1
# The flops of each clock gate are grouped over twice the span of a gate
# copy, and drawn half way to their group's centre.
export DRAW_SPAN              = 200
export DRAW_PULL              = 0.5

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Timing repair runs in the post-tree hook, after the constraints are read
# again with the tree in place. The flow has dropped SDC_FILE by then.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts.tcl

# The clk_core tree is built by flow/clock_tree.tcl ahead of the tree
# builder, which then builds clk_reg and clk_link only. Every driver is also
# a branch point: a buffer at the pin, a central inverter for each quarter,
# heads along each half band, band drivers, sector drivers and taps. A gate gets a copy for
# each group of up to 6 of its flops within 100 um, and free sinks hang on
# leaf buffers of up to 12 within 120 um. Taps and leaf buffers are sized to
# their estimated load, pins and 0.2 fF per um of half-perimeter.
# The stage budget and the power of each level are derived in the
# specification, section 13.2. The delay cells are listed with a first guess
# of their delay at the slow corner, which each balance round corrects.
export CLOCK_TREE_TCL       = $(PROJECT_DIR)/flow/clock_tree.tcl
export CLOCK_GATE_SIZE      = 6
export CLOCK_GATE_SPAN      = 100
export CLOCK_LEAF_SIZE      = 12
export CLOCK_LEAF_SPAN      = 120
export CLOCK_TAP_SIZE       = 14
export CLOCK_TAP_SPAN       = 280
export CLOCK_SECTOR_SIZE    = 16
export CLOCK_SECTOR_SPAN    = 800
export CLOCK_DRIVER_SIZE    = 4
export CLOCK_DRIVER_SPAN    = 1000
export CLOCK_HEAD_SIZE      = 2
# A head whose farthest band driver is beyond this many um moves out along
# the band, so that its central driver's net and its own share the run to
# its farthest band driver (section 13.2).
export CLOCK_HEAD_REACH     = 1000
export CLOCK_HEAD_GAP       = 20
export CLOCK_MACRO_CLEARANCE = 20
export CLOCK_PIN_CELL       = clkbuf_16
export CLOCK_TRUNK_CELL     = clkinv_16
export CLOCK_TAP_CELLS      = clkbuf_8 clkbuf_16
export CLOCK_TAP_LOADS      = 0.060
export CLOCK_LEAF_CELLS     = clkbuf_4 clkbuf_8
export CLOCK_LEAF_LOADS     = 0.030
export CLOCK_WIRE_CAP       = 0.0002
export CLOCK_GATE_CELL      = sdlclkp_4
export CLOCK_DELAY_CELLS    = clkdlybuf4s50_1:1.1 clkdlybuf4s25_1:0.7 clkdlybuf4s15_1:0.5 clkbuf_2:0.3 clkbuf_1:0.2
export CLOCK_TRUNK_DELAY_CELLS = clkbuf_16:0.3
export CLOCK_BALANCE_MARGIN = 0.15
export CLOCK_BALANCE_ROUNDS = 2
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MLE_SDC                = $(SDC_FILE)
# Sign-off's extraction at the fast corner read hold 0.115 ns below the
# flow's on the worst SRAM input path. A margin of 0.1 ns left -0.025 ns
# there, and 0.2 ns took the hold buffers to 8.6% of the cell area, over
# the limit of 8%.
export HOLD_SLACK_MARGIN      = 0.15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Sign-off extracts with the kit's maximum RC at the slow corner, so the
# repairs keep a margin on slew and load.
export SLEW_MARGIN = 35
export CAP_MARGIN  = 20

# The stock antenna repair on global routes keeps no margin, so the hook
# replaces it. Repair after detailed routing stays as stock.
export PRE_GLOBAL_ROUTE_TCL         = $(PROJECT_DIR)/flow/route.tcl
export POST_GLOBAL_ROUTE_TCL        = $(PROJECT_DIR)/flow/antenna.tcl
export SKIP_ANTENNA_REPAIR          = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# The ECO repairs against extracted parasitics, so its margins are small.
# Sign-off read hold at the fast corner within 0.01 ns of zero on a port
# path that the flow's repair had left at its margin on estimated wires.
# Sign-off's antenna check failed a net at exactly its ratio, which the
# flow's checker passes, so the ECO's antenna repair keeps a margin.
export ECO_SETUP_MARGIN   = 0.1
export ECO_HOLD_MARGIN    = 0.05
export ECO_ROUNDS         = 3
export ECO_TRUNK_PASSES   = 8
export ECO_ANTENNA_MARGIN = 5
