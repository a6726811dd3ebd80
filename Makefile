# Silistra-SCE build

THREADS ?= 8
BUILD := build/sce
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

export SCE_BUILD := $(BUILD)
export SCE_SDC := constraints/func.sdc
export TMPDIR := /tmp

OPENROAD := openroad -no_init -threads $(THREADS) -exit
YOSYS := yosys -c
PYTHON := python3

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/common.sdc constraints/func.sdc constraints/shift.sdc
FLOW_COMMON := flow/setup.tcl

.DELETE_ON_ERROR:
.PHONY: all flow FORCE clean-flow

all: flow

# Each stage runs again only when the content of its inputs changes. Its
# stamp holds their hashes and is rewritten only when one of them differs,
# so make compares the stage's output against the stamp's date.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(LOGS)
	@echo "$(1): $(2)"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; echo "$(1) failed, log in $(LOGS)/$(1).log"; exit 1; }
endef

# synthesis
$(STAMPS)/synth: design.json $(RTL) flow/synth.tcl flow/synth_settings.tcl FORCE
	$(stamp)
$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run_stage,synth,$(YOSYS) flow/synth.tcl)

# floorplan, power grid and placement
# name, output, script, input, settings
define openroad_stage
$(STAMPS)/$(1): $(BUILD)/$(4) flow/$(3).tcl $(5) $(FLOW_COMMON) $(SDC) FORCE
	$$(stamp)
$(BUILD)/$(2): $(STAMPS)/$(1)
	$$(call run_stage,$(1),$(OPENROAD) flow/$(3).tcl)
.PHONY: $(1) redo-$(1)
$(1): $(BUILD)/$(2)
redo-$(1):
	rm -f $(STAMPS)/$(1)
	$(MAKE) $(1)
endef

$(eval $(call openroad_stage,floorplan,2_floorplan.odb,floorplan,1_synth.v,flow/floorplan_settings.tcl))
$(eval $(call openroad_stage,pdn,3_pdn.odb,pdn,2_floorplan.odb,flow/pdn_settings.tcl))
$(eval $(call openroad_stage,scan,4_1_scan.odb,scan,3_pdn.odb,))
$(eval $(call openroad_stage,global,4_2_global.odb,global,4_1_scan.odb,flow/place_settings.tcl))
$(eval $(call openroad_stage,fanout,4_3_fanout.odb,fanout,4_2_global.odb,flow/place_settings.tcl flow/registers.tcl))
$(eval $(call openroad_stage,place,4_place.odb,place,4_3_fanout.odb,flow/place_settings.tcl flow/registers.tcl))

.PHONY: synth redo-synth
synth: $(BUILD)/1_synth.v
redo-synth:
	rm -f $(STAMPS)/synth
	$(MAKE) synth

flow: place

clean-flow:
	rm -rf $(BUILD)

FORCE:

# checks
.PHONY: check-floorplan check-modes early flow-ci
check-floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/4_place.odb
	FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(BUILD)/4_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

check-modes: $(BUILD)/4_place.odb
	@for mode in func shift; do \
	  SCE_SDC=constraints/$$mode.sdc SCE_CHECK_DB=$< $(OPENROAD) flow/check_modes.tcl > $(LOGS)/check_$$mode.log 2>&1 || { tail -n 20 $(LOGS)/check_$$mode.log; exit 1; }; \
	  tail -n 1 $(LOGS)/check_$$mode.log; \
	done

early: $(BUILD)/4_place.odb
	signoff run signoff/sce.toml --early $<

# placed flow with every check that needs no routing
flow-ci: place check-modes check-floorplan early

