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
CELL_LEF  := $(KIT_OUT)/sky130_fd_sc_hd_merged.lef

SYNTH_LIBS = $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(abspath $(SRAM_LIBS))
SYNTH_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
             $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
             $(abspath $(SRAM_LEFS))

include tools/tools.mk

# The flow reads the run-time copy of the cell LEF. The platform sets it
# after the design's settings, so it is given on the command line.
ORFS_CMD += SC_LEF=$(abspath $(CELL_LEF))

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
                    flow/tapcell.tcl flow/spare_cells.tcl flow/pdn.tcl flow/scan_swap.tcl $(FUNC_SDC)
PLACE_INPUTS     := flow/config.mk flow/scan_stitch.tcl flow/draw_flops.tcl flow/clock_groups.tcl

$(eval $(call stamp,$(FLOW_OUT)/synth.stamp,$(RTL) tools/synth.tcl $(FUNC_SDC) $(SRAM_LIBS)))
$(eval $(call stamp,$(FLOW_OUT)/floorplan.stamp,$(FLOORPLAN_INPUTS) $(SRAM_LEFS) $(CELL_LEF)))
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

# The standard-cell LEF gets the contacts that the cells' layout holds and
# the LEF leaves out.
$(CELL_LEF): $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef flow/cell_lef.py
	@mkdir -p $(@D)
	python3 flow/cell_lef.py $< $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

kit: $(SRAM_LIBS) $(SRAM_LEFS) $(CELL_LEF)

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
# Long testbench runs and mutant proofs
# ------------------------------------------------------------------------------
# Runs of the top-level testbench kept out of the sign-off runs. gen_wrap
# takes about a minute, short_resets a few seconds. PATCH names a patch from
# tests/mutants/, applied to a copy of the RTL first, so that a run can be
# seen to fail. A run passes only on its own PASS line.
.PHONY: gen_wrap short_resets mutant_equiv

LONG_OUT               = $(BUILD)/long_runs/$@
LONG_SEED_gen_wrap     := 12
LONG_SEED_short_resets := 11
BENCH_SOURCES          := model/mle_ref_pkg.sv tb/mle_partner.sv tb/mle_axi_mem.sv tb/mle_tb.sv

gen_wrap short_resets:
	rm -rf $(LONG_OUT)
	mkdir -p $(LONG_OUT)
	cp -r rtl $(LONG_OUT)/rtl
	$(if $(PATCH),patch -s -d $(LONG_OUT) -p0 < $(PATCH))
	@timeout 1800 $(BENCH_SIM_CMD) $(SRAM_MODELS) $(RTL:%=$(LONG_OUT)/%) $(BENCH_SOURCES) \
	    +test=$@ +seed=$(LONG_SEED_$@) +period_ns=12.5 > $(LONG_OUT)/run.log 2>&1; \
	grep -E 'PHASE|ERROR|BENCH|indices' $(LONG_OUT)/run.log | tail -12; \
	grep -q '^BENCH PASS$$' $(LONG_OUT)/run.log || { echo "$@: FAIL, see $(LONG_OUT)/run.log"; exit 1; }

# Runs of the top-level testbench beyond the sign-off's twelve, each a few
# seconds long, passing on its own PASS line. The clock-crossing runs read
# probes inside the design, which hold in RTL simulation alone, so they stay
# out of the sign-off runs, which are repeated on netlists.
.PHONY: stress_runs cdc_runs

STRESS_RUNS := rx_flow_burst:13 rx_flow_hold:14 rx_flow_cpl:15 rx_flow_credit:16 rx_flow_lr:17 \
               late_writes:22 fair_start:23 retry_lowered:24 reg_reset_counts:25
CDC_RUNS    := gray_release:21 reg_reset_skew:22 link_reset_pinned:23 core_reset_sending:24

