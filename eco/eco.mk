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

# ------------------------------------------------------------------------------
# Start database
# ------------------------------------------------------------------------------
# The ECO starts only from a database equal to that of release 1.3's release
# run: the checksums of its final DEF and netlist are those of that run.
$(ECO_BUILD)/start.check: $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v eco/release_1_3.sha256
	@mkdir -p $(@D)
	cd $(FLOW_OUT) && sha256sum -c $(abspath eco/release_1_3.sha256) > $(abspath $@).new \
	    || { cat $(abspath $@).new; echo "eco: FAIL the start database is not release 1.3's"; exit 1; }
	mv $@.new $@
	@cat $@

# ------------------------------------------------------------------------------
# Metal-only layout change
# ------------------------------------------------------------------------------
# The spare cells are reconnected in the start database, the changed nets are
# routed in a scratch session that holds every other net's wiring, and their
# routed entries are spliced into the start DEF, from which the ECO's database
# is read back with the marks that a DEF does not carry.
ECO_WORK := $(ECO_BUILD)/layout
ECO_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(CELL_LEF) $(SRAM_LEFS)
ECO_ROUTE_LAYERS := ECO_MIN_LAYER=met1 ECO_MAX_LAYER=met3

$(ECO_WORK)/connect.odb $(ECO_WORK)/connect.def $(ECO_WORK)/changed_nets.txt $(ECO_WORK)/held.txt &: \
        $(FLOW_OUT)/final.odb $(ECO_BUILD)/start.check eco/spare_patch.txt eco/eco_connect.tcl
	@mkdir -p $(ECO_WORK)
	ODB_IN=$(FLOW_OUT)/final.odb PATCH=eco/spare_patch.txt ODB_OUT=$(ECO_WORK)/connect.odb \
	    DEF_OUT=$(ECO_WORK)/connect.def CHANGED_NETS=$(ECO_WORK)/changed_nets.txt HELD_LIST=$(ECO_WORK)/held.txt \
	    $(PNR_SCRIPT) eco/eco_connect.tcl > $(ECO_WORK)/connect.log 2>&1 || { tail -20 $(ECO_WORK)/connect.log; exit 1; }
	@grep '^eco:' $(ECO_WORK)/connect.log

$(ECO_WORK)/route.def: $(ECO_WORK)/connect.odb $(ECO_WORK)/changed_nets.txt eco/eco_route.tcl
	env $(ECO_ROUTE_LAYERS) ODB_IN=$(ECO_WORK)/connect.odb CHANGED_NETS=$(ECO_WORK)/changed_nets.txt \
	    DRC_REPORT=$(ECO_WORK)/route_drc.rpt DEF_OUT=$@ \
	    $(PNR_SCRIPT) eco/eco_route.tcl > $(ECO_WORK)/route.log 2>&1 || { tail -20 $(ECO_WORK)/route.log; exit 1; }
	@grep '^eco_route:\|DRT-0199\|^Total wire length' $(ECO_WORK)/route.log | tail -6

$(ECO_WORK)/eco.def: $(ECO_WORK)/connect.def $(ECO_WORK)/route.def $(ECO_WORK)/changed_nets.txt eco/eco_splice.py
	python3 eco/eco_splice.py $(ECO_WORK)/connect.def $(ECO_WORK)/route.def $(ECO_WORK)/changed_nets.txt $@

$(ECO_WORK)/eco.odb: $(ECO_WORK)/eco.def $(ECO_WORK)/held.txt eco/eco_final.tcl $(ECO_LEFS)
	LEFS="$(ECO_LEFS)" DEF_IN=$< HELD_LIST=$(ECO_WORK)/held.txt ODB_OUT=$@ \
	    $(PNR_SCRIPT) eco/eco_final.tcl > $(ECO_WORK)/final.log 2>&1 || { tail -20 $(ECO_WORK)/final.log; exit 1; }
	@grep '^eco_final:' $(ECO_WORK)/final.log

# The flow's final report and GDS merge run on the ECO's database as on the
# release's, in a work folder of their own.
ECO_ORFS_CMD = $(ORFS_CMD) WORK_HOME=$(abspath $(ECO_BUILD)/orfs)

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef &: $(ECO_WORK)/eco.odb
	@mkdir -p $(ECO_ORFS) $(ECO_FLOW)
	cp $< $(ECO_ORFS)/6_1_fill.odb
	cp $(ORFS_OUT)/5_route.sdc $(ECO_ORFS)/5_route.sdc
	cp $(ORFS_OUT)/5_route.sdc $(ECO_ORFS)/6_1_fill.sdc
	$(ECO_ORFS_CMD) do-6_final.sdc do-6_report
	for ext in odb def v spef; do cp $(ECO_ORFS)/6_final.$$ext $(ECO_FLOW)/final.$$ext; done

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb
	$(ECO_ORFS_CMD) do-gds
	cp $(ECO_ORFS)/6_final.gds $@

.PHONY: eco_layout eco_final
eco_layout: $(ECO_WORK)/eco.odb
eco_final: $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds

# ------------------------------------------------------------------------------
# Masks that the ECO changes
# ------------------------------------------------------------------------------
.PHONY: eco_masks
eco_masks: $(FLOW_OUT)/final.gds $(ECO_FLOW)/final.gds
	$(PYTHON_EXE) flow/gds_layers.py $(FLOW_OUT)/final.gds $(ECO_FLOW)/final.gds | tee $(ECO_BUILD)/masks.txt