# scan stitching, clock tree, routing and finish
$(eval $(call openroad_stage,stitch,5_1_stitch.odb,stitch,4_place.odb,flow/stitch_settings.tcl flow/registers.tcl))
$(eval $(call openroad_stage,cts,5_2_cts.odb,cts,5_1_stitch.odb,flow/cts_settings.tcl flow/registers.tcl flow/post_place.tcl))
$(eval $(call openroad_stage,restitch,5_3_restitch.odb,restitch,5_2_cts.odb,flow/restitch_settings.tcl flow/stitch_settings.tcl flow/registers.tcl flow/post_place.tcl))
$(eval $(call openroad_stage,cts_repair,5_4_cts_repair.odb,cts_repair,5_3_restitch.odb,flow/cts_settings.tcl flow/post_place.tcl))
$(eval $(call openroad_stage,grt,6_1_grt.odb,route,5_4_cts_repair.odb,flow/route_settings.tcl flow/post_place.tcl))
$(eval $(call openroad_stage,shift_hold,6_1_shift_hold.odb,shift_hold,6_1_grt.odb,flow/route_settings.tcl flow/cts_settings.tcl flow/eco_settings.tcl flow/post_place.tcl))
$(eval $(call openroad_stage,route,6_2_route.odb,route,6_1_shift_hold.odb,flow/route_settings.tcl flow/post_place.tcl))
# The ECO runs its repair, routes and hold rounds in sessions of their own.
ECO_SCRIPTS := flow/eco.sh flow/eco.tcl flow/eco_route.tcl flow/eco_hold.tcl flow/eco_common.tcl
$(STAMPS)/eco: $(BUILD)/6_2_route.odb $(ECO_SCRIPTS) flow/eco_settings.tcl flow/registers.tcl flow/route_settings.tcl flow/finish_settings.tcl flow/post_place.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(stamp)
$(BUILD)/6_3_eco.odb: $(STAMPS)/eco
	$(call run_stage,eco,flow/eco.sh $(OPENROAD))
.PHONY: eco redo-eco
eco: $(BUILD)/6_3_eco.odb
redo-eco:
	rm -f $(STAMPS)/eco
	$(MAKE) eco
$(eval $(call openroad_stage,eco_swap,6_4_swap.odb,eco_swap,6_3_eco.odb,flow/eco_swap_settings.tcl flow/registers.tcl flow/post_place.tcl))
$(eval $(call openroad_stage,finish,6_final.odb,finish,6_4_swap.odb,flow/finish_settings.tcl flow/post_place.tcl))
$(BUILD)/6_1_grt.odb: export ROUTE_STEP := global
$(BUILD)/6_2_route.odb: export ROUTE_STEP := detail

# GDS and hand-off views
VIEWS := $(BUILD)/views
# written by the SS session beside its Liberty
SS_VIEWS := $(addprefix $(VIEWS)/,sce.gds sce.lef sce.v sce.spef sce.sdc)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/gds.py
	$(call run_stage,gds,$(PYTHON_EXE) flow/gds.py $(BUILD)/6_final.def $@)

$(VIEWS)/sce_ss.lib $(SS_VIEWS) &: $(BUILD)/6_final.gds flow/views.tcl $(FLOW_COMMON) $(SDC)
	$(call run_stage,views_ss,env SCE_CORNER=ss $(OPENROAD) flow/views.tcl)

$(VIEWS)/sce_ff.lib: $(BUILD)/6_final.odb flow/views.tcl $(FLOW_COMMON) $(SDC)
	$(call run_stage,views_ff,env SCE_CORNER=ff $(OPENROAD) flow/views.tcl)

# The views are read back in a fresh session, as the chip team reads them.
CHECK_VIEWS := env SCE_VIEWS=$(VIEWS) openroad -no_init -threads 2 -exit scripts/check_views.tcl

.PHONY: gds views check-views interface-timing
gds: $(BUILD)/6_final.gds
views: $(VIEWS)/sce_ss.lib $(VIEWS)/sce_ff.lib $(SS_VIEWS)
	$(CHECK_VIEWS)

check-views:
	$(CHECK_VIEWS)

# port timing of the views against the budgets, for the integration notes
VIEWS_RUN ?=
interface-timing: $(VIEWS)/sce_ss.lib $(VIEWS)/sce_ff.lib $(SS_VIEWS) scripts/port_timing.tcl scripts/interface_timing.py
	@test -n "$(VIEWS_RUN)" || { echo "name the run that made the views: make interface-timing VIEWS_RUN='run N'"; exit 1; }
	$(call run_stage,port_timing,env SCE_VIEWS=$(VIEWS) openroad -no_init -threads 2 -exit scripts/port_timing.tcl)
	$(PYTHON) scripts/interface_timing.py $(VIEWS)/sce_ss.lib $(VIEWS)/sce_ff.lib doc/interface_timing.rst \
	  --port-timing $(BUILD)/reports/port_timing.txt --run "$(VIEWS_RUN)"