# $(1) output folder, $(2) runs as NAME:SEED, $(3) simulator options
define bench_runs
@rm -rf $(1)
@mkdir -p $(1)
@failed=0; \
for entry in $(2); do \
    run=$${entry%%:*}; \
    log=$(1)/$$run.log; \
    timeout 600 $(BENCH_SIM_CMD) $(3) $(SRAM_MODELS) $(RTL) $(BENCH_SOURCES) \
        +test=$$run +seed=$${entry##*:} +period_ns=12.5 > $$log 2>&1; \
    if grep -q '^BENCH PASS$$' $$log; then echo "$$run: PASS"; \
    else echo "$$run: FAIL, see $$log"; grep -E '] ERROR |BENCH FAIL' $$log | head -3; failed=1; fi; \
done; \
exit $$failed
endef

stress_runs:
	$(call bench_runs,$(BUILD)/stress_runs,$(STRESS_RUNS),)

cdc_runs:
	$(call bench_runs,$(BUILD)/cdc_runs,$(CDC_RUNS),-DMLE_CDC_PROBES)

# The late RESTART_ACK of the restart rule (specification, section 6.7). It
# fails until that case is closed, and stays in as a listed miss.
.PHONY: restart_late_ack

LONG_SEED_restart_late_ack := 13

restart_late_ack:
	rm -rf $(LONG_OUT)
	mkdir -p $(LONG_OUT)
	@timeout 600 $(BENCH_SIM_CMD) $(SRAM_MODELS) $(RTL) $(BENCH_SOURCES) \
	    +test=$@ +seed=$(LONG_SEED_$@) +period_ns=12.5 > $(LONG_OUT)/run.log 2>&1; \
	grep -E 'PHASE|ERROR|BENCH' $(LONG_OUT)/run.log | tail -12; \
	grep -q '^BENCH PASS$$' $(LONG_OUT)/run.log || { echo "$@: FAIL, see $(LONG_OUT)/run.log"; exit 1; }

# The changed copy is synthesized and proved against the RTL from reset.
MUTANT_OUT := $(BUILD)/mutant_equiv

mutant_equiv: $(SRAM_LIBS) $(SRAM_LEFS)
	@test -n "$(PATCH)" || { echo "mutant_equiv: FAIL, no PATCH given"; exit 1; }
	rm -rf $(MUTANT_OUT)
	mkdir -p $(MUTANT_OUT)
	cp -r rtl $(MUTANT_OUT)/rtl
	patch -s -d $(MUTANT_OUT) -p0 < $(PATCH)
	$(MUTANT_EQUIV_CMD) $(MUTANT_OUT)/rtl $(MUTANT_OUT)/work

# A hand mutant against the testbench runs of the design file, or those
# given as TEST:SEED in MUTANT_RUNS. Every run is made, so that the result
# names each run that kills it. A run that ends without a BENCH verdict
# fails the target, and a surviving mutant fails it too. PATCH=none runs the
# unchanged copy, which fails the target unless it passes every run.
#
# Each run starts in the mutant's folder, where tb and model are links to
# the project's own.
.PHONY: mutant_run mutant_table

MUTANT_FROM    = .
MUTANT_DESIGN  = $(MUTANT_FROM)/design.json
MUTANT_RUN_OUT = $(BUILD)/mutants/$(basename $(notdir $(PATCH)))

MUTANT_RUNS  ?= $(shell python3 -c "import json; print(' '.join(a.replace('+test=', '').replace(' +seed=', ':') for a in json.load(open('$(MUTANT_DESIGN)'))['bench']['plusargs']))")
MUTANT_FILES  = python3 -c "import json, os; d = json.load(open('$(MUTANT_DESIGN)')); print(' '.join(os.path.relpath(f, '$(MUTANT_FROM)') for f in $(1)))"
MUTANT_RTL    = $(shell $(call MUTANT_FILES,d['files']))
MUTANT_BENCH  = $(shell $(call MUTANT_FILES,d['bench']['files']))

mutant_run:
	@test -n "$(PATCH)" || { echo "mutant_run: FAIL, no PATCH given"; exit 1; }
	rm -rf $(MUTANT_RUN_OUT)
	mkdir -p $(MUTANT_RUN_OUT)
	cp -r $(MUTANT_FROM)/rtl $(MUTANT_RUN_OUT)/rtl
	ln -s $(abspath $(MUTANT_FROM)/tb) $(MUTANT_RUN_OUT)/tb
	ln -s $(abspath $(MUTANT_FROM)/model) $(MUTANT_RUN_OUT)/model
	ln -s $(abspath tests) $(MUTANT_RUN_OUT)/tests
	$(if $(filter none,$(PATCH)),,patch -s -d $(MUTANT_RUN_OUT) -p0 < $(PATCH))
	@killers=""; errors=""; \
	for run in $(MUTANT_RUNS); do \
	    test=$${run%:*}; seed=$${run#*:}; log=$(MUTANT_RUN_OUT)/$$test.log; \
	    ( cd $(MUTANT_RUN_OUT) && timeout 900 $(BENCH_SIM_CMD) $(SRAM_MODELS) $(MUTANT_RTL) $(MUTANT_BENCH) \
	        +test=$$test +seed=$$seed +period_ns=12.5 ) > $$log 2>&1; \
	    if grep -q '^BENCH PASS$$' $$log; then verdict=pass; \
	    elif grep -q 'BENCH FAIL' $$log; then verdict=killed; killers="$$killers $$test"; \
	    else verdict=error; errors="$$errors $$test"; fi; \
	    echo "$$run $$verdict $$(grep -m1 -E ' ERROR |BENCH FAIL' $$log | cut -c1-160)"; \
	done > $(MUTANT_RUN_OUT)/runs.txt; \
	cat $(MUTANT_RUN_OUT)/runs.txt; \
	if [ -n "$$errors" ]; then echo "mutant_run $(notdir $(PATCH)): FAIL, no verdict from$$errors"; exit 1; \
	elif [ "$(PATCH)" = none ]; then \
	    if [ -n "$$killers" ]; then echo "mutant_run none: FAIL, the unchanged copy fails$$killers"; exit 1; fi; \
	    echo "mutant_run none: the unchanged copy passes $(words $(MUTANT_RUNS)) runs"; \
	elif [ -n "$$killers" ]; then echo "mutant_run $(notdir $(PATCH)): killed by$$killers"; \
	else echo "mutant_run $(notdir $(PATCH)): survived $(words $(MUTANT_RUNS)) runs"; exit 1; fi

# Every hand mutant of one rule, two at a time, into one table: GROUP=linkup
# for the link-up resend, GROUP=restart for the restart rule.
GROUP ?= linkup

mutant_table:
	GROUP=$(GROUP) sh tests/mutants/run_all.sh $(BUILD)/mutants/$(GROUP)/table.txt

# A hand mutant against the unit testbench of its unit,
# for cases that the top-level runs cannot place to the cycle. The mutant is
# killed by the testbench's FAIL line, and a PASS line means it survived.
# PATCH=none runs the unchanged copy, which must pass.
.PHONY: mutant_unit_run

MUTANT_UNIT_TB      ?= tests/unit/mle_rtx_tb.sv
MUTANT_UNIT_RUN_OUT  = $(BUILD)/mutant_unit_runs/$(basename $(notdir $(PATCH)))

mutant_unit_run:
	@test -n "$(PATCH)" || { echo "mutant_unit_run: FAIL, no PATCH given"; exit 1; }
	rm -rf $(MUTANT_UNIT_RUN_OUT)
	mkdir -p $(MUTANT_UNIT_RUN_OUT)
	cp -r $(MUTANT_FROM)/rtl $(MUTANT_UNIT_RUN_OUT)/rtl
	$(if $(filter none,$(PATCH)),,patch -s -d $(MUTANT_UNIT_RUN_OUT) -p0 < $(PATCH))
	@log=$(MUTANT_UNIT_RUN_OUT)/run.log; \
	timeout 300 $(UNIT_SIM_CMD) $(wildcard $(MUTANT_FROM)/tb/models/*.v) \
	    $(MUTANT_RTL:%=$(MUTANT_UNIT_RUN_OUT)/%) $(MUTANT_UNIT_TB) > $$log 2>&1; \
	grep -E 'ERROR|^PASS|FAIL' $$log | head -5; \
	if [ "$(PATCH)" = none ]; then \
	    grep -q '^PASS ' $$log || { echo "mutant_unit_run none: FAIL, the unchanged copy fails"; exit 1; }; \
	    echo "mutant_unit_run none: the unchanged copy passes $(notdir $(MUTANT_UNIT_TB))"; \
	elif grep -q '^PASS ' $$log; then echo "mutant_unit_run $(notdir $(PATCH)): survived $(notdir $(MUTANT_UNIT_TB))"; exit 1; \
	elif grep -q 'FAIL ' $$log; then echo "mutant_unit_run $(notdir $(PATCH)): killed by $(notdir $(MUTANT_UNIT_TB))"; \
	else echo "mutant_unit_run $(notdir $(PATCH)): FAIL, no verdict, see $$log"; exit 1; fi

# One unit of the changed copy against the same unit of the RTL. The unit's other inputs are free, so a proof holds in the block,
# while a difference may need inputs that the block never gives.
.PHONY: mutant_equiv_unit

MUTANT_UNIT       ?= mle_rtx
MUTANT_UNIT_FILES ?= mle_rtx.v mle_sync.v
MUTANT_UNIT_CLOCK ?= clk
MUTANT_UNIT_RESET ?= rst_n
MUTANT_UNIT_OUT    = $(BUILD)/mutant_unit/$(basename $(notdir $(PATCH)))

mutant_equiv_unit: $(SRAM_LIBS)
	@test -n "$(PATCH)" || { echo "mutant_equiv_unit: FAIL, no PATCH given"; exit 1; }
	rm -rf $(MUTANT_UNIT_OUT)
	mkdir -p $(MUTANT_UNIT_OUT)
	cp -r $(MUTANT_FROM)/rtl $(MUTANT_UNIT_OUT)/rtl
	patch -s -d $(MUTANT_UNIT_OUT) -p0 < $(PATCH)
	EQUIV_UNIT=$(MUTANT_UNIT) EQUIV_UNIT_RTL="$(MUTANT_UNIT_FILES:%=$(MUTANT_FROM)/rtl/%)" \
	    EQUIV_UNIT_CLOCK=$(MUTANT_UNIT_CLOCK) EQUIV_UNIT_RESET=$(MUTANT_UNIT_RESET) \
	    $(UNIT_EQUIV_CMD) $(MUTANT_UNIT_OUT)/rtl $(MUTANT_UNIT_OUT)/work

# Routed wiring of two layouts, net by net, and how far from the new and
# changed cells the router changed other nets. A database is written out as
# DEF first.
.PHONY: eco_route_diff

ROUTE_DIFF_OUT := $(BUILD)/eco_route_diff
ROUTE_DIFF_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
route_diff_def  = $(if $(filter %.odb,$(1)),$(ROUTE_DIFF_OUT)/$(2).def,$(1))

eco_route_diff:
	@test -n "$(OLD)" -a -n "$(NEW)" || { echo "eco_route_diff: FAIL, give OLD and NEW"; exit 1; }
	mkdir -p $(ROUTE_DIFF_OUT)
	$(if $(filter %.odb,$(OLD)),ODB=$(OLD) DEF=$(ROUTE_DIFF_OUT)/old.def $(PNR_SCRIPT) flow/export.tcl > $(ROUTE_DIFF_OUT)/old.log 2>&1)
	$(if $(filter %.odb,$(NEW)),ODB=$(NEW) DEF=$(ROUTE_DIFF_OUT)/new.def $(PNR_SCRIPT) flow/export.tcl > $(ROUTE_DIFF_OUT)/new.log 2>&1)
	python3 flow/route_diff.py $(call route_diff_def,$(OLD),old) $(call route_diff_def,$(NEW),new) \
	    --lef $(ROUTE_DIFF_LEF) > $(ROUTE_DIFF_OUT)/report.txt; \
	status=$$?; cat $(ROUTE_DIFF_OUT)/report.txt; exit $$status

# ------------------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------------------
# The design starts from X with idle neighbours, and its control outputs are
# judged in reset and after release. The netlist is copied first, because the
# flow may rewrite it during the run.
.PHONY: reset_sim reset_sim_rtl reset_sim_netlist reset_sim_bad

NETLIST ?= $(FLOW_OUT)/final.v

RESET_OUT       := $(BUILD)/reset_sim
RESET_TB        := tests/reset/mle_reset_tb.sv
RESET_NAME      := $(basename $(notdir $(NETLIST)))
RESET_NETLIST   := $(RESET_OUT)/$(RESET_NAME).v
RESET_BAD_RTL   := $(RTL:rtl/%=$(RESET_OUT)/bad_rtl/%)
RESET_SIM_LIMIT := 900
SRAM_MODELS     := $(sort $(wildcard tb/models/*.v))
CELL_MODELS     := $(CELL_DIR)/verilog/primitives.v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v

# A run passes only on a clean exit with the testbench's own PASS line, so a
# run that stops early, times out or checks nothing fails. The arguments are
# the run's name and its design sources.
define reset_sim_run
( start=$$(date +%s); status=0; \
  timeout $(RESET_SIM_LIMIT) $(RESET_SIM_CMD) $(RESET_TB) $(2) $(SRAM_MODELS) \
      > $(RESET_OUT)/$(1).log 2>&1 || status=$$?; \
  grep 'reset_sim:' $(RESET_OUT)/$(1).log; \
  echo "reset_sim $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
  [ $$status -eq 0 ] && grep -q '^reset_sim: PASS$$' $(RESET_OUT)/$(1).log )
endef

reset_sim:
	@status=0; \
	$(MAKE) --no-print-directory reset_sim_rtl || status=1; \
	$(MAKE) --no-print-directory reset_sim_netlist || status=1; \
	exit $$status

reset_sim_rtl:
	@mkdir -p $(RESET_OUT)
	@$(call reset_sim_run,rtl,$(RTL)) || { echo "reset_sim rtl: FAILED, see $(RESET_OUT)/rtl.log"; exit 1; }

reset_sim_netlist:
	@test -f $(NETLIST) || { echo "reset_sim netlist: FAILED, $(NETLIST) does not exist"; exit 1; }
	@mkdir -p $(RESET_OUT)
	cp $(NETLIST) $(RESET_NETLIST)
	@$(call reset_sim_run,$(RESET_NAME),$(RESET_NETLIST)) \
	    || { echo "reset_sim $(RESET_NAME): FAILED, see $(RESET_OUT)/$(RESET_NAME).log"; exit 1; }

# The RTL copy lacks one register reset and must fail on that output.
reset_sim_bad:
	@mkdir -p $(RESET_OUT)
	sh tests/reset/drop_reset.sh rtl $(RESET_OUT)/bad_rtl
	@$(call reset_sim_run,bad_rtl,$(RESET_BAD_RTL)) && { echo "reset_sim_bad: FAILED, the bad copy passed"; exit 1; }; \
	grep -q 'reset_sim: lite_awready is unknown' $(RESET_OUT)/bad_rtl.log \
	    && grep -q 'reset_sim: FAIL$$' $(RESET_OUT)/bad_rtl.log \
	    || { echo "reset_sim_bad: FAILED, the bad copy did not fail on lite_awready"; exit 1; }; \
	echo "reset_sim_bad: passed, the bad copy failed on lite_awready"

# ------------------------------------------------------------------------------
# Clock trees, routing and GDS
# ------------------------------------------------------------------------------
.PHONY: cts grt route final gds

CTS_INPUTS := flow/config.mk flow/cts.tcl flow/clock_tree.tcl flow/clock_groups.tcl flow/post_cts.tcl tools/tools.mk
GRT_INPUTS := flow/config.mk flow/route.tcl flow/antenna.tcl tools/trunk_layers.tcl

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

route: $(FLOW_OUT)/5_2_route.odb $(FLOW_OUT)/5_3_fillcell.def

$(FLOW_OUT)/5_2_route.odb: $(FLOW_OUT)/5_1_grt.odb
	$(ORFS_CMD) do-5_2_route
	cp $(ORFS_OUT)/5_2_route.odb $@

# ECO on the routed database: repairs against the extracted parasitics of
# each corner, incremental global and detailed routing of the changed nets.
# Its database takes the place of the route stage's, which the fill stage
# reads.
.PHONY: eco

ECO_OUT    := $(FLOW_OUT)/eco
ECO_INPUTS := flow/config.mk flow/eco.tcl $(FUNC_SDC)
RC_DIR     := $(PDK_ROOT)/sky130A/libs.tech/openlane
ECO_SETTINGS = $(shell sed -n 's/^export \(ECO_[A-Z_]*\|SLEW_MARGIN\|CAP_MARGIN\) *= *\(.*\)$$/\1=\2/p' flow/config.mk)

$(eval $(call stamp,$(FLOW_OUT)/eco.stamp,$(ECO_INPUTS)))

eco: $(FLOW_OUT)/5_4_eco.odb

$(FLOW_OUT)/5_4_eco.odb: $(FLOW_OUT)/5_2_route.odb $(FLOW_OUT)/eco.stamp $(SRAM_LIBS)
	@mkdir -p $(ECO_OUT)
	env $(ECO_SETTINGS) ODB_IN=$< ODB_OUT=$@ ECO_DIR=$(ECO_OUT) SDC=$(FUNC_SDC) KIT_DIR=$(KIT_OUT) \
	    RC_RULES_SLOW=$(RC_DIR)/rules.openrcx.sky130A.max.calibre \
	    RC_RULES_FAST=$(RC_DIR)/rules.openrcx.sky130A.min.calibre \
	    $(PNR_SCRIPT) flow/eco.tcl > $(ECO_OUT)/eco.log 2>&1 || { tail -20 $(ECO_OUT)/eco.log; exit 1; }
	@grep '^eco' $(ECO_OUT)/eco.log

$(FLOW_OUT)/5_3_fillcell.odb: $(FLOW_OUT)/5_4_eco.odb
	cp $< $(ORFS_OUT)/5_2_route.odb
	$(ORFS_CMD) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_OUT)/5_3_fillcell.odb $@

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

# The committed pictures of the routed layout, drawn from the final DEF
.PHONY: picture picture_units picture_clock picture_spares

PICTURE_DEF ?= $(FLOW_OUT)/final.def
PICTURE_OUT := $(BUILD)/pictures
PYTHON_EXE  ?= python3

picture: $(PICTURE_DEF) $(SRAM_LEFS)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_OUT) DEF=$(PICTURE_DEF) PNG=runs/mle_routed.png \
	    openroad -no_splash -exit flow/picture.tcl

picture_units: $(PICTURE_DEF) $(SRAM_LEFS)
	KIT_DIR=$(KIT_OUT) DEF=$(PICTURE_DEF) PNG=runs/mle_units.png COMMIT=$$(git describe --always --dirty) \
	    $(PYTHON_EXE) flow/picture_units.py

# The spare cells are highlighted over the placed cells. Display settings
# take effect only in a started GUI, so it is started offscreen.
picture_spares: $(PICTURE_DEF) $(SRAM_LEFS)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_OUT) DEF=$(PICTURE_DEF) PNG=runs/mle_spare_cells.png \
	    openroad -gui -no_splash flow/picture_spares.tcl

# The trunk is found by a walk through the database from the port, and its
# wires are then drawn from the DEF.
picture_clock: $(PICTURE_DEF) $(SRAM_LEFS)
	@mkdir -p $(PICTURE_OUT)
	KIT_DIR=$(KIT_OUT) DEF=$(PICTURE_DEF) TREE=$(PICTURE_OUT)/clock_trunk.txt \
	    openroad -no_splash -exit flow/clock_trunk.tcl
	KIT_DIR=$(KIT_OUT) DEF=$(PICTURE_DEF) TREE=$(PICTURE_OUT)/clock_trunk.txt PNG=runs/mle_clock_tree.png \
	    $(PYTHON_EXE) flow/picture_clock.py

# ------------------------------------------------------------------------------
# Checks of the routed design
# ------------------------------------------------------------------------------
# The checks judge whichever routed database is there and never start the
# flow. CHECK_ODB and CHECK_SPEF can name another run's files.
.PHONY: checks clock_report trunk_check hold_share utilization spare_check spare_check_bad

CHECK_ODB  ?= $(FLOW_OUT)/final.odb
CHECK_SPEF ?= $(FLOW_OUT)/final.spef

SKEW_LIMIT       := 0.6
INSERTION_LIMIT  := 3.5
HOLD_SHARE_LIMIT := 8

# Every check runs and reports before the target fails on any of them.
checks:
	@status=0; \
	for check in clock_report trunk_check hold_share utilization spare_check; do \
	    $(MAKE) --no-print-directory $$check || { echo "$$check: FAILED"; status=1; }; \
	done; \
	exit $$status

# Each corner runs in a session of its own with its own extraction, the
# kit's maximum RC at the slow corner and its minimum at the fast one, and
# both are reported before the target fails on either. The flow's single
# extraction read the slow corner's latest sink 0.37 ns early.
CLOCK_SPEF_DIR ?= $(BUILD)/views

clock_report: $(SRAM_LIBS)
	@status=0; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    CORNER=$$corner ODB=$(CHECK_ODB) SPEF=$(CLOCK_SPEF_DIR)/mle_$$corner.spef SDC=$(FUNC_SDC) KIT_DIR=$(KIT_OUT) \
	    SKEW_LIMIT=$(SKEW_LIMIT) INSERTION_LIMIT=$(INSERTION_LIMIT) \
	    $(PNR_SCRIPT) flow/check_clocks.tcl || status=1; \
	done; \
	exit $$status

trunk_check:
	ODB=$(CHECK_ODB) $(PNR_SCRIPT) flow/check_trunks.tcl

# The same check, listing every off-rule segment with what lies beside it
trunk_jogs:
	TRUNK_JOGS=1 ODB=$(CHECK_ODB) $(PNR_SCRIPT) flow/check_trunks.tcl || true

# Slew of every core clock stage above the taps at ss, from a SPEF of the
# slow corner, against the specification's stage limit. The bad run weakens
# one head and must fail on it.
HEAD_SPEF        ?= $(CLOCK_SPEF_DIR)/mle_ss_100C_1v60.spef
STAGE_SLEW_LIMIT := 0.45
WEAK_STAGE       := clk_core_north_east_head1

head_slew: $(SRAM_LIBS)
	ODB=$(CHECK_ODB) SPEF=$(HEAD_SPEF) SDC=$(FUNC_SDC) KIT_DIR=$(KIT_OUT) STAGE_SLEW_LIMIT=$(STAGE_SLEW_LIMIT) \
	    $(PNR_SCRIPT) flow/report_head_slew.tcl | grep -E '^(stage|clk_core|weakened)'

head_slew_bad: $(SRAM_LIBS)
	@mkdir -p $(BUILD)/checks
	@if ODB=$(CHECK_ODB) SPEF=$(HEAD_SPEF) SDC=$(FUNC_SDC) KIT_DIR=$(KIT_OUT) STAGE_SLEW_LIMIT=$(STAGE_SLEW_LIMIT) \
	    WEAK_STAGE=$(WEAK_STAGE) $(PNR_SCRIPT) flow/report_head_slew.tcl > $(BUILD)/checks/head_slew_bad.log 2>&1; then \
	    echo "head_slew_bad: FAIL, the weakened stage passed"; exit 1; fi
	@grep -E '^$(WEAK_STAGE) .* over$$' $(BUILD)/checks/head_slew_bad.log \
	    && grep -q '^clk_core stage slew at ss: FAIL' $(BUILD)/checks/head_slew_bad.log \
	    || { echo "head_slew_bad: FAIL, the run did not fail on $(WEAK_STAGE)"; exit 1; }
	@echo "head_slew_bad: PASS, the weakened $(WEAK_STAGE) failed as it must"

# Stage table of the latest clk_core sink, and the budget it is held to
.PHONY: clock_path clock_budget trunk_jogs head_slew head_slew_bad

clock_path: $(SRAM_LIBS)
	ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) SDC=$(FUNC_SDC) KIT_DIR=$(KIT_OUT) \
	    $(PNR_SCRIPT) flow/report_clock_path.tcl

clock_budget:
	python3 flow/clock_budget.py $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    --power-liberty $(CELL_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# ------------------------------------------------------------------------------
# Clock network power
# ------------------------------------------------------------------------------
# clock_power judges a tree on the tree stage's database with placement
# parasitics and the workload's enable activity of each clock gate.
# clock_power_signoff tabulates the sign-off's own instance power of the
# final layout. gate_activity renews the activity table from a sign-off run.
.PHONY: clock_power clock_power_signoff gate_activity

POWER_ODB       ?= $(FLOW_OUT)/4_1_cts.odb
POWER_OUT       := $(BUILD)/power
SIGNOFF_POWER   ?= $(BUILD)/signoff/full/power
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/full/parasitics

clock_power: $(SRAM_LIBS)
	@mkdir -p $(POWER_OUT)
	ODB=$(POWER_ODB) SDC=$(FUNC_SDC) KIT_DIR=$(KIT_OUT) GATE_ACTIVITY=flow/clock_gate_activity.tcl \
	    OUT=$(POWER_OUT)/clock_power.txt $(PNR_SCRIPT) flow/clock_power.tcl
	@cat $(POWER_OUT)/clock_power.txt

clock_power_signoff: $(SRAM_LIBS)
	@mkdir -p $(POWER_OUT)
	ODB=$(CHECK_ODB) SDC=$(FUNC_SDC) KIT_DIR=$(KIT_OUT) POWER_TABLE=$(SIGNOFF_POWER)/instances.tsv \
	    SPEF=$(SIGNOFF_PARASITICS)/tt_025C_1v80.spef \
	    OUT=$(POWER_OUT)/clock_power_signoff.txt $(PNR_SCRIPT) flow/clock_power.tcl
	@cat $(POWER_OUT)/clock_power_signoff.txt

gate_activity:
	python3 flow/gate_activity.py $(BUILD)/signoff/full/activity/activity.tcl flow/clock_gate_activity.tcl

# ------------------------------------------------------------------------------
# Scan shift power and IR drop
# ------------------------------------------------------------------------------
# The activity is the scan shift simulation of NETLIST, dumped while the
# chains shift known bits, and power and IR drop are taken on CHECK_ODB of the
# same layout with SHIFT_SPEF at the sign-off's power corner. The sign-off's
# bench never shifts the chains, so these figures are estimates.
# shift_power_bad passes only when the script fails on every bad dump.
.PHONY: shift_power shift_power_bad

SHIFT_OUT    := $(BUILD)/shift_power/$(basename $(notdir $(NETLIST)))
SHIFT_SPEF   ?= $(SIGNOFF_PARASITICS)/tt_025C_1v80.spef
SHIFT_SDC    := constraints/mle_shift.sdc

# The sign-off's power check runs at the typical corner, which the sign-off
# configuration leaves unchanged.
SHIFT_CORNER := tt_025C_1v80

SHIFT_ENV = ODB=$(CHECK_ODB) SPEF=$(SHIFT_SPEF) SDC=$(SHIFT_SDC) KIT_DIR=$(KIT_OUT) CORNER=$(SHIFT_CORNER) \
            SOURCES=signoff/mle_power.toml LIMITS=signoff/mle.limits.toml

# The dump is made afresh on every call, so that it is always of NETLIST.
shift_power: $(SRAM_LIBS)
	@$(call scan_trace,$(SHIFT_OUT)/sim)
	@rm -f $(SHIFT_OUT)/shift.vcd
	@$(call scan_sim_run,$(SHIFT_OUT)/sim,$(SHIFT_OUT)/sim/intact.v,+dump=$(SHIFT_OUT)/shift.vcd) \
	    && grep -q '^scan shift PASS' $(SHIFT_OUT)/sim/sim.log \
	    || { tail -5 $(SHIFT_OUT)/sim/sim.log; echo "shift_power: FAIL, see $(SHIFT_OUT)/sim/sim.log"; exit 1; }
	$(SHIFT_ENV) VCD=$(SHIFT_OUT)/shift.vcd OUT=$(SHIFT_OUT) $(PNR_SCRIPT) flow/shift_power.tcl
	@cat $(SHIFT_OUT)/shift_power.txt

# Two dumps that the script must refuse: one that names none of the
# netlist's nets, and one that runs the clock at the functional period.
SHIFT_BAD_OUT    := $(SHIFT_OUT)_bad
SHIFT_BAD_HEADER := '$$timescale 1ps $$end' '$$scope module mle_scan_tb $$end' '$$scope module dut $$end' \
                    '$$var wire 1 ! clk_core $$end' '$$var wire 1 " other_net $$end' '$$upscope $$end' \
                    '$$upscope $$end' '$$enddefinitions $$end'

shift_power_bad: $(SRAM_LIBS)
	@rm -rf $(SHIFT_BAD_OUT)
	@mkdir -p $(SHIFT_BAD_OUT)
	@printf '%s\n' $(SHIFT_BAD_HEADER) '#0' '0!' '0"' '#25000' '1!' '1"' '#50000' '0!' '#75000' '1!' '#100000' '0!' \
	    > $(SHIFT_BAD_OUT)/other.vcd
	@printf '%s\n' $(SHIFT_BAD_HEADER) '#0' '0!' '#6250' '1!' '#12500' '0!' '#18750' '1!' '#25000' '0!' \
	    > $(SHIFT_BAD_OUT)/functional.vcd
	@status=0; \
	for case in missing other functional; do \
	    if $(SHIFT_ENV) VCD=$(SHIFT_BAD_OUT)/$$case.vcd OUT=$(SHIFT_BAD_OUT)/$$case \
	        $(PNR_SCRIPT) flow/shift_power.tcl > $(SHIFT_BAD_OUT)/$$case.log 2>&1; then \
	        echo "shift_power_bad: FAIL, the $$case dump passed"; status=1; \
	    elif ! grep '^FAIL' $(SHIFT_BAD_OUT)/$$case.log; then \
	        echo "shift_power_bad: FAIL, the $$case dump stopped the script without a FAIL line"; status=1; \
	    fi; \
	done; \
	test $$status -eq 0 && echo "shift_power_bad: PASS, every bad dump failed as it must"

hold_share:
	ODB=$(CHECK_ODB) HOLD_SHARE_LIMIT=$(HOLD_SHARE_LIMIT) $(PNR_SCRIPT) flow/check_hold_share.tcl

# The plan is the listing of the spare cells as the floorplan placed them.
# The check holds a later database to it: the same cells at the same places,
# fixed and held from repairs, gates and buffers tied with open outputs,
# flops on a clk_core leaf buffer and a scan chain. After a metal-only change
# SPARE_USED names the change's list of used spares, which are held to their
# places and to the nets that the list gives them. The bad run changes one
# spare cell of a copy, first moved by one site and then with an input moved
# from its tie net to a function net, and each copy must fail on that cell
# alone.
SPARE_PLAN     := $(FLOW_OUT)/spare_plan.txt
SPARE_USED     ?=
SPARE_BAD_CELL := spare_c0_nand2_0
SPARE_BAD_OUT  := $(BUILD)/spare_check

# A register output, whose name every run of the flow keeps
SPARE_BAD_NET  := u_rtx.restart_pending

$(SPARE_PLAN): $(FLOW_OUT)/2_3_floorplan_tapcell.def flow/views/spare_cells.py
	python3 flow/views/spare_cells.py $< $@

spare_check: $(SPARE_PLAN) $(SPARE_USED)
	ODB=$(CHECK_ODB) PLAN=$(SPARE_PLAN) USED=$(SPARE_USED) $(PNR_SCRIPT) flow/check_spares.tcl

spare_check_bad: $(SPARE_PLAN) $(SPARE_USED)
	@mkdir -p $(SPARE_BAD_OUT)
	@status=0; \
	for change in move reconnect; do \
	    if ! ODB=$(CHECK_ODB) ODB_OUT=$(SPARE_BAD_OUT)/$$change.odb SPARE=$(SPARE_BAD_CELL) \
	        CHANGE=$$change NET=$(SPARE_BAD_NET) \
	        $(PNR_SCRIPT) flow/spare_bad_copy.tcl > $(SPARE_BAD_OUT)/$$change.copy.log 2>&1; then \
	        tail -5 $(SPARE_BAD_OUT)/$$change.copy.log; status=1; continue; fi; \
	    if ODB=$(SPARE_BAD_OUT)/$$change.odb PLAN=$(SPARE_PLAN) USED=$(SPARE_USED) \
	        $(PNR_SCRIPT) flow/check_spares.tcl > $(SPARE_BAD_OUT)/$$change.check.log 2>&1; then \
	        echo "spare_check_bad: FAIL, the $$change of $(SPARE_BAD_CELL) passed"; status=1; continue; fi; \
	    grep '^FAIL\|^check_spares' $(SPARE_BAD_OUT)/$$change.check.log; \
	    pattern='^FAIL $(SPARE_BAD_CELL) at '; \
	    test $$change = reconnect && pattern='^FAIL $(SPARE_BAD_CELL)/'; \
	    if test "$$(grep -c '^FAIL' $(SPARE_BAD_OUT)/$$change.check.log)" = 1 \
	        && grep -q "$$pattern" $(SPARE_BAD_OUT)/$$change.check.log; then \
	        echo "spare_check_bad: PASS, the $$change of $(SPARE_BAD_CELL) failed as it must"; \
	    else \
	        echo "spare_check_bad: FAIL, the $$change did not fail on $(SPARE_BAD_CELL) alone"; status=1; \
	    fi; \
	done; \
	exit $$status

# The synthesized database gives the areas that sized the core, and the
# routed outline is held to the starting utilization with them.
UTILIZATION_TOLERANCE := 0.02
START_UTILIZATION      = $(shell sed -n 's/^export START_UTILIZATION *= *//p' flow/config.mk)

utilization:
	@area=$$(AREA_ONLY=1 ODB=$(FLOW_OUT)/1_synth.odb $(PNR_SCRIPT) flow/check_utilization.tcl | sed -n 's/^area //p'); \
	test -n "$$area" || { echo "utilization: FAIL, no area from $(FLOW_OUT)/1_synth.odb"; exit 1; }; \
	set -- $$area; \
	SYNTH_CELLS=$$1 SYNTH_MACROS=$$2 START_UTILIZATION=$(START_UTILIZATION) \
	UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) ODB=$(CHECK_ODB) \
	$(PNR_SCRIPT) flow/check_utilization.tcl

# ------------------------------------------------------------------------------
# Timing exceptions
# ------------------------------------------------------------------------------
# The endpoints that each exception covers, in each mode at the slow corner.
# exception_report_bad passes only when the report fails on an exception
# that covers nothing.
.PHONY: exception_report exception_report_bad

STA            := sta
EXCEPTION_OUT  := $(BUILD)/exceptions
EXCEPTION_SPEF ?= $(CHECK_SPEF)

exception_report:
	@mkdir -p $(EXCEPTION_OUT)
	@status=0; \
	for mode in func shift; do \
	    NETLIST=$(FLOW_OUT)/final.v SPEF=$(EXCEPTION_SPEF) SDC=constraints/mle_$$mode.sdc \
	    MODE=$$mode KIT_DIR=$(KIT_OUT) CORNER=ss_100C_1v60 \
	    $(STA) -no_splash -exit flow/report_exceptions.tcl > $(EXCEPTION_OUT)/$$mode.log 2>&1 || status=1; \
	    grep -v '^Warning' $(EXCEPTION_OUT)/$$mode.log > $(EXCEPTION_OUT)/$$mode.rpt; \
	    grep -E '^(FAIL|Error|exceptions)' $(EXCEPTION_OUT)/$$mode.rpt | sed "s/^/$$mode: /"; \
	done; \
	exit $$status

EXCEPTION_BAD_SDC := tests/cases/exceptions_unmatched.sdc

exception_report_bad:
	@mkdir -p $(EXCEPTION_OUT)
	@if NETLIST=$(FLOW_OUT)/final.v SPEF=$(EXCEPTION_SPEF) SDC=$(EXCEPTION_BAD_SDC) \
	    MODE=shift KIT_DIR=$(KIT_OUT) CORNER=ss_100C_1v60 \
	    $(STA) -no_splash -exit flow/report_exceptions.tcl > $(EXCEPTION_OUT)/bad.log 2>&1; then \
	    echo "exception_report_bad: FAIL, the unmatched exception passed"; exit 1; fi
	@grep 'FAIL line' $(EXCEPTION_OUT)/bad.log
	@test "$$(grep -c '^FAIL' $(EXCEPTION_OUT)/bad.log)" = 1 \
	    && grep -q '^FAIL line 9: set_false_path covers no endpoint' $(EXCEPTION_OUT)/bad.log \
	    || { echo "exception_report_bad: FAIL, the report did not fail on line 9 alone"; exit 1; }
	@echo "exception_report_bad: PASS, the unmatched exception failed as it must"

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------
# The chain lengths are traced from the netlist copy by a script, never taken
# from the simulation. scan_sim_bad runs a copy with one flop of a chain
# bypassed against the lengths of the intact netlist, and passes only when
# the simulation fails on that chain.
.PHONY: scan_sim scan_sim_bad

SCAN_OUT       := $(BUILD)/scan_sim/$(basename $(notdir $(NETLIST)))
SCAN_BAD_OUT   := $(SCAN_OUT)_bad
SCAN_TB        := tests/scan/mle_scan_tb.sv
SCAN_MODELS    := $(sort $(wildcard tb/models/*.v))
SCAN_SIM_LIMIT := 900
BROKEN_CHAIN   := 3

# Arguments: the run folder, which holds the chain include, the netlist and
# any plusargs
define scan_sim_run
( start=$$(date +%s); status=0; \
  timeout $(SCAN_SIM_LIMIT) $(SCAN_SIM_CMD) +incdir+$(1) $(SCAN_TB) $(SCAN_MODELS) $(2) $(3) \
      > $(1)/sim.log 2>&1 || status=$$?; \
  grep -E 'scan shift|^chain [0-9]' $(1)/sim.log; \
  echo "scan_sim: exit $$status after $$(( $$(date +%s) - start )) s"; \
  exit $$status )
endef

define scan_trace
test -f $(NETLIST) || { echo "scan_sim: FAIL, no netlist $(NETLIST)"; exit 1; }
rm -rf $(1)
mkdir -p $(1)
cp $(NETLIST) $(1)/intact.v
python3 tests/scan/chains.py $(1)/intact.v mle $(CELL_DIR)/verilog/sky130_fd_sc_hd.v $(SCAN_MODELS) \
    --include $(1)/mle_scan_chains.svh --list $(1)/chains.txt
endef

scan_sim:
	@$(call scan_trace,$(SCAN_OUT))
	@$(call scan_sim_run,$(SCAN_OUT),$(SCAN_OUT)/intact.v) && grep -q '^scan shift PASS' $(SCAN_OUT)/sim.log \
	    || { tail -5 $(SCAN_OUT)/sim.log; echo "scan_sim: FAIL, see $(SCAN_OUT)/sim.log"; exit 1; }

scan_sim_bad:
	@$(call scan_trace,$(SCAN_BAD_OUT))
	@python3 tests/scan/break_chain.py $(SCAN_BAD_OUT)/intact.v $(SCAN_BAD_OUT)/chains.txt $(BROKEN_CHAIN) $(SCAN_BAD_OUT)/broken.v
	@if $(call scan_sim_run,$(SCAN_BAD_OUT),$(SCAN_BAD_OUT)/broken.v); then \
	    echo "scan_sim_bad: FAIL, the broken chain passed"; exit 1; fi
	@grep -q '^scan shift: chain $(BROKEN_CHAIN) cycle .* expected' $(SCAN_BAD_OUT)/sim.log \
	    && grep -q 'scan shift FAIL: 1 of 8 chains' $(SCAN_BAD_OUT)/sim.log \
	    || { echo "scan_sim_bad: FAIL, the run did not fail on chain $(BROKEN_CHAIN) alone"; exit 1; }
	@echo "scan_sim_bad: PASS, chain $(BROKEN_CHAIN) failed as it must"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The whole build from RTL to GDS and the hand-off views, the sign-off
# command and the project's own checks, each of which runs and reports before
# the target fails. The own checks of the layout run on the final database,
# and those of the views on the hand-off views written from it.
.PHONY: signoff

SIGNOFF_OUT   := $(BUILD)/signoff/full
SIGNOFF_ARGS  ?= --record
LAYOUT_CHECKS := checks spare_check_bad head_slew head_slew_bad scan_sim scan_sim_bad reset_sim reset_sim_bad \
                 shift_power shift_power_bad
VIEW_CHECKS   := liberty_check liberty_check_bad lef_check lef_check_bad lef_release lef_release_bad

signoff:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory views
	@status=0; \
	signoff run signoff/mle.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(LAYOUT_CHECKS) $(VIEW_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "$$check: FAILED"; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Every view is written from the final database of this checkout. The small
# text views are committed under views/ and held equal to these by the
# sign-off's rebuilt check. Netlists, GDS and SPEF stay in the build.
.PHONY: spef_compare views views_update spare_view clock_figures liberty_check liberty_corner liberty_check_bad lef_check lef_check_bad \
        lef_release lef_release_bad

VIEWS_OUT    := $(BUILD)/views
VIEWS_WORK   := $(VIEWS_OUT)/work
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
VIEW_FLOW    := $(FLOW_OUT)
FINAL_ODB    := $(VIEW_FLOW)/final.odb

# The slow corner takes the kit's maximum RC, the fast one its minimum and
# the typical one its nominal.
RC_RULES_ss_100C_1v60 := $(RC_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES_ff_n40C_1v95 := $(RC_DIR)/rules.openrcx.sky130A.min.calibre
RC_RULES_tt_025C_1v80 := $(RC_DIR)/rules.openrcx.sky130A.nom.calibre

VIEW_LIBS  := $(VIEW_CORNERS:%=$(VIEWS_OUT)/mle_%.lib)
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS_OUT)/mle_%.spef)
VIEW_FILES := $(VIEWS_OUT)/mle.gds $(VIEWS_OUT)/mle.v $(VIEWS_OUT)/mle.pg.v $(VIEWS_OUT)/mle.lef \
              $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEWS_OUT)/mle.sdc $(VIEWS_OUT)/mle_pins.txt \
              $(VIEWS_OUT)/mle_spare_cells.txt

views: $(VIEW_FILES)

# The GDS of the flow is already merged with the SRAM and cell layouts.
$(VIEWS_OUT)/mle.gds: $(VIEW_FLOW)/final.gds
	@mkdir -p $(@D)
	ln -sfn $(abspath $<) $@

$(VIEWS_OUT)/mle.v $(VIEWS_OUT)/mle.pg.v &: $(FINAL_ODB) flow/views/netlists.tcl
	@mkdir -p $(VIEWS_WORK)
	ODB=$< VERILOG=$(VIEWS_OUT)/mle.v PG_VERILOG=$(VIEWS_OUT)/mle.pg.v \
	    $(PNR_SCRIPT) flow/views/netlists.tcl > $(VIEWS_WORK)/netlists.log 2>&1 \
	    || { tail -5 $(VIEWS_WORK)/netlists.log; exit 1; }

$(VIEWS_OUT)/mle.lef: $(FINAL_ODB) flow/views/abstract_lef.tcl
	@mkdir -p $(VIEWS_WORK)
	ODB=$< LEF=$@ $(PNR_SCRIPT) flow/views/abstract_lef.tcl > $(VIEWS_WORK)/abstract_lef.log 2>&1 \
	    || { tail -5 $(VIEWS_WORK)/abstract_lef.log; exit 1; }

# The SPEF comes from the sign-off's extractor reading the final DEF. The
# router's own extractor gave small nets' vias more capacitance and read the
# double-width trunks at their drawn width, so its SPEF timed setup 0.18 ns
# worse and hold 3 ps better than the sign-off (integration notes, section
# 8.3).
VIEW_EXTRACT = openroad -exit -no_init -threads $(THREADS)

$(VIEWS_OUT)/mle_%.spef: $(VIEW_FLOW)/final.def flow/views/extract.tcl $(SRAM_LEFS)
	@mkdir -p $(VIEWS_WORK)
	DEF=$< LEFS="$(SYNTH_LEFS)" SPEF=$@ RC_RULES=$(RC_RULES_$*) \
	    $(VIEW_EXTRACT) flow/views/extract.tcl > $(VIEWS_WORK)/extract_$*.log 2>&1 \
	    || { tail -5 $(VIEWS_WORK)/extract_$*.log; exit 1; }

# The timing models are written without the ports' driving cell, which would
# count in every arc, and each corner in a session of its own.
$(VIEWS_WORK)/mle_func_nodrive.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@

$(VIEWS_OUT)/mle_%.lib: $(FINAL_ODB) $(VIEWS_OUT)/mle_%.spef $(VIEWS_WORK)/mle_func_nodrive.sdc \
                        flow/views/timing_model.tcl $(SRAM_LIBS)
	CORNER=$* ODB=$< SPEF=$(VIEWS_OUT)/mle_$*.spef SDC=$(VIEWS_WORK)/mle_func_nodrive.sdc \
	    KIT_DIR=$(KIT_OUT) LIB=$@ \
	    $(PNR_SCRIPT) flow/views/timing_model.tcl > $(VIEWS_WORK)/timing_model_$*.log 2>&1 \
	    || { tail -5 $(VIEWS_WORK)/timing_model_$*.log; exit 1; }

$(VIEWS_OUT)/mle.sdc: $(FINAL_ODB) $(FUNC_SDC) flow/views/integration_sdc.tcl $(SRAM_LIBS)
	@mkdir -p $(VIEWS_WORK)
	ODB=$< SDC=$(FUNC_SDC) KIT_DIR=$(KIT_OUT) VIEW=$@ \
	    $(PNR_SCRIPT) flow/views/integration_sdc.tcl > $(VIEWS_WORK)/integration_sdc.log 2>&1 \
	    || { tail -5 $(VIEWS_WORK)/integration_sdc.log; exit 1; }

$(VIEWS_OUT)/mle_pins.txt: $(VIEW_FLOW)/final.def flow/views/pins.py
	@mkdir -p $(@D)
	python3 flow/views/pins.py order $< $@

# Every spare cell with its master, place and orientation, for the chip
# team's metal-only changes, and whether a change has used it (none has in
# this layout).
# SPARE_VIEW_DEF can name an earlier stage's DEF, since the cells are fixed
# from the floorplan on.
SPARE_VIEW_DEF  ?= $(VIEW_FLOW)/final.def
SPARE_VIEW_USED ?=

spare_view: $(VIEWS_OUT)/mle_spare_cells.txt

$(VIEWS_OUT)/mle_spare_cells.txt: $(SPARE_VIEW_DEF) flow/views/spare_cells.py $(SPARE_VIEW_USED)
	@mkdir -p $(@D)
	python3 flow/views/spare_cells.py $< $@ $(SPARE_VIEW_USED)

# The committed copies of the text views, renewed after a change of layout
# or constraints
COMMITTED_VIEWS := $(VIEWS_OUT)/mle.lef $(VIEW_LIBS) $(VIEWS_OUT)/mle.sdc $(VIEWS_OUT)/mle_pins.txt \
                   $(VIEWS_OUT)/mle_spare_cells.txt

views_update: $(COMMITTED_VIEWS)
	@mkdir -p views
	cp $^ views/

# Rows of the clock table of the integration notes, from the views' SPEF
clock_figures: $(VIEW_SPEFS)
	@mkdir -p $(VIEWS_WORK)
	@for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner ODB=$(FINAL_ODB) SDC=$(FUNC_SDC) SPEF=$(VIEWS_OUT)/mle_$$corner.spef KIT_DIR=$(KIT_OUT) \
	    $(PNR_SCRIPT) flow/views/clock_figures.tcl > $(VIEWS_WORK)/clock_figures_$$corner.log 2>&1 \
	        || { tail -5 $(VIEWS_WORK)/clock_figures_$$corner.log; exit 1; }; \
	    grep '^``' $(VIEWS_WORK)/clock_figures_$$corner.log; \
	done

# The views' SPEF of the slow and fast corners timed flat against the
# sign-off run's own extraction, in one session a corner
SPEF_COMPARE_OUT := $(VIEWS_WORK)/spef_compare
SPEF_COMPARE_RUN ?= $(BUILD)/signoff/full

spef_compare: $(VIEWS_OUT)/mle.v $(VIEW_SPEFS) $(SRAM_LIBS)
	TIMER_EXE=$(PNR_EXE) KIT_DIR=$(KIT_OUT) SIGNOFF_REPORT=$(SPEF_COMPARE_RUN)/report.json \
	    sh flow/views/spef_compare.sh $(SPEF_COMPARE_OUT) \
	    $(VIEW_FLOW)/final.v $(FUNC_SDC) \
	    ss_100C_1v60:$(VIEWS_OUT)/mle_ss_100C_1v60.spef:$(SPEF_COMPARE_RUN)/parasitics/ss_100C_1v60.spef \
	    ff_n40C_1v95:$(VIEWS_OUT)/mle_ff_n40C_1v95.spef:$(SPEF_COMPARE_RUN)/parasitics/ff_n40C_1v95.spef

# ------------------------------------------------------------------------------
# Checks of the views
# ------------------------------------------------------------------------------
# The Liberty check times the routed block flat with its own SPEF and then
# the model under the same budgets, a corner a session, and fails on any port
# arc that differs by more than LIBERTY_TOLERANCE. The bad run alters one
# arc of a copy of the slow model and must fail on that port.
#
# The model's clock-to-output arcs take the cell derate as a whole, where
# the flat timing gives wires the smaller net derate. On the long scan output
# wires that makes the model 62 ps late at the slow corner, about 1% of the
# arc, so the tolerance is 80 ps.
LIBERTY_TOLERANCE := 0.08
LIBERTY_BAD_PORT  := desc_valid
LEF_TOLERANCE     := 0.005
LEF_BAD_PIN       := desc_valid

# One corner of the check, run by the targets above it on views that are
# already built
LIBERTY_CORNER ?= ss_100C_1v60
LIBERTY_MODEL  ?= $(VIEWS_OUT)/mle_$(LIBERTY_CORNER).lib
LIBERTY_RUN    ?= liberty_$(LIBERTY_CORNER)

liberty_corner:
	@mkdir -p $(VIEWS_WORK)
	@sed '/^set_driving_cell/d' $(VIEWS_OUT)/mle.sdc > $(VIEWS_WORK)/check.sdc
	@STEP=flat CORNER=$(LIBERTY_CORNER) FIGURES=$(VIEWS_WORK)/flat_$(LIBERTY_CORNER).tsv \
	    TOLERANCE=$(LIBERTY_TOLERANCE) ODB=$(FINAL_ODB) SPEF=$(VIEWS_OUT)/mle_$(LIBERTY_CORNER).spef \
	    SDC=$(VIEWS_WORK)/mle_func_nodrive.sdc KIT_DIR=$(KIT_OUT) WRAPPER=$(VIEWS_WORK)/wrapper.v \
	    $(PNR_SCRIPT) flow/views/check_liberty.tcl > $(VIEWS_WORK)/$(LIBERTY_RUN)_flat.log 2>&1 \
	    || { tail -5 $(VIEWS_WORK)/$(LIBERTY_RUN)_flat.log; exit 1; }
	@STEP=model CORNER=$(LIBERTY_CORNER) FIGURES=$(VIEWS_WORK)/flat_$(LIBERTY_CORNER).tsv \
	    TOLERANCE=$(LIBERTY_TOLERANCE) LIB=$(LIBERTY_MODEL) SDC=$(VIEWS_WORK)/check.sdc \
	    FUNC_SDC=$(FUNC_SDC) WRAPPER=$(VIEWS_WORK)/wrapper.v \
	    $(PNR_SCRIPT) flow/views/check_liberty.tcl > $(VIEWS_WORK)/$(LIBERTY_RUN).log 2>&1; \
	status=$$?; grep '^check_liberty\|^  ' $(VIEWS_WORK)/$(LIBERTY_RUN).log; exit $$status

liberty_check: $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEWS_OUT)/mle.sdc $(VIEWS_WORK)/mle_func_nodrive.sdc
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	    $(MAKE) --no-print-directory liberty_corner LIBERTY_CORNER=$$corner || status=1; \
	done; \
	exit $$status

liberty_check_bad: $(VIEWS_OUT)/mle_ss_100C_1v60.lib $(VIEWS_OUT)/mle_ss_100C_1v60.spef \
                   $(VIEWS_OUT)/mle.sdc $(VIEWS_WORK)/mle_func_nodrive.sdc
	@mkdir -p $(VIEWS_WORK)
	python3 flow/views/bad_copy.py arc $< $(LIBERTY_BAD_PORT) setup_rising 0.2 $(VIEWS_WORK)/mle_bad.lib
	@if $(MAKE) --no-print-directory liberty_corner LIBERTY_MODEL=$(VIEWS_WORK)/mle_bad.lib LIBERTY_RUN=liberty_bad; then \
	    echo "liberty_check_bad: FAIL, the altered model passed"; exit 1; fi
	@grep -q '^  $(LIBERTY_BAD_PORT) setup: ' $(VIEWS_WORK)/liberty_bad.log \
	    && grep -q 'FAIL 1 port arcs differ' $(VIEWS_WORK)/liberty_bad.log \
	    || { echo "liberty_check_bad: FAIL, the run did not fail on $(LIBERTY_BAD_PORT) alone"; exit 1; }
	@echo "liberty_check_bad: PASS, the altered $(LIBERTY_BAD_PORT) setup arc failed as it must"

# The LEF check compares the outline and every pin with the final DEF. The
# bad run moves one pin of a copy of the LEF by one track.
lef_check: $(VIEWS_OUT)/mle.lef $(VIEW_FLOW)/final.def
	python3 flow/views/pins.py check $< $(VIEW_FLOW)/final.def mle $(LEF_TOLERANCE)

lef_check_bad: $(VIEWS_OUT)/mle.lef $(VIEW_FLOW)/final.def
	@mkdir -p $(VIEWS_WORK)
	python3 flow/views/bad_copy.py pin $< $(LEF_BAD_PIN) 0.46 $(VIEWS_WORK)/mle_bad.lef
	@if python3 flow/views/pins.py check $(VIEWS_WORK)/mle_bad.lef $(VIEW_FLOW)/final.def mle $(LEF_TOLERANCE) \
	    > $(VIEWS_WORK)/lef_bad.log; then \
	    echo "lef_check_bad: FAIL, the moved pin passed"; exit 1; fi
	@cat $(VIEWS_WORK)/lef_bad.log
	@grep -q '^  $(LEF_BAD_PIN) at ' $(VIEWS_WORK)/lef_bad.log && grep -q 'FAIL 1 differences' $(VIEWS_WORK)/lef_bad.log \
	    || { echo "lef_check_bad: FAIL, the run did not fail on $(LEF_BAD_PIN) alone"; exit 1; }
	@echo "lef_check_bad: PASS, the moved $(LEF_BAD_PIN) failed as it must"

# The abstract and the pin order of this release against those of release
# 1.3, which tests/cases/release_1_3 holds as make views_update wrote them at
# tag v1.3 (those of release 1.2, in tests/cases/release_1_2, are equal).
# The bad run moves one pin of a copy of the new abstract.
RELEASE_VIEWS := tests/cases/release_1_3

lef_release: $(VIEWS_OUT)/mle.lef $(VIEWS_OUT)/mle_pins.txt
	python3 flow/views/pins.py same $(RELEASE_VIEWS)/mle.lef $(VIEWS_OUT)/mle.lef mle \
	    $(RELEASE_VIEWS)/mle_pins.txt $(VIEWS_OUT)/mle_pins.txt

lef_release_bad: $(VIEWS_OUT)/mle.lef $(VIEWS_OUT)/mle_pins.txt
	@mkdir -p $(VIEWS_WORK)
	python3 flow/views/bad_copy.py pin $(VIEWS_OUT)/mle.lef $(LEF_BAD_PIN) 0.46 $(VIEWS_WORK)/mle_release_bad.lef
	@if python3 flow/views/pins.py same $(RELEASE_VIEWS)/mle.lef $(VIEWS_WORK)/mle_release_bad.lef mle \
	    $(RELEASE_VIEWS)/mle_pins.txt $(VIEWS_OUT)/mle_pins.txt > $(VIEWS_WORK)/lef_release_bad.log; then \
	    echo "lef_release_bad: FAIL, the moved pin passed"; exit 1; fi
	@cat $(VIEWS_WORK)/lef_release_bad.log
	@grep -q '^  $(LEF_BAD_PIN) differs' $(VIEWS_WORK)/lef_release_bad.log \
	    && grep -q 'FAIL 1 differences' $(VIEWS_WORK)/lef_release_bad.log \
	    || { echo "lef_release_bad: FAIL, the run did not fail on $(LEF_BAD_PIN) alone"; exit 1; }
	@echo "lef_release_bad: PASS, the moved $(LEF_BAD_PIN) failed as it must"
