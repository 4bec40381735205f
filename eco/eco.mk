# ==============================================================================
# eco.mk : metal-only ECO of release 1.4 on the frozen release 1.3 database
# ==============================================================================
# Release 1.3 is frozen: its RTL, testbench, models, design file and scripts
# stay as they are, so that make rebuilds its final database. The change is
# a set of patches applied to a copy under build/eco, and the layout change
# reconnects spare cells of the release database in metal alone
# (specification, section 16).

ECO_BUILD := $(BUILD)/eco
ECO_FLOW  := $(ECO_BUILD)/flow
ECO_ORFS  := $(ECO_BUILD)/orfs/results/sky130hd/mle/base
ECO_RTL   := $(RTL:%=$(ECO_BUILD)/%)

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# RTL, testbench, reference model and design file are copied and patched. The
# design file's paths then name the copy, so that the sign-off reads it from
# the project's root. A patch that is not there yet is left out.
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch eco/design.patch)
ECO_SOURCES := $(RTL) $(wildcard tb/*.sv tb/*.svh tb/models/*.v model/*) design.json

$(eval $(call stamp,$(ECO_BUILD)/copy.stamp,$(ECO_SOURCES) $(ECO_PATCHES)))

$(ECO_BUILD)/design.json $(ECO_RTL) &: $(ECO_BUILD)/copy.stamp
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $(ECO_BUILD)/model
	cp -r rtl tb model design.json $(ECO_BUILD)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_BUILD) < $$patch || exit 1; done
	sed -i -e 's#"\(rtl\|tb\|model\)/#"$(ECO_BUILD)/\1/#' -e 's#"tb"#"$(ECO_BUILD)/tb"#' $(ECO_BUILD)/design.json
	touch $(ECO_RTL) $(ECO_BUILD)/design.json

.PHONY: eco_copy eco_test eco_model eco_synth

eco_copy: $(ECO_BUILD)/design.json

# The ECO's design and bench checks, as the test target gives them for the
# frozen release
eco_test: $(ECO_BUILD)/design.json
	signoff run signoff/mle_eco.toml --only lock,design,bench --out $(BUILD)/signoff/eco_test

# Protocol and commit-pipeline models of the patched copy (outside CI)
eco_model: $(ECO_BUILD)/design.json
	$(MAKE) -f $(ECO_BUILD)/model/Makefile.model MODEL_DIR=$(ECO_BUILD)/model MODEL_OUT=$(ECO_BUILD)/model_runs

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# The patched RTL's netlist is the reference of the ECO's equivalence check.
# The layout change itself is mapped by hand onto the spare cells.
$(ECO_FLOW)/synth.v: RTL = $(ECO_RTL)
$(ECO_FLOW)/synth.v: $(ECO_BUILD)/design.json tools/synth.tcl $(FUNC_SDC) $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(@D)
	rm -rf $(ECO_FLOW)/stages
	$(SYNTH_CMD) $@ $(ECO_FLOW)/stages $(ECO_FLOW)/synth_area.rpt > $(ECO_FLOW)/synth.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/synth.log; exit 1; }

eco_synth: $(ECO_FLOW)/synth.v
