SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

BUILD ?= build/txb
OPENROAD := openroad -exit -no_init -threads 4
# the detailed router's threads, pinned so that runs repeat exactly, and
# its last iteration; the stage fails on any marker left
DRT_THREADS ?= 14
DRT_END_ITER ?= 30
PYTHON_EXE ?= /opt/eda/bin/python3
STAGE_DEPTH ?= 64

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/txb_func.sdc
SDC_SHIFT := constraints/txb_shift.sdc
SDC_ALL := $(SDC_FUNC) $(SDC_SHIFT) constraints/txb_ports.sdc
SENSOR_VIEWS := macros/thermal_droop_sensor.lef $(wildcard macros/thermal_droop_sensor_*.lib)
LIBRARIES := flow/scripts/libraries.tcl $(SENSOR_VIEWS)

# Standard cells' share of the supply for the static drop before placement:
# about three times the synthesized netlist's Liberty power at TT (16.6 mW at
# 20% input activity), which has no wires or clock tree yet.
CELLS_MW ?= 50
SOURCES ?= signoff/txb_sources.toml

.PHONY: synth floorplan scan-swap pdn sources ir-floorplan place-global scan-stitch spare-map spares check-spares test-check-spares trial-patch test-eco-metal eco-metal eco-signoff place \
        scan-sim xprop cts check-clock check-clock-groute repair groute route eco final gds own-checks ci ci-flow model bench \
        signoff clean FORCE

