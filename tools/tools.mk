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

# A one-off script in the same tool, for DEF and netlist export
PNR_SCRIPT = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
EQUIV_CMD = EQUIV_EXE=$(EQUIV_EXE) SYNTH_EXE=$(SYNTH_EXE) \
            EQUIV_RTL="$(RTL)" EQUIV_LIBS="$(SYNTH_LIBS)" \
            EQUIV_THREADS=$(THREADS) sh tools/eqcheck.sh