# picture of the routed block
doc/layout.png: $(BUILD)/6_final.odb flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD)/6_final.def $@ 900

# picture of the placed block
doc/sce_placed.png: $(BUILD)/4_place.odb flow/picture.py
	openroad -python flow/picture.py $< $@ 800

# static drop of the placed grid at the assumed M8 crossings
.PHONY: ir-estimate
ir-estimate: $(BUILD)/4_place.odb flow/ir_estimate.tcl flow/pdn_settings.tcl
	$(call run_stage,ir_estimate,$(OPENROAD) flow/ir_estimate.tcl)
	@cat $(BUILD)/reports/ir_estimate.txt

# own sign-off scripts, for what the sign-off command does not measure
OWN_OPENROAD := openroad -no_init -threads 4
FINAL_DB := $(BUILD)/6_final.odb

.PHONY: model-test lane-equiv bench-ci reset-xsim-rtl reset-xsim shift-sim check-fanout check-vt stage-balance own-checks power-sources ci signoff

model-test:
	$(PYTHON) model/test_model.py

# the lane against the lane of the RTL freeze, whose stage P registers were wider
lane-equiv:
	scripts/lane_equiv.sh

# testbench, coverage and mutants on the RTL
bench-ci:
	signoff run signoff/sce.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci

reset-xsim-rtl:
	scripts/reset_xsim.sh

reset-xsim: $(FINAL_DB)
	scripts/reset_xsim.sh
	scripts/reset_xsim.sh $(FINAL_DB)

shift-sim: $(FINAL_DB)
	scripts/shift_sim.sh $(FINAL_DB)

check-fanout: $(BUILD)/4_place.odb
	$(OWN_OPENROAD) -db $< -exit scripts/check_fanout.tcl

check-vt: $(FINAL_DB)
	$(OWN_OPENROAD) -db $< -exit scripts/check_vt.tcl

stage-balance: $(FINAL_DB)
	$(OWN_OPENROAD) -db $< -exit scripts/stage_balance.tcl

own-checks: reset-xsim shift-sim check-fanout check-vt stage-balance check-floorplan

# latency count of the stage-balance check on copies with registers added
# before the spike port; it reads the database as it is and never builds it
STAGE_BALANCE_TEST_DB ?= $(BUILD)/4_place.odb
STAGE_BALANCE_CASE ?= tests/cases/stage_balance/added_stages.txt

.PHONY: stage-balance-test
stage-balance-test:
	STAGE_BALANCE_TEST_DB=$(STAGE_BALANCE_TEST_DB) STAGE_BALANCE_CASE=$(STAGE_BALANCE_CASE) \
	  openroad -no_init -threads 2 -exit scripts/stage_balance_test.tcl

# hold census counting on a checkpoint with known hold cells added; it reads
# the checkpoint as it is and never builds it
HOLD_CENSUS_TEST_DB ?= $(BUILD)/5_1_stitch.odb
HOLD_CENSUS_CASE ?= tests/cases/hold_census/known.txt

.PHONY: hold-census-test
hold-census-test:
	HOLD_CENSUS_TEST_DB=$(HOLD_CENSUS_TEST_DB) HOLD_CENSUS_CASE=$(HOLD_CENSUS_CASE) \
	  openroad -no_init -threads 2 -exit scripts/hold_census_test.tcl

# IR-drop feed points at the assumed M8 crossings, from the finished database
power-sources: $(FINAL_DB)
	SCE_POWER_DB=$< openroad -no_init -exit flow/power_sources.tcl

# what CI runs on every landing
ci: model-test lane-equiv reset-xsim-rtl bench-ci flow-ci

# the whole sign-off from a clean checkout; its failures are the next work
signoff: gds views power-sources
	@status=0; \
	signoff run signoff/sce.toml --record --out build/signoff_full || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