# Stages rerun when the checksum of their inputs changes, not their dates,
# because the build folder can outlive the checkout it was made from.
# $(BUILD)/NAME.sum holds the checksum and is rewritten only when it
# changes; each stage lists its inputs in INPUTS_NAME.
.SECONDEXPANSION:
$(BUILD)/%.sum: $$(INPUTS_$$*) FORCE | $(BUILD)
	@{ sha256sum $(INPUTS_$*); echo "$(PARAMS_$*)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD):
	@[ -d build ] || mkdir build
	mkdir -p $@

# synthesis
INPUTS_synth := design.json flow/scripts/synth.tcl $(RTL_FILES) macros/thermal_droop_sensor_ss.lib
PARAMS_synth := STAGE_DEPTH=$(STAGE_DEPTH)
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.sum
	SYNTH_NETLIST=$@ SYNTH_STAT=$(BUILD)/synth_stat.txt STAGE_DEPTH=$(STAGE_DEPTH) RTL_FILES="$(RTL_FILES)" \
	  yosys -c flow/scripts/synth.tcl > $(BUILD)/synth.log

# floorplan: outline, macros, pins, taps
INPUTS_floorplan := $(BUILD)/synth.v flow/scripts/floorplan.tcl flow/scripts/pins.tcl flow/scripts/crossbar.tcl $(LIBRARIES) $(SDC_ALL)
floorplan: $(BUILD)/1_floorplan.odb
$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.sum
	NETLIST=$(BUILD)/synth.v SDC=$(SDC_FUNC) OUT_ODB=$@ \
	  $(OPENROAD) flow/scripts/floorplan.tcl > $(BUILD)/floorplan.log

# scan flops in place of plain ones
INPUTS_scan_swap := $(BUILD)/1_floorplan.odb flow/scripts/scan_swap.tcl
scan-swap: $(BUILD)/1_scan.odb
$(BUILD)/1_scan.odb: $(BUILD)/scan_swap.sum
	IN_ODB=$(BUILD)/1_floorplan.odb OUT_ODB=$@ $(OPENROAD) flow/scripts/scan_swap.tcl > $(BUILD)/scan_swap.log

# power grid and the bump points that sign-off feeds it from
INPUTS_pdn := $(BUILD)/1_scan.odb flow/scripts/pdn.tcl
pdn: $(BUILD)/2_pdn.odb
$(BUILD)/2_pdn.odb: $(BUILD)/pdn.sum
	IN_ODB=$(BUILD)/1_scan.odb OUT_ODB=$@ $(OPENROAD) flow/scripts/pdn.tcl > $(BUILD)/pdn.log

INPUTS_sources := $(BUILD)/2_pdn.odb flow/scripts/bump_sources.tcl
sources: $(SOURCES)
$(SOURCES): $(BUILD)/sources.sum
	IN_ODB=$(BUILD)/2_pdn.odb OUT_TOML=$@ $(OPENROAD) flow/scripts/bump_sources.tcl > $(BUILD)/sources.log

# static drop on the floorplan's grid
INPUTS_ir := $(BUILD)/2_pdn.odb $(SOURCES) flow/scripts/ir_floorplan.tcl
PARAMS_ir := CELLS_MW=$(CELLS_MW)
ir-floorplan: $(BUILD)/ir_floorplan.log
$(BUILD)/ir_floorplan.log: $(BUILD)/ir.sum
	IN_ODB=$(BUILD)/2_pdn.odb SOURCES=$(SOURCES) REPORT_DIR=$(BUILD)/ir_floorplan CELLS_MW=$(CELLS_MW) \
	  $(OPENROAD) flow/scripts/ir_floorplan.tcl > $@.tmp
	mv $@.tmp $@
	grep "^static drop" $@

# global placement, then scan chains stitched by position
INPUTS_place_global := $(BUILD)/2_pdn.odb flow/scripts/global_place.tcl flow/scripts/pins.tcl $(LIBRARIES) $(SDC_ALL)
place-global: $(BUILD)/3_gpl.odb
$(BUILD)/3_gpl.odb: $(BUILD)/place_global.sum
	IN_ODB=$(BUILD)/2_pdn.odb SDC=$(SDC_FUNC) OUT_ODB=$@ \
	  $(OPENROAD) flow/scripts/global_place.tcl > $(BUILD)/global_place.log

INPUTS_scan_stitch := $(BUILD)/3_gpl.odb flow/scripts/scan_stitch.tcl
scan-stitch: $(BUILD)/3_scan.odb
$(BUILD)/3_scan.odb: $(BUILD)/scan_stitch.sum
	IN_ODB=$(BUILD)/3_gpl.odb OUT_ODB=$@ $(OPENROAD) flow/scripts/scan_stitch.tcl > $(BUILD)/scan_stitch.log

# spare cells: a short global route of the placement gives the congestion
# map, and the clusters are put where the registers are, off its crowded
# windows (implementation plan, section Spare cells)
INPUTS_spare_map := $(BUILD)/3_scan.odb flow/scripts/spare_map.tcl
spare-map: $(BUILD)/spare_map.csv
$(BUILD)/spare_map.csv: $(BUILD)/spare_map.sum
	IN_ODB=$(BUILD)/3_scan.odb OUT_CSV=$@ ROUTE=1 $(OPENROAD) flow/scripts/spare_map.tcl > $(BUILD)/spare_map.log

INPUTS_spares := $(BUILD)/3_scan.odb $(BUILD)/spare_map.csv flow/scripts/spares.tcl
spares: $(BUILD)/3_spare.odb
$(BUILD)/3_spare.odb: $(BUILD)/spares.sum
	IN_ODB=$(BUILD)/3_scan.odb MAP=$(BUILD)/spare_map.csv OUT_ODB=$@ $(OPENROAD) flow/scripts/spares.tcl > $(BUILD)/spares.log
	grep "^spare" $(BUILD)/spares.log

# the spare check on a database (SPARE_DB, the final one by default), with
# the congestion map of the run's own global route where there is one
SPARE_DB ?= $(BUILD)/final.odb
check-spares: $(SPARE_DB)
	@if [ -f $(BUILD)/6_groute.odb ] && [ "$(SPARE_DB)" = "$(BUILD)/final.odb" ]; then \
	  IN_ODB=$(BUILD)/6_groute.odb OUT_CSV=$(BUILD)/spare_map_groute.csv $(OPENROAD) flow/scripts/spare_map.tcl > $(BUILD)/spare_map_groute.log; \
	  export MAP=$(BUILD)/spare_map_groute.csv; \
	fi; \
	SCAN_LIST=$(BUILD)/scan_chains.txt openroad -no_init -exit -db $(SPARE_DB) scripts/check_spares.tcl | tee $(BUILD)/check_spares.log

# the spare check seen to fail: on the database before the spares, and on
# one with a spare taken out of a cluster
test-check-spares: $(BUILD)/3_scan.odb $(BUILD)/3_spare.odb
	scripts/test_check_spares.sh $(BUILD)/3_scan.odb $(BUILD)/3_spare.odb $(BUILD)/check_spares_test

# port buffers, repair and detailed placement
INPUTS_place := $(BUILD)/3_spare.odb flow/scripts/detail_place.tcl flow/scripts/crossbar.tcl $(LIBRARIES) $(SDC_ALL)
place: $(BUILD)/4_place.odb
$(BUILD)/4_place.odb: $(BUILD)/place.sum
	IN_ODB=$(BUILD)/3_spare.odb SDC=$(SDC_FUNC) OUT_ODB=$@ REPORT_DIR=$(BUILD)/place_reports \
	  $(OPENROAD) flow/scripts/detail_place.tcl > $(BUILD)/detail_place.log

# clock tree: trunk, H-tree, tree builder below the taps, macro clock pins hung back on
INPUTS_cts := $(BUILD)/4_place.odb flow/scripts/cts.tcl $(LIBRARIES) $(SDC_ALL)
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/cts.sum
	IN_ODB=$(BUILD)/4_place.odb SDC=$(SDC_FUNC) OUT_ODB=$@ REPORT_DIR=$(BUILD)/cts_reports \
	  $(OPENROAD) flow/scripts/cts.tcl > $(BUILD)/cts.log

check-clock: $(BUILD)/4_cts.odb
	IN_ODB=$(BUILD)/4_cts.odb SDC=$(SDC_FUNC) $(OPENROAD) scripts/check_clock.tcl | tee $(BUILD)/check_clock.log

# the same on global routes
check-clock-groute: $(BUILD)/6_groute.odb
	IN_ODB=$(BUILD)/6_groute.odb SDC=$(SDC_FUNC) $(OPENROAD) scripts/check_clock.tcl | tee $(BUILD)/check_clock_groute.log

# setup and hold repair at SS and FF after the tree
INPUTS_repair := $(BUILD)/4_cts.odb flow/scripts/repair_timing.tcl $(LIBRARIES) $(SDC_ALL)
repair: $(BUILD)/5_repair.odb
$(BUILD)/5_repair.odb: $(BUILD)/repair.sum
	IN_ODB=$(BUILD)/4_cts.odb SDC=$(SDC_FUNC) OUT_ODB=$@ REPORT_DIR=$(BUILD)/repair_reports \
	  $(OPENROAD) flow/scripts/repair_timing.tcl > $(BUILD)/repair_timing.log

# global route, antenna check and timing on the routes
INPUTS_groute := $(BUILD)/5_repair.odb flow/scripts/global_route.tcl $(LIBRARIES) $(SDC_ALL)
groute: $(BUILD)/6_groute.odb
$(BUILD)/6_groute.odb: $(BUILD)/groute.sum
	IN_ODB=$(BUILD)/5_repair.odb SDC=$(SDC_FUNC) OUT_ODB=$@ OUT_GUIDES=$(BUILD)/6_groute.guide \
	  REPORT_DIR=$(BUILD)/groute_reports $(OPENROAD) flow/scripts/global_route.tcl > $(BUILD)/global_route.log

# detailed route
INPUTS_route := $(BUILD)/6_groute.odb flow/scripts/detail_route.tcl $(LIBRARIES) $(SDC_ALL)
PARAMS_route := DRT_THREADS=$(DRT_THREADS) DRT_END_ITER=$(DRT_END_ITER)
route: $(BUILD)/7_route.odb
$(BUILD)/7_route.odb: $(BUILD)/route.sum
	IN_ODB=$(BUILD)/6_groute.odb SDC=$(SDC_FUNC) OUT_ODB=$@ REPORT_DIR=$(BUILD)/route_reports DRT_THREADS=$(DRT_THREADS) DRT_END_ITER=$(DRT_END_ITER) \
	  openroad -exit -no_init -threads $(DRT_THREADS) flow/scripts/detail_route.tcl > $(BUILD)/detail_route.log

# ECO on the routed database: extraction, slew and hold repair, incremental
# route, extraction again; the stage fails on any router marker left
INPUTS_eco := $(BUILD)/7_route.odb flow/scripts/eco.tcl $(LIBRARIES) $(SDC_ALL)
PARAMS_eco := DRT_THREADS=$(DRT_THREADS)
eco: $(BUILD)/8_eco.odb
$(BUILD)/8_eco.odb: $(BUILD)/eco.sum
	IN_ODB=$(BUILD)/7_route.odb SDC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) OUT_ODB=$@ REPORT_DIR=$(BUILD)/eco_reports \
	  DRT_THREADS=$(DRT_THREADS) openroad -exit -no_init -threads $(DRT_THREADS) flow/scripts/eco.tcl > $(BUILD)/eco.log

