# ==============================================================================
# Makefile : build of the mle block
# ==============================================================================

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

BUILD    := build
FLOW_OUT := $(BUILD)/flow
KIT_OUT  := $(FLOW_OUT)/kit
ORFS_OUT := $(FLOW_OUT)/orfs/results/sky130hd/mle/base

RTL      := $(sort $(wildcard rtl/*.v))
FUNC_SDC := constraints/mle_func.sdc

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------
CELL_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS     := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(SRAMS:%=$(KIT_OUT)/%.lib)
SRAM_LEFS := $(SRAMS:%=$(KIT_OUT)/%.lef)

SYNTH_LIBS = $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(abspath $(SRAM_LIBS))
SYNTH_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
             $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
             $(abspath $(SRAM_LEFS))

include tools/tools.mk

.PHONY: all synth units floorplan place equiv check_floorplan kit clean FORCE
.DELETE_ON_ERROR:

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp changes only when the content of its inputs does, so a stage is
# redone after a real change and not after a checkout or a touch.
define stamp
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/macros.tcl \
                    flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl $(FUNC_SDC)
PLACE_INPUTS     := flow/config.mk flow/scan_stitch.tcl

$(eval $(call stamp,$(FLOW_OUT)/synth.stamp,$(RTL) tools/synth.tcl $(FUNC_SDC) $(SRAM_LIBS)))
$(eval $(call stamp,$(FLOW_OUT)/floorplan.stamp,$(FLOORPLAN_INPUTS) $(SRAM_LEFS)))
$(eval $(call stamp,$(FLOW_OUT)/place.stamp,$(PLACE_INPUTS)))

# ------------------------------------------------------------------------------
# Run-time copies of the SRAM views
# ------------------------------------------------------------------------------
# The address and mask pins lose their 0.04 ns transition limit, which no cell
# meets at the slow corner. The constraints hold them to the data limit.
$(KIT_OUT)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The kit's LEF has no antenna data, so input pins get a gate area for the
# router's antenna repair to work from.
$(KIT_OUT)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

kit: $(SRAM_LIBS) $(SRAM_LEFS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: $(FLOW_OUT)/synth.v

$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.stamp $(SRAM_LIBS) $(SRAM_LEFS)
	@test -n "$(RTL)" || { echo "no RTL in rtl/"; exit 1; }
	rm -rf $(FLOW_OUT)/stages
	$(SYNTH_CMD) $@ $(FLOW_OUT)/stages $(FLOW_OUT)/synth_area.rpt > $(FLOW_OUT)/synth.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/synth.log; exit 1; }
	@grep -i "area" $(FLOW_OUT)/synth_area.rpt | head -3

# Area by unit, from a run that keeps the module borders
units: $(FLOW_OUT)/units/synth_area.rpt

$(FLOW_OUT)/units/synth_area.rpt: $(FLOW_OUT)/synth.stamp $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(@D)
	SYNTH_BY_UNIT=1 $(SYNTH_CMD) $(@D)/synth.v $(@D)/stages $@ > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------
# The flow's own timestamps are bypassed: each stage group is forced once its
# stamp or its input database has changed.
export SYNTH_NETLIST_FILES := $(abspath $(FLOW_OUT)/synth.v)
export WORK_HOME           := $(abspath $(FLOW_OUT)/orfs)

FLOOR_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
FLOOR_ODBS   := $(FLOOR_STAGES:%=$(FLOW_OUT)/%.odb)
PLACE_ODBS   := $(PLACE_STAGES:%=$(FLOW_OUT)/%.odb)

floorplan: $(FLOOR_ODBS:.odb=.def)

$(FLOOR_ODBS) &: $(FLOW_OUT)/synth.v $(FLOW_OUT)/floorplan.stamp
	@mkdir -p $(ORFS_OUT)
	cp $< $(ORFS_OUT)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_OUT)/1_2_yosys.sdc
	$(ORFS_CMD) do-1_synth do-floorplan
	for stage in $(FLOOR_STAGES); do cp $(ORFS_OUT)/$$stage.odb $(FLOW_OUT)/; done

place: $(PLACE_ODBS:.odb=.def) $(FLOW_OUT)/3_place.v

$(PLACE_ODBS) &: $(FLOW_OUT)/2_4_floorplan_pdn.odb $(FLOW_OUT)/place.stamp
	$(ORFS_CMD) do-2_floorplan do-2_floorplan.sdc do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
	for stage in $(PLACE_STAGES); do cp $(ORFS_OUT)/$$stage.odb $(FLOW_OUT)/; done

# Every saved database also gets a DEF, which other tools can read, and the
# last one a netlist for the equivalence check.
$(FLOW_OUT)/%.def: $(FLOW_OUT)/%.odb
	ODB=$< DEF=$@ $(PNR_SCRIPT) flow/export.tcl > $(@:.def=.export.log) 2>&1 \
	    || { tail -5 $(@:.def=.export.log); exit 1; }

$(FLOW_OUT)/3_place.v: $(FLOW_OUT)/3_5_place_dp.odb
	ODB=$< VERILOG=$@ $(PNR_SCRIPT) flow/export.tcl > $(@:.v=.export.log) 2>&1 \
	    || { tail -5 $(@:.v=.export.log); exit 1; }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# The check takes its targets from the flow settings.
CHECK_SETTINGS = $(shell sed -n 's/^export \(START_UTILIZATION\|MAX_ROUTING_LAYER\|MACRO_KEEPOUT\|SCAN_CHAINS\) *= *\(.*\)$$/\1=\2/p' flow/config.mk)

check_floorplan: $(FLOW_OUT)/3_5_place_dp.def
	env $(CHECK_SETTINGS) ODB=$(FLOW_OUT)/3_5_place_dp.odb $(PNR_SCRIPT) flow/check_floorplan.tcl

equiv: $(FLOW_OUT)/3_place.v $(FLOW_OUT)/synth.v
	$(EQUIV_CMD) $(FLOW_OUT)/3_place.v $(FLOW_OUT)/stages $(FLOW_OUT)/equiv

clean:
	rm -rf $(FLOW_OUT)

FORCE:

# ------------------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------------------
.PHONY: test ci model

test:
	signoff run signoff/mle.toml --only lock,design,bench --out $(BUILD)/signoff/test

ci:
	bash scripts/ci.sh

model:
	$(MAKE) -f model/Makefile.model

# ------------------------------------------------------------------------------
# Clock trees, routing and GDS
# ------------------------------------------------------------------------------
.PHONY: cts grt route final gds

CTS_INPUTS := flow/config.mk flow/cts.tcl flow/post_cts.tcl tools/tools.mk
GRT_INPUTS := flow/config.mk flow/route.tcl flow/antenna.tcl

$(eval $(call stamp,$(FLOW_OUT)/cts.stamp,$(CTS_INPUTS)))
$(eval $(call stamp,$(FLOW_OUT)/grt.stamp,$(GRT_INPUTS)))

cts: $(FLOW_OUT)/4_1_cts.def

$(FLOW_OUT)/4_1_cts.odb: $(FLOW_OUT)/3_5_place_dp.odb $(FLOW_OUT)/cts.stamp
	$(ORFS_CMD) do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	cp $(ORFS_OUT)/4_1_cts.odb $@

# Global routing is judged before the detailed route is started.
grt: $(FLOW_OUT)/5_1_grt.def

$(FLOW_OUT)/5_1_grt.odb: $(FLOW_OUT)/4_1_cts.odb $(FLOW_OUT)/grt.stamp
	$(ORFS_CMD) do-5_1_grt
	cp $(ORFS_OUT)/5_1_grt.odb $@

ROUTE_STAGES := 5_2_route 5_3_fillcell
ROUTE_ODBS   := $(ROUTE_STAGES:%=$(FLOW_OUT)/%.odb)

route: $(ROUTE_ODBS:.odb=.def)

$(ROUTE_ODBS) &: $(FLOW_OUT)/5_1_grt.odb
	$(ORFS_CMD) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	for stage in $(ROUTE_STAGES); do cp $(ORFS_OUT)/$$stage.odb $(FLOW_OUT)/; done

# The final database, DEF and netlist, as the sign-off reads them, and the
# parasitics that the flow extracted from it
FINAL_FILES := $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v $(FLOW_OUT)/final.spef

final: $(FINAL_FILES) $(FLOW_OUT)/final.gds

$(FINAL_FILES) &: $(FLOW_OUT)/5_3_fillcell.odb
	$(ORFS_CMD) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	for ext in odb def v spef; do cp $(ORFS_OUT)/6_final.$$ext $(FLOW_OUT)/final.$$ext; done

gds: $(FLOW_OUT)/final.gds

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.odb
	$(ORFS_CMD) do-gds
	cp $(ORFS_OUT)/6_final.gds $@

# ------------------------------------------------------------------------------
# Checks of the routed design
# ------------------------------------------------------------------------------
# The checks judge whichever routed database is there and never start the
# flow. CHECK_ODB and CHECK_SPEF can name another run's files.
.PHONY: checks clock_report trunk_check hold_share

CHECK_ODB  ?= $(FLOW_OUT)/final.odb
CHECK_SPEF ?= $(FLOW_OUT)/final.spef

SKEW_LIMIT       := 0.6
INSERTION_LIMIT  := 3.5
HOLD_SHARE_LIMIT := 8

checks: clock_report trunk_check hold_share

# Each corner runs in a session of its own, and both are reported before
# the target fails on either.
clock_report: $(SRAM_LIBS)
	@status=0; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    CORNER=$$corner ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) SDC=$(FUNC_SDC) KIT_DIR=$(KIT_OUT) \
	    SKEW_LIMIT=$(SKEW_LIMIT) INSERTION_LIMIT=$(INSERTION_LIMIT) \
	    $(PNR_SCRIPT) flow/check_clocks.tcl || status=1; \
	done; \
	exit $$status

trunk_check:
	ODB=$(CHECK_ODB) $(PNR_SCRIPT) flow/check_trunks.tcl

hold_share:
	ODB=$(CHECK_ODB) HOLD_SHARE_LIMIT=$(HOLD_SHARE_LIMIT) $(PNR_SCRIPT) flow/check_hold_share.tcl
