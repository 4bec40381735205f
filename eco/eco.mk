# ==============================================================================
# eco.mk : link-up resend ECO on the frozen release database
# ==============================================================================

include tools/eco_tools.mk

ECO_BUILD := $(BUILD)/eco
ECO_FLOW  := $(ECO_BUILD)/flow
ECO_ORFS  := $(ECO_BUILD)/orfs/results/sky130hd/mle/base
ECO_RTL   := $(RTL:%=$(ECO_BUILD)/%)

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# RTL, testbench, reference model and design file are copied and patched. The
# design file's paths then name the copy, so the sign-off reads it from the
# project's root.
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch eco/design.patch
ECO_SOURCES := $(RTL) $(wildcard tb/*.sv tb/*.svh tb/models/*.v model/*.sv) design.json

$(eval $(call stamp,$(ECO_BUILD)/copy.stamp,$(ECO_SOURCES) $(ECO_PATCHES)))

$(ECO_BUILD)/design.json $(ECO_RTL) &: $(ECO_BUILD)/copy.stamp
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $(ECO_BUILD)/model
	cp -r rtl tb model design.json $(ECO_BUILD)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_BUILD) < $$patch || exit 1; done
	sed -i -e 's#"\(rtl\|tb\|model\)/#"$(ECO_BUILD)/\1/#' -e 's#"tb"#"$(ECO_BUILD)/tb"#' $(ECO_BUILD)/design.json
	touch $(ECO_RTL) $(ECO_BUILD)/design.json

eco_copy: $(ECO_BUILD)/design.json

# Protocol and commit-pipeline models of the patched copy (outside CI). The
# runs named r11 keep the rule of release 1.1 and must stop on their fault.
eco_model: $(ECO_BUILD)/design.json
	$(MAKE) -f $(ECO_BUILD)/model/Makefile.model MODEL_DIR=$(ECO_BUILD)/model MODEL_OUT=$(ECO_BUILD)/model_runs

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL and of the gate patch
# ------------------------------------------------------------------------------
# The patched RTL's netlist is the reference of the ECO's equivalence check.
# The gate patch holds only the logic that the change adds.
$(ECO_FLOW)/synth.v: RTL = $(ECO_RTL)
$(ECO_FLOW)/synth.v: $(ECO_BUILD)/design.json tools/synth.tcl $(FUNC_SDC) $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(@D)
	rm -rf $(ECO_FLOW)/stages
	$(SYNTH_CMD) $@ $(ECO_FLOW)/stages $(ECO_FLOW)/synth_area.rpt > $(ECO_FLOW)/synth.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/synth.log; exit 1; }

$(ECO_BUILD)/patch/patch.v: eco/mle_eco_patch.v tools/synth_patch.tcl
	@mkdir -p $(@D)
	$(PATCH_SYNTH_CMD) $@ $(@D)/area.rpt eco/mle_eco_patch.v mle_eco_patch > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -i "^area" $(@D)/area.rpt

$(ECO_BUILD)/patch/edit.tcl: $(ECO_BUILD)/patch/patch.v $(FLOW_OUT)/final.v eco/patch_edit.py
	python3 eco/patch_edit.py $< $(FLOW_OUT)/final.v $@

eco_synth: $(ECO_FLOW)/synth.v $(ECO_BUILD)/patch/edit.tcl

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The patch is placed in free sites with every start cell locked, its nets
# are routed, and repair rounds follow on the extracted wires. The first
# round's wider setup margin allows for routing.
ECO_LAYOUT_SETTINGS := ECO_PLACE_SETUP_MARGIN=0.5 ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.05 \
                       ECO_ROUNDS=4 ECO_TRUNK_PASSES=8 ECO_ANTENNA_MARGIN=5 SLEW_MARGIN=35 CAP_MARGIN=20 \
                       FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8"

$(ECO_BUILD)/eco.odb: $(FLOW_OUT)/final.odb $(ECO_BUILD)/patch/edit.tcl eco/eco_layout.tcl eco/eco.mk $(FUNC_SDC) $(SRAM_LIBS)
	env $(ECO_LAYOUT_SETTINGS) ODB_IN=$(FLOW_OUT)/final.odb ODB_OUT=$@ ECO_DIR=$(ECO_BUILD) \
	    EDIT_TCL=$(ECO_BUILD)/patch/edit.tcl SDC=$(FUNC_SDC) KIT_DIR=$(KIT_OUT) \
	    RC_RULES_SLOW=$(RC_DIR)/rules.openrcx.sky130A.max.calibre \
	    RC_RULES_FAST=$(RC_DIR)/rules.openrcx.sky130A.min.calibre \
	    $(PNR_SCRIPT) eco/eco_layout.tcl > $(ECO_BUILD)/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
	@grep '^eco' $(ECO_BUILD)/eco.log | grep -v 'start cell FILLER'

# The flow's final report and GDS merge run on the ECO's database as on the
# release's, in a work folder of their own.
ECO_ORFS_CMD = $(ORFS_CMD) WORK_HOME=$(abspath $(ECO_BUILD)/orfs)

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef &: $(ECO_BUILD)/eco.odb
	@mkdir -p $(ECO_ORFS) $(ECO_FLOW)
	cp $< $(ECO_ORFS)/6_1_fill.odb
	cp $(ORFS_OUT)/5_route.sdc $(ECO_ORFS)/5_route.sdc
	cp $(ORFS_OUT)/5_route.sdc $(ECO_ORFS)/6_1_fill.sdc
	$(ECO_ORFS_CMD) do-6_final.sdc do-6_report
	for ext in odb def v spef; do cp $(ECO_ORFS)/6_final.$$ext $(ECO_FLOW)/final.$$ext; done

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb
	$(ECO_ORFS_CMD) do-gds
	cp $(ECO_ORFS)/6_final.gds $@

eco_final: $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds

.PHONY: eco_copy eco_model eco_synth eco_final