# filler, supplies, and the final database, DEF and netlist
INPUTS_final := $(BUILD)/8_eco.odb flow/scripts/final.tcl $(LIBRARIES) $(SDC_ALL)
final: $(BUILD)/final.odb
$(BUILD)/final.odb: $(BUILD)/final.sum
	IN_ODB=$(BUILD)/8_eco.odb SDC=$(SDC_FUNC) OUT_ODB=$@ OUT_DEF=$(BUILD)/final.def OUT_V=$(BUILD)/final.v \
	  $(OPENROAD) flow/scripts/final.tcl > $(BUILD)/final.log

# GDS: the DEF streamed with the kit's layer table, the cells' layouts merged
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef macros/thermal_droop_sensor.lef
GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
INPUTS_gds := $(BUILD)/final.odb scripts/def2gds.py macros/thermal_droop_sensor.lef
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/gds.sum
	$(PYTHON_EXE) scripts/def2gds.py $(BUILD)/final.def $@ $(PLATFORM_DIR)/KLayout/asap7.lyt $(LEF_FILES) -- $(GDS_FILES) \
	  > $(BUILD)/gds.log

# Metal-only ECO on the released final database (RELEASE_ODB): a patch of
# connections on spare cells and existing nets, the touched nets routed
# again, extraction, and a new final database, DEF, netlist and GDS in a
# build folder of its own. Its sign-off: signoff/txb_eco.toml (eco-signoff).
ECO_BUILD ?= build/eco
RELEASE_ODB ?= $(BUILD)/final.odb
PATCH ?= eco/trial.patch
INPUTS_eco_metal := $(RELEASE_ODB) $(PATCH) flow/scripts/eco_metal.tcl flow/scripts/eco_metal_route.tcl $(LIBRARIES) $(SDC_ALL) scripts/def2gds.py
PARAMS_eco_metal := DRT_THREADS=$(DRT_THREADS) ECO_BUILD=$(ECO_BUILD)
eco-metal: $(ECO_BUILD)/final.gds
$(ECO_BUILD)/final.gds: $(BUILD)/eco_metal.sum
	mkdir -p $(ECO_BUILD)
	IN_ODB=$(RELEASE_ODB) PATCH=$(PATCH) OUT_DIR=$(ECO_BUILD) SDC=$(SDC_FUNC) DRT_THREADS=$(DRT_THREADS) LEF_FILES="$(LEF_FILES)" \
	  openroad -exit -no_init -threads $(DRT_THREADS) flow/scripts/eco_metal.tcl > $(ECO_BUILD)/eco_metal.log
	$(PYTHON_EXE) scripts/def2gds.py $(ECO_BUILD)/final.def $@ $(PLATFORM_DIR)/KLayout/asap7.lyt $(LEF_FILES) -- $(GDS_FILES) \
	  > $(ECO_BUILD)/gds.log

