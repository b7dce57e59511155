DESIGN ?= im2c
DESIGN_JSON ?= design.json
THREADS ?= 4

BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
SETUP := flow/$(DESIGN)/setup.tcl
FLOW_LIB := $(wildcard flow/lib/*.tcl)
CONSTRAINTS := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
export DESIGN THREADS

# Runs one stage with its log, and appends its wall time to the stage times.
define run_stage
	@mkdir -p $(LOGS)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" >> $(BUILD)/stage_times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(LOGS)/$(1).log; exit $$status; fi
endef

.PHONY: all views synth floorplan place_global scan place early images power-sources check-floorplan \
	check-floorplan-selftest ci ci-flow test-function test-model test-units clean-flow

all: place

# VIEWS

$(BUILD)/views/.done: flow/sram_views.tcl $(SETUP)
	@mkdir -p $(BUILD)/views
	tclsh flow/sram_views.tcl
	@touch $@

views: $(BUILD)/views/.done

# SYNTHESIS

$(BUILD)/1_synth.v: $(DESIGN_JSON) $(DESIGN_FILES) flow/synth.tcl $(SETUP) $(BUILD)/views/.done
	$(call run_stage,1_synth,env DESIGN_FILES="$(DESIGN_FILES)" NETLIST=$@ yosys -c flow/synth.tcl)

synth: $(BUILD)/1_synth.v

# FLOORPLAN, PLACEMENT, SCAN

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl $(FLOW_LIB) $(CONSTRAINTS)
	$(call run_stage,2_floorplan,$(OPENROAD) flow/$(DESIGN)/floorplan.tcl)

$(BUILD)/3_1_place_gp.odb: $(BUILD)/2_floorplan.odb flow/$(DESIGN)/place.tcl
	$(call run_stage,3_1_place_gp,$(OPENROAD) flow/$(DESIGN)/place.tcl)

$(BUILD)/3_2_scan.odb: $(BUILD)/3_1_place_gp.odb flow/$(DESIGN)/scan.tcl
	$(call run_stage,3_2_scan,$(OPENROAD) flow/$(DESIGN)/scan.tcl)

$(BUILD)/3_3_place_dp.odb: $(BUILD)/3_2_scan.odb flow/$(DESIGN)/detail_place.tcl
	$(call run_stage,3_3_place_dp,$(OPENROAD) flow/$(DESIGN)/detail_place.tcl)

floorplan: $(BUILD)/2_floorplan.odb
place_global: $(BUILD)/3_1_place_gp.odb
scan: $(BUILD)/3_2_scan.odb
place: $(BUILD)/3_3_place_dp.odb

images: $(BUILD)/2_floorplan.png $(BUILD)/3_3_place_dp.png

$(BUILD)/%.png: $(BUILD)/%.odb flow/image.tcl
	$(call run_stage,image_$*,env STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl)

# Supply feed points for the sign-off configuration, from the floorplan's met5 straps.
power-sources: $(BUILD)/2_floorplan.odb
	@env SOURCES_DB=$< $(OPENROAD) flow/power_sources.tcl | grep -E '^(sources|  \[|\])'

# CHECKS

# Constraints and taps of the placed design, in every mode and corner.
early: $(BUILD)/3_3_place_dp.odb
	signoff run signoff/$(DESIGN).toml --early $< -D design_json=$(DESIGN_JSON)

check-floorplan: $(BUILD)/3_3_place_dp.odb
	env CHECK_DB=$< CHECK_SETUP=$(SETUP) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a settings file whose top routing layer is met5.
check-floorplan-selftest: $(BUILD)/3_2_scan.odb
	@if env CHECK_DB=$< CHECK_SETUP=tests/cases/setup_top_layer_met5.tcl \
		$(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_selftest.log 2>&1; then \
		echo "check-floorplan-selftest: the check passed a bad settings file"; exit 1; \
	fi
	@grep -q "FAIL routing layers" $(LOGS)/check_floorplan_selftest.log || \
		{ echo "check-floorplan-selftest: the check failed for another reason"; \
		tail -5 $(LOGS)/check_floorplan_selftest.log; exit 1; }
	@echo "check-floorplan-selftest: bad settings file rejected"

# CI

# The CI flow stops once the chains are stitched on the global placement.
ci-flow: $(BUILD)/3_2_scan.odb check-floorplan-selftest
	env CHECK_DB=$(BUILD)/3_2_scan.odb CHECK_SETUP=$(SETUP) $(OPENROAD) scripts/check_floorplan.tcl
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_2_scan.odb -D design_json=$(DESIGN_JSON)

# Model, unit testbenches, then the sign-off's own function checks on the RTL.
test-function: test-model test-units
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/function -D design_json=$(DESIGN_JSON)

test-model:
	python3 -m pytest -q tests/test_model.py

test-units:
	$(MAKE) -C tests/unit all

ci: ci-flow test-function

clean-flow:
	rm -rf $(BUILD)
