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
# $(1) stage, $(2) output, $(3) inputs, $(4) tool version command, $(5) command, $(6) the build folder
# of its stamp, log and run time when it is not $(BUILD_DIR)
define stage
	@mkdir -p $(or $(6),$(BUILD_DIR))/stamps $(or $(6),$(BUILD_DIR))/logs $(or $(6),$(BUILD_DIR))/reports
	@for input in $(3); do \
	  [ -f $$input ] || { echo "$(1): input $$input is missing"; exit 1; }; \
	done
	@hash=$$( { $(4); sha256sum $(3) | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1 ); \
	stamp=$(or $(6),$(BUILD_DIR))/stamps/$(1).sha256; \
	if [ -f $(2) ] && [ "$$hash" = "$$(cat $$stamp 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(2) kept"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running, log in $(or $(6),$(BUILD_DIR))/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ! $(5) > $(or $(6),$(BUILD_DIR))/logs/$(1).log 2>&1; then \
	    tail -n 25 $(or $(6),$(BUILD_DIR))/logs/$(1).log; echo "$(1): FAILED"; exit 1; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1): done in $$seconds s"; \
	  echo "$(1) $$seconds" >> $(or $(6),$(BUILD_DIR))/reports/runtime.txt; \
	  echo "$$hash" > $$stamp; \
	fi
endef

YOSYS_VERSION := $(YOSYS) -V
OPENROAD_VERSION := openroad -version

.PHONY: all synth floorplan global_place place ci-place clean

all: handoff-1.0 shift_sim handoff leakage_shift_sim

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
ECO_SECOND_INPUTS := $(BUILD_DIR)/5_eco.odb $(BUILD_DIR)/5_eco.spef $(SDC_FILE) constraints/shift.sdc $(LIB_TCL) $(SETUP) $(FLOW_DIR)/eco_lib.tcl \
  $(FLOW_DIR)/eco_second.tcl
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

# Release 1.1: the leakage-recovery ECO on the released block, in a build folder of its own. It swaps LVT
# cells to their RVT twins on the block's final database, with the block's SS parasitics, then writes its
# own final database, GDS, netlist, views and shift simulation by the block's scripts.
LEAKAGE_DIR := build/$(DESIGN)_leakage
LEAKAGE_INPUTS := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/views/tench_rld_SS.spef $(BUILD_DIR)/views/tench_rld_FF.spef \
  $(SDC_FILE) constraints/shift.sdc $(LIB_TCL) $(SETUP) $(FLOW_DIR)/eco_leakage.tcl
LEAKAGE_FINAL_INPUTS := $(LEAKAGE_DIR)/5_leakage.odb $(BUILD_DIR)/reports/scan_chains.txt $(LIB_TCL) $(SETUP) \
  $(FLOW_DIR)/final.tcl scripts/render_routed.py
LEAKAGE_VIEWS_INPUTS := $(LEAKAGE_DIR)/6_final.odb $(LEAKAGE_DIR)/6_final.v $(SDC_FILE) $(LIB_TCL) $(SETUP) $(FLOW_DIR)/views.tcl
LEAKAGE_SHIFT_SIM_INPUTS := $(LEAKAGE_DIR)/6_final.v $(BUILD_DIR)/reports/scan_chains.txt scripts/shift_sim.sh \
  tb/tench_rld_shift_tb.sv tb/asap7_cells.sv models/fakeram_256x64.sv models/fakeram7_128x64.sv

.PHONY: leakage_eco leakage_final leakage_views leakage_views_SS leakage_views_TT leakage_views_FF \
  leakage_views_shift leakage_shift_sim leakage

leakage_eco: views_SS views_FF
	$(call stage,leakage_eco,$(LEAKAGE_DIR)/5_leakage.odb,$(LEAKAGE_INPUTS),$(OPENROAD_VERSION),BUILD_DIR=$(LEAKAGE_DIR) LEAKAGE_BLOCK_DIR=$(BUILD_DIR) $(OPENROAD) $(FLOW_DIR)/eco_leakage.tcl,$(LEAKAGE_DIR))

# The scan chains are the block's: the ECO changes no connection
leakage_final: leakage_eco
	$(call stage,leakage_final,$(LEAKAGE_DIR)/6_final.gds,$(LEAKAGE_FINAL_INPUTS),$(OPENROAD_VERSION),BUILD_DIR=$(LEAKAGE_DIR) FINAL_SOURCE=$(LEAKAGE_DIR)/5_leakage.odb $(OPENROAD) $(FLOW_DIR)/final.tcl,$(LEAKAGE_DIR))
	@cmp -s $(BUILD_DIR)/reports/scan_chains.txt $(LEAKAGE_DIR)/reports/scan_chains.txt || \
	  cp $(BUILD_DIR)/reports/scan_chains.txt $(LEAKAGE_DIR)/reports/scan_chains.txt

leakage_views: leakage_views_SS leakage_views_TT leakage_views_FF leakage_views_shift

leakage_views_SS leakage_views_TT leakage_views_FF: leakage_views_%: leakage_final
	$(call stage,views_$*,$(LEAKAGE_DIR)/views/tench_rld_$*.lib,$(LEAKAGE_VIEWS_INPUTS),$(OPENROAD_VERSION),BUILD_DIR=$(LEAKAGE_DIR) VIEW_CORNER=$* $(OPENROAD) $(FLOW_DIR)/views.tcl,$(LEAKAGE_DIR))

leakage_views_shift: leakage_final
	$(call stage,views_shift,$(LEAKAGE_DIR)/views/tench_rld_shift.sdc,$(LEAKAGE_VIEWS_INPUTS) constraints/shift.sdc,$(OPENROAD_VERSION),BUILD_DIR=$(LEAKAGE_DIR) VIEW_CORNER=shift $(OPENROAD) $(FLOW_DIR)/views.tcl,$(LEAKAGE_DIR))

leakage_shift_sim: leakage_final
	$(call stage,shift_sim,$(LEAKAGE_DIR)/shift_sim/sim.log,$(LEAKAGE_SHIFT_SIM_INPUTS),$(ICARUS_VERSION),BUILD_DIR=$(LEAKAGE_DIR) SHIFT_CHAINS=$(BUILD_DIR)/reports/scan_chains.txt scripts/shift_sim.sh,$(LEAKAGE_DIR))

leakage: leakage_views leakage_shift_sim

# Hand-off views and the whole sign-off with the project's own checks
.PHONY: handoff handoff-1.0 signoff signoff-checks signoff-checks-leakage

# Release 1.1's views come from the leakage ECO's database; handoff-1.0 builds release 1.0's
handoff: leakage_views

handoff-1.0: final views

# SHA-256 sums of the block's and the ECO's databases, layouts and views, dates left out, into
# build/checksums.txt; CHECKSUMS_REF=FILE compares the build with sums written before
.PHONY: checksums
CHECKSUMS_REF ?=
checksums: handoff-1.0 handoff
	python3 scripts/build_checksums.py write build/checksums.txt
	$(if $(CHECKSUMS_REF),python3 scripts/build_checksums.py check $(CHECKSUMS_REF))

signoff-checks: handoff-1.0 shift_sim
	@failed=0; \
	for check in check-floorplan-final checks; do \
	  $(MAKE) --no-print-directory -k -j 3 $$check || failed=$$((failed + 1)); \
	done; \
	echo "signoff-checks: $$failed failed"; [ $$failed -eq 0 ]

check-floorplan-final:
	FLOORPLAN_ODB=$(BUILD_DIR)/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl

# The project's checks on the leakage ECO's database, and its leakage target against the block's
signoff-checks-leakage: leakage
	@failed=0; \
	for check in checks-leakage; do \
	  $(MAKE) --no-print-directory -k -j 3 $$check || failed=$$((failed + 1)); \
	done; \
	echo "signoff-checks-leakage: $$failed failed"; [ $$failed -eq 0 ]

# The block's sign-off and its project checks start once its views and shift simulation are built.
# Beside them the leakage ECO and its views are built, and then its own sign-off and checks run. All of
# them only read the block's build. Each one's output is printed when all end.
# SIGNOFF_ARGS=--release applies the release bars to both configurations.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory -j 4 views shift_sim
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@start=$$(date +%s); \
	signoff run signoff/tench_rld.toml -j 8 $(SIGNOFF_ARGS) > $(BUILD_DIR)/logs/signoff.log 2>&1 & block_run=$$!; \
	( $(MAKE) --no-print-directory signoff-checks > $(BUILD_DIR)/logs/signoff_checks.log 2>&1; status=$$?; \
	  echo "signoff-checks $$(( $$(date +%s) - start ))" >> $(BUILD_DIR)/reports/runtime.txt; exit $$status ) & block_checks=$$!; \
	$(MAKE) --no-print-directory -j 4 leakage > $(BUILD_DIR)/logs/leakage_build.log 2>&1; built=$$?; \
	echo "leakage-build $$(( $$(date +%s) - start ))" >> $(BUILD_DIR)/reports/runtime.txt; \
	leakage_status=1; leakage_checks=1; \
	if [ $$built -eq 0 ]; then \
	  signoff run signoff/tench_rld_leakage.toml -j 8 $(SIGNOFF_ARGS) > $(BUILD_DIR)/logs/signoff_leakage.log 2>&1 & leakage_run=$$!; \
	  $(MAKE) --no-print-directory signoff-checks-leakage > $(BUILD_DIR)/logs/signoff_checks_leakage.log 2>&1; leakage_checks=$$?; \
	  echo "signoff-checks-leakage $$(( $$(date +%s) - start ))" >> $(BUILD_DIR)/reports/runtime.txt; \
	  wait $$leakage_run; leakage_status=$$?; \
	  echo "signoff-leakage $$(( $$(date +%s) - start ))" >> $(BUILD_DIR)/reports/runtime.txt; \
	fi; \
	wait $$block_checks; checks=$$?; \
	wait $$block_run; status=$$?; \
	echo "signoff $$(( $$(date +%s) - start ))" >> $(BUILD_DIR)/reports/runtime.txt; \
	tail -n 40 $(BUILD_DIR)/logs/leakage_build.log; \
	cat $(BUILD_DIR)/logs/signoff_checks.log $(BUILD_DIR)/logs/signoff.log; \
	[ $$built -eq 0 ] && cat $(BUILD_DIR)/logs/signoff_checks_leakage.log $(BUILD_DIR)/logs/signoff_leakage.log; \
	echo "make signoff: block sign-off $$status, block checks $$checks, leakage build $$built,\
	  leakage sign-off $$leakage_status, leakage checks $$leakage_checks (0 is a pass)"; \
	[ $$status -eq 0 ] && [ $$checks -eq 0 ] && [ $$built -eq 0 ] && [ $$leakage_status -eq 0 ] && [ $$leakage_checks -eq 0 ]

# Continuous integration: the model's tests, the testbench with coverage and mutants, the flow
# through global placement, the early sign-off on the placed database and the floorplan check.
# Every step runs, and the closing line counts them.
CI_OUT := build/ci
CI_STEPS := ci-model ci-bench ci-lock-leakage row-sim ci-place ci-early check-floorplan

.PHONY: ci ci-model ci-bench ci-lock-leakage ci-early check-floorplan

ci-model:
	python3 -m pytest -q model

ci-bench:
	signoff run signoff/tench_rld.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench -j 8

# The ECO configuration's lock check, with its design group so that the run judges something where
# no locked copy lies beside the checkout and lock is not applicable (a run that judges nothing fails)
ci-lock-leakage:
	signoff run signoff/tench_rld_leakage.toml --only lock,design --out $(CI_OUT)/lock_leakage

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
.PHONY: check-clock-tree check-vt-mix check-power-ratio four-state-sim row-sim check-liberty check-abutment gate-sim checks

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

# The bench on both netlists with the divider modelled as in the RTL, in place of sign-off's gatesim (tb/pending)
gate-sim:
	GATE_NETLIST=$(BUILD_DIR)/1_synth.v GATE_BUILD=build/checks/gate_sim_synth bash scripts/gate_sim.sh
	GATE_NETLIST=$(BUILD_DIR)/6_final.v GATE_BUILD=build/checks/gate_sim_final bash scripts/gate_sim.sh

checks: check-clock-tree check-vt-mix check-power-ratio four-state-sim row-sim check-liberty check-abutment gate-sim

# The same checks on the leakage ECO's database, each in build folders of its own. The four-state run is
# of the RTL, which the ECO does not change; it runs here too, so that both lists are whole.
LEAKAGE_CHECKS := build/checks_leakage
.PHONY: leakage-check-floorplan leakage-check-clock-tree leakage-check-vt-mix leakage-check-power-ratio \
  leakage-four-state-sim leakage-check-liberty leakage-check-abutment leakage-check-leakage leakage-gate-sim checks-leakage

leakage-check-floorplan:
	FLOORPLAN_ODB=$(LEAKAGE_DIR)/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl

leakage-check-clock-tree:
	CLOCK_TREE_ODB=$(LEAKAGE_DIR)/6_final.odb CLOCK_TREE_SPEF=$(LEAKAGE_DIR)/views/tench_rld_CORNER.spef \
	  CLOCK_TREE_BUILD=$(LEAKAGE_CHECKS)/clock_tree openroad -no_init -exit scripts/check_clock_tree.tcl

leakage-check-vt-mix:
	VT_MIX_ODB=$(LEAKAGE_DIR)/6_final.odb openroad -no_init -exit scripts/check_vt_mix.tcl

leakage-check-power-ratio:
	POWER_NETLIST=$(LEAKAGE_DIR)/6_final.v POWER_ODB=$(LEAKAGE_DIR)/6_final.odb \
	  POWER_SPEF=$(LEAKAGE_DIR)/views/tench_rld_SS.spef POWER_BUILD=$(LEAKAGE_CHECKS)/power bash scripts/check_power_ratio.sh

leakage-four-state-sim:
	FOUR_STATE_BUILD=$(LEAKAGE_CHECKS)/four_state bash scripts/four_state_sim.sh

leakage-check-liberty:
	LIBERTY_ODB=$(LEAKAGE_DIR)/6_final.odb LIBERTY_SPEF=$(LEAKAGE_DIR)/views/tench_rld_CORNER.spef \
	  LIBERTY_VIEW=$(LEAKAGE_DIR)/views/tench_rld_CORNER.lib LIBERTY_EARLY_VIEW=$(LEAKAGE_DIR)/views/tench_rld_CORNER_early.lib \
	  LIBERTY_BUILD=$(LEAKAGE_CHECKS)/liberty openroad -no_init -exit scripts/check_liberty.tcl

leakage-check-abutment:
	ABUTMENT_SLOW_VIEW=$(LEAKAGE_DIR)/views/tench_rld_SS.lib ABUTMENT_FAST_VIEW=$(LEAKAGE_DIR)/views/tench_rld_FF.lib \
	  ABUTMENT_FAST_EARLY_VIEW=$(LEAKAGE_DIR)/views/tench_rld_FF_early.lib ABUTMENT_BUILD=$(LEAKAGE_CHECKS)/abutment \
	  openroad -no_init -exit scripts/check_abutment.tcl

leakage-check-leakage:
	LEAKAGE_AFTER_ODB=$(LEAKAGE_DIR)/6_final.odb LEAKAGE_AFTER_SPEF=$(LEAKAGE_DIR)/views/tench_rld_SS.spef \
	  LEAKAGE_BUILD=$(LEAKAGE_CHECKS)/leakage bash scripts/check_leakage.sh

leakage-gate-sim:
	GATE_NETLIST=$(LEAKAGE_DIR)/6_final.v GATE_BUILD=$(LEAKAGE_CHECKS)/gate_sim bash scripts/gate_sim.sh

checks-leakage: leakage-check-floorplan leakage-check-clock-tree leakage-check-vt-mix leakage-check-power-ratio \
  leakage-four-state-sim leakage-check-liberty leakage-check-abutment leakage-check-leakage leakage-gate-sim