# the trial patch (function kept) from the release's final database and the
# sign-off run's SS parasitics; it is committed as eco/trial.patch
trial-patch: $(BUILD)/final.odb
	IN_ODB=$(BUILD)/final.odb SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef OUT_PATCH=eco/trial.patch \
	  openroad -exit -no_init -threads 1 scripts/trial_patch.tcl > $(BUILD)/trial_patch.log
	tail -1 $(BUILD)/trial_patch.log

# the stage refuses bad patches (unknown line, pin still connected, net
# without driver, clock net, missing cell) and applies the trial patch, all
# without routing
test-eco-metal: $(RELEASE_ODB) $(PATCH)
	scripts/test_eco_metal.sh $(RELEASE_ODB) $(SDC_FUNC) $(PATCH) $(BUILD)/eco_metal_test

eco-signoff: $(ECO_BUILD)/final.gds
	signoff run signoff/txb_eco.toml --out build/signoff/eco

# CI: the flow through scan stitching, the spares and detailed placement,
# the floorplan check, the spare check and its failing test, sign-off's early
# run (constraints in both modes, taps), and on the detailed placement
# sign-off's macro and grid checks and the placed check (macros fixed, in the
# core and 25 of them, supply pins on their own nets) with its failing test
ci-flow: $(BUILD)/3_scan.odb $(BUILD)/3_spare.odb $(BUILD)/4_place.odb $(BUILD)/ir_floorplan.log
	openroad -exit -no_init -db $(BUILD)/3_scan.odb scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log
	$(MAKE) --no-print-directory check-spares SPARE_DB=$(BUILD)/3_spare.odb
	$(MAKE) --no-print-directory test-check-spares
	signoff run signoff/txb.toml --early $(BUILD)/3_scan.odb --out build/signoff/early
	openroad -exit -no_init -db $(BUILD)/4_place.odb scripts/check_placed.tcl 2>&1 | tee $(BUILD)/check_placed.log
	scripts/test_check_placed.sh $(BUILD)/4_place.odb $(BUILD)/check_placed_test
	signoff run signoff/txb_ci.toml -D build=$(BUILD) --only macros,grid --out build/signoff/ci

