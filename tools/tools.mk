# ==============================================================================
# tools.mk : tool commands used by the Makefile
# ==============================================================================

# ------------------------------------------------------------------------------
# Executables
# ------------------------------------------------------------------------------
SYNTH_EXE := gatesyn
PNR_EXE   := $(shell command -v laypnr)
SIM_EXE   := poppy
EQUIV_EXE := eqcheck
THREADS   ?= 4

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# Inputs go to the script through the environment.
SYNTH_CMD = SYNTH_RTL="$(RTL)" SYNTH_SDC=$(abspath $(FUNC_SDC)) \
            SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
            SYNTH_THREADS=$(THREADS) \
            $(SYNTH_EXE) tools/synth.tcl

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------
# The ORFS make flow runs on the place-and-route tool in place of openroad.
ORFS_CMD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath flow/config.mk) \
           OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# The tree builder spends skew on slack unless it is bounded. The bound
# leaves room for routing under the 0.6 ns skew limit. Register clock pins
# aim at 0.18 ns at the slow corner, which keeps them under the sign-off's
# 150 ps at the typical one; the builder's own aim of 0.33 ns gave 233 ps.
# The trunk rule is given after timing repair, so the builder applies none
# of its own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -max_skew 0.3 -max_slew 0.18

# The router takes a net's layers by name only through its own command, so
# the global-route hook hands the trunk nets to this script.
export TRUNK_LAYERS_TCL = $(abspath tools/trunk_layers.tcl)

# A one-off script in the same tool, for DEF and netlist export
PNR_SCRIPT = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
EQUIV_CMD = EQUIV_EXE=$(EQUIV_EXE) SYNTH_EXE=$(SYNTH_EXE) \
            EQUIV_RTL="$(RTL)" EQUIV_LIBS="$(SYNTH_LIBS)" \
            EQUIV_THREADS=$(THREADS) sh tools/eqcheck.sh

# A changed copy of the RTL is synthesized and proved against the RTL from
# reset. An undecided search ends as no answer and fails.
EQUIV_BUDGET ?= 1200
MUTANT_EQUIV_CMD = EQUIV_EXE=$(EQUIV_EXE) SYNTH_EXE=$(SYNTH_EXE) \
                   EQUIV_RTL="$(RTL)" EQUIV_LIBS="$(SYNTH_LIBS)" \
                   SYNTH_SDC=$(abspath $(FUNC_SDC)) SYNTH_LIBS="$(SYNTH_LIBS)" \
                   SYNTH_LEFS="$(SYNTH_LEFS)" EQUIV_THREADS=$(THREADS) \
                   EQUIV_BUDGET=$(EQUIV_BUDGET) sh tools/eqcheck_mutant.sh

# One unit of a changed copy against the same unit of the RTL, from the
# unit's own reset
UNIT_EQUIV_CMD = EQUIV_EXE=$(EQUIV_EXE) SYNTH_EXE=$(SYNTH_EXE) EQUIV_LIBS="$(SYNTH_LIBS)" \
                 EQUIV_THREADS=$(THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) sh tools/eqcheck_unit.sh

# ------------------------------------------------------------------------------
# Long testbench runs
# ------------------------------------------------------------------------------
# The top-level testbench in four states, with the kit's clock gate models
# and without their specify blocks.
BENCH_SIM_CMD = $(SIM_EXE) sim --top mle_tb --threads 1 --build-threads 2 --timescale 1ns/1ps \
                -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS:%=-v %) -Itb -Imodel

# ------------------------------------------------------------------------------
# Unit testbenches
# ------------------------------------------------------------------------------
# Four states, with the same cell models as the top-level testbench
UNIT_SIM_CMD = $(SIM_EXE) sim --top tb --threads 1 --build-threads 2 \
               -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS:%=-v %)

# ------------------------------------------------------------------------------
# Reset simulation
# ------------------------------------------------------------------------------
# Four states from an unknown start. The kit's cell models run with zero delay
# and without their specify blocks, so a netlist starts from X like the RTL.
RESET_SIM_CMD = $(SIM_EXE) sim --top mle_reset_tb --threads 1 --build-threads 2 \
                -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS:%=-v %)

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------
# The kit's functional cell models run in four states without their specify
# blocks. Flops get a clock-to-Q of 1 ns through UNIT_DELAY while clock
# buffers and gates switch in zero time, so that no flop behind a deeper
# clock tree takes its neighbour's new value on the same edge.
SCAN_SIM_CMD = $(SIM_EXE) sim --top mle_scan_tb --threads 2 --build-threads 2 \
               -nospecify -DFUNCTIONAL '-DUNIT_DELAY=\#1' \
               -v $(CELL_DIR)/verilog/primitives.v -v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v
