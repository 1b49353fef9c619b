DESIGN := tench_rld
BUILD_DIR ?= build/$(DESIGN)
FLOW_DIR := flow/$(DESIGN)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= python3
export BUILD_DIR

# Sources: design.json once it lists them, else the packages first and every other unit
DESIGN_JSON_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
DESIGN_JSON_INCLUDE := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))' 2>/dev/null)
RTL_PACKAGES := rtl/tench_pkg.sv rtl/tench_tables_pkg.sv
RTL_FILES ?= $(or $(DESIGN_JSON_FILES),$(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv))))
RTL_INCLUDE ?= $(DESIGN_JSON_INCLUDE)
export RTL_FILES RTL_INCLUDE

# Constraints: the functional mode, or a stand-in while it is written
SDC_FILE ?= $(firstword $(wildcard constraints/func.sdc) build/flow/func.sdc)
export SDC_FILE

YOSYS := yosys
OPENROAD := openroad -no_init -threads 8 -exit
LIB_TCL := $(sort $(wildcard flow/lib/*.tcl))
SETUP := $(FLOW_DIR)/setup.tcl

SYNTH_INPUTS := $(RTL_FILES) flow/lib/kit.tcl $(SETUP) $(FLOW_DIR)/synth.tcl
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v $(LIB_TCL) $(SETUP) \
  $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/scan.tcl
GLOBAL_PLACE_INPUTS := $(BUILD_DIR)/2_floorplan.odb $(SDC_FILE) $(LIB_TCL) $(SETUP) \
  $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan.tcl
PLACE_INPUTS := $(BUILD_DIR)/3_1_global_place.odb $(SDC_FILE) $(LIB_TCL) $(SETUP) \
  $(FLOW_DIR)/place.tcl scripts/render_layout.py

# A stage runs when the hash of its inputs' contents (and of the tool's version) differs from
# its stamp, so a rebuilt upstream file with the same content does not start it again.
# $(1) stage, $(2) output, $(3) inputs, $(4) tool version command, $(5) command
define stage
	@mkdir -p $(BUILD_DIR)/stamps $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@for input in $(3); do \
	  [ -f $$input ] || { echo "$(1): input $$input is missing"; exit 1; }; \
	done
	@hash=$$( { $(4); sha256sum $(3) | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1 ); \
	stamp=$(BUILD_DIR)/stamps/$(1).sha256; \
	if [ -f $(2) ] && [ "$$hash" = "$$(cat $$stamp 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(2) kept"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running, log in $(BUILD_DIR)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ! $(5) > $(BUILD_DIR)/logs/$(1).log 2>&1; then \
	    tail -n 25 $(BUILD_DIR)/logs/$(1).log; echo "$(1): FAILED"; exit 1; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1): done in $$seconds s"; \
	  echo "$(1) $$seconds" >> $(BUILD_DIR)/reports/runtime.txt; \
	  echo "$$hash" > $$stamp; \
	fi
endef

YOSYS_VERSION := $(YOSYS) -V
OPENROAD_VERSION := openroad -version

.PHONY: all synth floorplan global_place place ci-place clean

all: handoff

synth:
	$(call stage,synth,$(BUILD_DIR)/1_synth.v,$(SYNTH_INPUTS),$(YOSYS_VERSION),$(YOSYS) -c $(FLOW_DIR)/synth.tcl)

floorplan: synth
	$(call stage,floorplan,$(BUILD_DIR)/2_floorplan.odb,$(FLOORPLAN_INPUTS),$(OPENROAD_VERSION),$(OPENROAD) $(FLOW_DIR)/floorplan.tcl)

global_place: floorplan
	$(call stage,global_place,$(BUILD_DIR)/3_1_global_place.odb,$(GLOBAL_PLACE_INPUTS),$(OPENROAD_VERSION),PLACE_STEP=global $(OPENROAD) $(FLOW_DIR)/place.tcl)

place: global_place
	$(call stage,place,$(BUILD_DIR)/3_place.odb,$(PLACE_INPUTS),$(OPENROAD_VERSION),PLACE_STEP=detail $(OPENROAD) $(FLOW_DIR)/place.tcl)

# CI stops after global placement, whose checks fail the stage on an unconstrained endpoint, an
# SDC name that matches nothing, an illegal or overlapping macro or an unconnected supply pin
ci-place: global_place
	@cat $(BUILD_DIR)/reports/global_place_checks.txt

clean:
	rm -rf $(BUILD_DIR)

# Back end: clock tree in four steps, global and detailed routing, the closing ECO, the final database and GDS,
# the hand-off views (one corner a session) and the scan shift simulation
CLOCK_INPUTS := $(SDC_FILE) constraints/shift.sdc $(LIB_TCL) $(SETUP) $(FLOW_DIR)/clock.tcl
ROUTE_INPUTS := $(SDC_FILE) $(LIB_TCL) $(SETUP) $(FLOW_DIR)/route.tcl
ECO_INPUTS := $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.spef $(SDC_FILE) $(LIB_TCL) $(SETUP) $(FLOW_DIR)/eco_lib.tcl $(FLOW_DIR)/eco_close.tcl
ECO_SECOND_INPUTS := $(BUILD_DIR)/5_eco.odb $(BUILD_DIR)/5_eco.spef $(SDC_FILE) $(LIB_TCL) $(SETUP) $(FLOW_DIR)/eco_lib.tcl $(FLOW_DIR)/eco_second.tcl
FINAL_INPUTS := $(BUILD_DIR)/5_eco2.odb $(LIB_TCL) $(SETUP) $(FLOW_DIR)/final.tcl scripts/render_routed.py
VIEWS_INPUTS := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.v $(SDC_FILE) $(LIB_TCL) $(SETUP) $(FLOW_DIR)/views.tcl
SHIFT_SIM_INPUTS := $(BUILD_DIR)/6_final.v $(BUILD_DIR)/reports/scan_chains.txt scripts/shift_sim.sh \
  tb/tench_rld_shift_tb.sv tb/asap7_cells.sv models/fakeram_256x64.sv models/fakeram7_128x64.sv
ICARUS_VERSION := iverilog -V 2>&1 | head -n 1

.PHONY: cts_trunk cts_gated cts_hold cts global_route route eco eco_spef eco_second final views views_SS views_TT views_FF views_shift shift_sim

cts_trunk: place
	$(call stage,cts_trunk,$(BUILD_DIR)/4_1_cts_trunk.odb,$(BUILD_DIR)/3_place.odb $(CLOCK_INPUTS),$(OPENROAD_VERSION),CLOCK_STEP=trunk $(OPENROAD) $(FLOW_DIR)/clock.tcl)

cts_gated: cts_trunk
	$(call stage,cts_gated,$(BUILD_DIR)/4_2_cts_gated.odb,$(BUILD_DIR)/4_1_cts_trunk.odb $(CLOCK_INPUTS),$(OPENROAD_VERSION),CLOCK_STEP=gated $(OPENROAD) $(FLOW_DIR)/clock.tcl)

cts_hold: cts_gated
	$(call stage,cts_hold,$(BUILD_DIR)/4_3_cts_hold.odb,$(BUILD_DIR)/4_2_cts_gated.odb $(CLOCK_INPUTS),$(OPENROAD_VERSION),CLOCK_STEP=hold $(OPENROAD) $(FLOW_DIR)/clock.tcl)

cts: cts_hold
	$(call stage,cts,$(BUILD_DIR)/4_cts.odb,$(BUILD_DIR)/4_3_cts_hold.odb $(CLOCK_INPUTS),$(OPENROAD_VERSION),CLOCK_STEP=shift $(OPENROAD) $(FLOW_DIR)/clock.tcl)

global_route: cts
	$(call stage,global_route,$(BUILD_DIR)/5_1_grt.odb,$(BUILD_DIR)/4_cts.odb $(ROUTE_INPUTS),$(OPENROAD_VERSION),ROUTE_STEP=global $(OPENROAD) $(FLOW_DIR)/route.tcl)

route: global_route
	$(call stage,route,$(BUILD_DIR)/5_route.odb,$(BUILD_DIR)/5_1_grt.odb $(ROUTE_INPUTS),$(OPENROAD_VERSION),ROUTE_STEP=detail $(OPENROAD) $(FLOW_DIR)/route.tcl)

# The closing ECO on the routed database: the last hold misses and slews, then a reroute
eco: route
	$(call stage,eco,$(BUILD_DIR)/5_eco.odb,$(ECO_INPUTS),$(OPENROAD_VERSION),$(OPENROAD) $(FLOW_DIR)/eco_close.tcl)

# The second ECO round: the closing ECO's wires extracted in a session of their own, then the scan_mode
# port buffer and repeater, hold at FF on those parasitics, and a second reroute
eco_spef: eco
	$(call stage,eco_spef,$(BUILD_DIR)/5_eco.spef,$(BUILD_DIR)/5_eco.odb $(LIB_TCL) $(SETUP) $(FLOW_DIR)/eco_lib.tcl $(FLOW_DIR)/eco_second.tcl,$(OPENROAD_VERSION),ECO_STEP=extract $(OPENROAD) $(FLOW_DIR)/eco_second.tcl)

eco_second: eco_spef
	$(call stage,eco_second,$(BUILD_DIR)/5_eco2.odb,$(ECO_SECOND_INPUTS),$(OPENROAD_VERSION),ECO_STEP=repair $(OPENROAD) $(FLOW_DIR)/eco_second.tcl)

final: eco_second
	$(call stage,final,$(BUILD_DIR)/6_final.gds,$(FINAL_INPUTS),$(OPENROAD_VERSION),FINAL_SOURCE=$(BUILD_DIR)/5_eco2.odb $(OPENROAD) $(FLOW_DIR)/final.tcl)

views: views_SS views_TT views_FF views_shift

views_SS views_TT views_FF: views_%: final
	$(call stage,views_$*,$(BUILD_DIR)/views/tench_rld_$*.lib,$(VIEWS_INPUTS),$(OPENROAD_VERSION),VIEW_CORNER=$* $(OPENROAD) $(FLOW_DIR)/views.tcl)

views_shift: final
	$(call stage,views_shift,$(BUILD_DIR)/views/tench_rld_shift.sdc,$(VIEWS_INPUTS) constraints/shift.sdc,$(OPENROAD_VERSION),VIEW_CORNER=shift $(OPENROAD) $(FLOW_DIR)/views.tcl)

shift_sim: final
	$(call stage,shift_sim,$(BUILD_DIR)/shift_sim/sim.log,$(SHIFT_SIM_INPUTS),$(ICARUS_VERSION),scripts/shift_sim.sh)

# Hand-off views and the whole sign-off with the project's own checks
.PHONY: handoff signoff signoff-checks

handoff: final views

signoff-checks: handoff shift_sim
	@failed=0; \
	for check in check-floorplan-final checks; do \
	  $(MAKE) --no-print-directory -k $$check || failed=$$((failed + 1)); \
	done; \
	echo "signoff-checks: $$failed failed"; [ $$failed -eq 0 ]

check-floorplan-final:
	FLOORPLAN_ODB=$(BUILD_DIR)/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl

# The views and the shift simulation run side by side, and so do the sign-off command and the
# project's checks, which only read the build. Each one's output is printed when both end.
# SIGNOFF_ARGS=--release applies the release bars.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory -j 4 views shift_sim
	@mkdir -p $(BUILD_DIR)/logs
	@start=$$(date +%s); \
	signoff run signoff/tench_rld.toml -j 8 $(SIGNOFF_ARGS) > $(BUILD_DIR)/logs/signoff.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory signoff-checks > $(BUILD_DIR)/logs/signoff_checks.log 2>&1; checks=$$?; \
	echo "signoff-checks $$(( $$(date +%s) - start ))" >> $(BUILD_DIR)/reports/runtime.txt; \
	wait $$run; status=$$?; \
	echo "signoff $$(( $$(date +%s) - start ))" >> $(BUILD_DIR)/reports/runtime.txt; \
	cat $(BUILD_DIR)/logs/signoff_checks.log $(BUILD_DIR)/logs/signoff.log; \
	[ $$status -eq 0 ] && [ $$checks -eq 0 ]

# Continuous integration: the model's tests, the testbench with coverage and mutants, the flow
# through global placement, the early sign-off on the placed database and the floorplan check.
# Every step runs, and the closing line counts them.
CI_OUT := build/ci
CI_STEPS := ci-model ci-bench row-sim ci-place ci-early check-floorplan

.PHONY: ci ci-model ci-bench ci-early check-floorplan

ci-model:
	python3 -m pytest -q model

ci-bench:
	signoff run signoff/tench_rld.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench -j 8

ci-early: ci-place
	signoff run signoff/tench_rld.toml --early $(BUILD_DIR)/3_1_global_place.odb --out $(CI_OUT)/early -j 8

check-floorplan: ci-place
	FLOORPLAN_ODB=$(BUILD_DIR)/3_1_global_place.odb openroad -exit -no_init scripts/check_floorplan.tcl

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The project's own checks, one target each
.PHONY: check-clock-tree check-vt-mix check-power-ratio four-state-sim row-sim check-liberty check-abutment checks

check-clock-tree:
	openroad -no_init -exit scripts/check_clock_tree.tcl

check-vt-mix:
	openroad -no_init -exit scripts/check_vt_mix.tcl

check-power-ratio:
	bash scripts/check_power_ratio.sh

four-state-sim:
	bash scripts/four_state_sim.sh

row-sim:
	bash scripts/row_sim.sh

check-liberty:
	openroad -no_init -exit scripts/check_liberty.tcl

check-abutment:
	openroad -no_init -exit scripts/check_abutment.tcl

checks: check-clock-tree check-vt-mix check-power-ratio four-state-sim row-sim check-liberty check-abutment