# four-state simulation: no control output unknown after reset
xprop:
	scripts/xprop_sim.sh build/xprop

# scan shift through every chain of the placed design
scan-sim: $(BUILD)/4_place.odb
	scripts/scan_shift_sim.sh $(BUILD)/4_place.odb $(BUILD)/scan_chains.txt

ci: bench xprop ci-flow

model:
	$(MAKE) -C model/murphi

bench:
	signoff run signoff/txb.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

# The project's own checks, each run even when an earlier one fails: the
# four-state simulation, which runs on the RTL, and on the final layout the
# scan shift through every chain, the clock tree at SS, TT and FF over every
# sink on the extracted parasitics of the sign-off run, the SLVT share and the
# sensor's place, the static drop on VDD_SENSOR from the sign-off run's own IR
# output, and the spare cells' mix, reach, wiring and congestion.
SIGNOFF_OUT ?= build/signoff/txb
own-checks: $(BUILD)/final.odb
	@status=0; \
	scripts/xprop_sim.sh build/xprop || status=1; \
	scripts/scan_shift_sim.sh $(BUILD)/final.odb $(BUILD)/scan_chains.txt $(BUILD)/scan_shift_final || status=1; \
	IN_ODB=$(BUILD)/final.odb SDC=$(SDC_FUNC) SPEF=$(SIGNOFF_OUT)/parasitics $(OPENROAD) scripts/check_clock.tcl \
	  | tee $(BUILD)/check_clock_final.log || status=1; \
	openroad -no_init -exit -db $(BUILD)/final.odb scripts/check_final.tcl | tee $(BUILD)/check_final.log || status=1; \
	python3 scripts/check_sensor_drop.py $(SIGNOFF_OUT) | tee $(BUILD)/check_sensor_drop.log || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	if [ $$status -ne 0 ]; then echo "own checks: some failed"; else echo "own checks: all passed"; fi; \
	exit $$status

# Everything from the netlist to GDS, then sign-off and the own checks. The
# sign-off run comes first, since the clock and drop checks read its output.
# RECORD=--record writes the run's figures to runs/signoff.csv.
RECORD ?=
signoff: $(BUILD)/final.gds
	@status=0; \
	signoff run signoff/txb.toml --out $(SIGNOFF_OUT) $(RECORD) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

include flow/views.mk
