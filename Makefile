DESIGN ?= im2c
DESIGN_JSON ?= design.json
THREADS ?= 4

BUILD ?= build/$(DESIGN)
PLACE_TIMING_DRIVEN ?= 1
ECO_ANTENNA ?= 1
ECO_ANTENNA_ROUNDS ?= 3
ECO_ANTENNA_BUFFERS ?= 1
# Extra flags of the sign-off run in 'make signoff', such as --record.
SIGNOFF_ARGS ?=
LOGS := $(BUILD)/logs
SETUP := flow/$(DESIGN)/setup.tcl
FLOW_LIB := $(wildcard flow/lib/*.tcl)
CONSTRAINTS := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc constraints/$(DESIGN)_flow.sdc
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
export DESIGN THREADS PLACE_TIMING_DRIVEN ECO_ANTENNA_BUFFERS
export BUILD_DIR := $(BUILD)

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
	check-floorplan-selftest ci ci-flow test-function test-model test-units clean-flow \
	cts grt drt fill eco final stamps measure signoff check-utilization check-core-clock check-lane-clocks \
	check-output-skew check-guides-selftest check-core-clock-selftest check-lane-clocks-selftest check-output-skew-selftest report-lanes \
	lane-timing pin-table macro-detours handoff check-handoff check-handoff-selftest signoff-release check-scan-selects-selftest \
	gate-duty gate-budget-selftest trial-report check-keepout-wires check-keepout-wires-selftest

all: place

# CONTENT STAMPS

# Each stage depends on a stamp of its source inputs' content (and of the settings passed from make
# that change its result). A stamp is rewritten only when that content changes, so a stage is redone
# when its inputs change, not when their dates do, as on a fresh checkout over a kept build folder.
STAMPS := $(BUILD)/stamps

.PHONY: FORCE
FORCE:

define stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LIB = $(addprefix flow/lib/,$(addsuffix .tcl,$(1)))
STAGE_INPUTS_views := flow/sram_views.tcl $(SETUP)
STAGE_INPUTS_1_synth = $(DESIGN_JSON) $(DESIGN_FILES) flow/synth.tcl $(SETUP)
STAGE_INPUTS_2_floorplan := flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl $(SETUP) $(CONSTRAINTS) \
	$(call LIB,flow floorplan scan)
STAGE_INPUTS_3_1_place_gp := flow/$(DESIGN)/place.tcl $(call LIB,flow floorplan place)
STAGE_INPUTS_3_2_scan := flow/$(DESIGN)/scan.tcl $(call LIB,flow floorplan scan)
STAGE_INPUTS_3_3_place_dp := flow/$(DESIGN)/detail_place.tcl $(call LIB,flow floorplan scan place)
STAGE_INPUTS_4_cts := flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/shift_hold.tcl $(call LIB,flow floorplan place scan clock_tree)
STAGE_INPUTS_5_1_grt := flow/$(DESIGN)/global_route.tcl $(call LIB,flow)
STAGE_INPUTS_5_2_drt := flow/$(DESIGN)/detail_route.tcl $(call LIB,flow)
STAGE_INPUTS_5_3_fill := flow/$(DESIGN)/fill.tcl $(call LIB,flow)
STAGE_INPUTS_5_4_eco := flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/eco_route.tcl flow/$(DESIGN)/eco_antenna.tcl \
	scripts/eco_route.sh $(call LIB,flow eco)
STAGE_INPUTS_6_final := flow/$(DESIGN)/final.tcl $(call LIB,flow)
STAGE_INPUTS_6_gds := flow/klayout_tech.tcl
STAGE_INPUTS_image := flow/image.tcl
STAGE_SETTINGS_3_1_place_gp = PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN)
STAGE_SETTINGS_5_4_eco = ECO_ANTENNA=$(ECO_ANTENNA) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	ECO_ANTENNA_BUFFERS=$(ECO_ANTENNA_BUFFERS)

# A stage's stamp: the settings from make that change its result, then its inputs' checksums.
$(STAMPS)/%: FORCE
	$(call stamp,$(STAGE_INPUTS_$*),$(STAGE_SETTINGS_$*))

stamps: $(addprefix $(STAMPS)/,views 1_synth 2_floorplan 3_1_place_gp 3_2_scan 3_3_place_dp 4_cts \
	5_1_grt 5_2_drt 5_3_fill 5_4_eco 6_final 6_gds)

# VIEWS

$(BUILD)/views/.done: $(STAMPS)/views
	@mkdir -p $(BUILD)/views
	tclsh flow/sram_views.tcl
	@touch $@

views: $(BUILD)/views/.done

# SYNTHESIS

$(BUILD)/1_synth.v: $(STAMPS)/1_synth $(BUILD)/views/.done
	$(call run_stage,1_synth,env DESIGN_FILES="$(DESIGN_FILES)" NETLIST=$@ yosys -c flow/synth.tcl)

synth: $(BUILD)/1_synth.v

# FLOORPLAN, PLACEMENT, SCAN

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/2_floorplan
	$(call run_stage,2_floorplan,$(OPENROAD) flow/$(DESIGN)/floorplan.tcl)

$(BUILD)/3_1_place_gp.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/3_1_place_gp
	$(call run_stage,3_1_place_gp,$(OPENROAD) flow/$(DESIGN)/place.tcl)

$(BUILD)/3_2_scan.odb: $(BUILD)/3_1_place_gp.odb $(STAMPS)/3_2_scan
	$(call run_stage,3_2_scan,$(OPENROAD) flow/$(DESIGN)/scan.tcl)

$(BUILD)/3_3_place_dp.odb: $(BUILD)/3_2_scan.odb $(STAMPS)/3_3_place_dp
	$(call run_stage,3_3_place_dp,$(OPENROAD) flow/$(DESIGN)/detail_place.tcl)

floorplan: $(BUILD)/2_floorplan.odb
place_global: $(BUILD)/3_1_place_gp.odb
scan: $(BUILD)/3_2_scan.odb
place: $(BUILD)/3_3_place_dp.odb

# CLOCK TREE, ROUTING AND GDS

$(BUILD)/4_cts.odb: $(BUILD)/3_3_place_dp.odb $(STAMPS)/4_cts
	$(call run_stage,4_cts,$(OPENROAD) flow/$(DESIGN)/clock.tcl)
	$(call run_stage,4_cts_shift_hold,$(OPENROAD) flow/$(DESIGN)/shift_hold.tcl)

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(STAMPS)/5_1_grt
	$(call run_stage,5_1_grt,$(OPENROAD) flow/$(DESIGN)/global_route.tcl)

$(BUILD)/5_2_drt.odb: $(BUILD)/5_1_grt.odb $(STAMPS)/5_2_drt
	$(call run_stage,5_2_drt,$(OPENROAD) flow/$(DESIGN)/detail_route.tcl)

$(BUILD)/5_3_fill.odb: $(BUILD)/5_2_drt.odb $(STAMPS)/5_3_fill
	$(call run_stage,5_3_fill,$(OPENROAD) flow/$(DESIGN)/fill.tcl)

$(BUILD)/5_4_eco.odb: $(BUILD)/5_3_fill.odb $(STAMPS)/5_4_eco
	$(call run_stage,5_4_eco,$(OPENROAD) flow/$(DESIGN)/eco.tcl)
ifeq ($(ECO_ANTENNA),1)
	$(call run_stage,5_4_eco_route,scripts/eco_route.sh 5_4_eco_placed 5_4_eco_routed $(OPENROAD))
	$(call run_stage,5_4_eco_antenna,env ECO_ANTENNA_ROUND=1 $(OPENROAD) flow/$(DESIGN)/eco_antenna.tcl)
ifeq ($(ECO_ANTENNA_ROUNDS),3)
	$(call run_stage,5_4_eco_antenna_route,scripts/eco_route.sh 5_4_eco_antenna_placed 5_4_eco_antenna_routed $(OPENROAD))
	$(call run_stage,5_4_eco_antenna2_slack,env ECO_ANTENNA_ROUND=2 ECO_ANTENNA_SLACKS=1 $(OPENROAD) flow/$(DESIGN)/eco_antenna.tcl)
	$(call run_stage,5_4_eco_antenna2,env ECO_ANTENNA_ROUND=2 $(OPENROAD) flow/$(DESIGN)/eco_antenna.tcl)
	$(call run_stage,5_4_eco_antenna2_route,scripts/eco_route.sh 5_4_eco_antenna2_placed 5_4_eco_antenna2_routed $(OPENROAD))
	$(call run_stage,5_4_eco_antenna3_slack,env ECO_ANTENNA_ROUND=3 ECO_ANTENNA_SLACKS=1 $(OPENROAD) flow/$(DESIGN)/eco_antenna.tcl)
	$(call run_stage,5_4_eco_antenna3,env ECO_ANTENNA_ROUND=3 $(OPENROAD) flow/$(DESIGN)/eco_antenna.tcl)
	$(call run_stage,5_4_eco_antenna3_route,scripts/eco_route.sh 5_4_eco_antenna3_placed 5_4_eco $(OPENROAD))
else ifeq ($(ECO_ANTENNA_ROUNDS),2)
	$(call run_stage,5_4_eco_antenna_route,scripts/eco_route.sh 5_4_eco_antenna_placed 5_4_eco_antenna_routed $(OPENROAD))
	$(call run_stage,5_4_eco_antenna2_slack,env ECO_ANTENNA_ROUND=2 ECO_ANTENNA_SLACKS=1 $(OPENROAD) flow/$(DESIGN)/eco_antenna.tcl)
	$(call run_stage,5_4_eco_antenna2,env ECO_ANTENNA_ROUND=2 $(OPENROAD) flow/$(DESIGN)/eco_antenna.tcl)
	$(call run_stage,5_4_eco_antenna2_route,scripts/eco_route.sh 5_4_eco_antenna2_placed 5_4_eco $(OPENROAD))
else
	$(call run_stage,5_4_eco_antenna_route,scripts/eco_route.sh 5_4_eco_antenna_placed 5_4_eco $(OPENROAD))
endif
else
	$(call run_stage,5_4_eco_route,scripts/eco_route.sh 5_4_eco_placed 5_4_eco $(OPENROAD))
endif

# ECO=0 takes the final database from fill, without the ECO round. The antenna round on the ECO's
# routes is on by default: on run 23's database it took the antenna nets from 308 to 145 at no cost
# in setup, slew or capacitance (run 26). ECO_ANTENNA=0 leaves it out. A second round
# (flow/$(DESIGN)/eco_antenna.tcl) repairs the pins that the first round's route left over the rule,
# and a third those of the second's (run 48 ended with one net over the rule after two rounds);
# ECO_ANTENNA_ROUNDS=2 or 1 leaves them out.
ECO ?= 1
FINAL_FROM := $(if $(filter 1,$(ECO)),5_4_eco,5_3_fill)
STAGE_SETTINGS_6_final = FINAL_FROM=$(FINAL_FROM)

$(BUILD)/6_final.odb: $(BUILD)/$(FINAL_FROM).odb $(STAMPS)/6_final
	$(call run_stage,6_final,env FINAL_FROM=$(FINAL_FROM) $(OPENROAD) flow/$(DESIGN)/final.tcl)

# The GDS is streamed from the DEF by the flow's own KLayout script, with the cell and SRAM layouts merged in.
GDS_FILES := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(STAMPS)/6_gds
	tclsh flow/klayout_tech.tcl
	$(call run_stage,6_gds,klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/6_final.def \
		-rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
drt: $(BUILD)/5_2_drt.odb
fill: $(BUILD)/5_3_fill.odb
eco: $(BUILD)/5_4_eco.odb
final: $(BUILD)/6_final.gds

images: $(BUILD)/2_floorplan.png $(BUILD)/3_3_place_dp.png $(BUILD)/6_final.png $(BUILD)/5_1_grt_congestion.png

$(BUILD)/5_1_grt_congestion.png: $(BUILD)/5_1_grt.odb flow/congestion_image.tcl
	$(call run_stage,image_congestion,env QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/congestion_image.tcl)

$(BUILD)/%.png: $(BUILD)/%.odb $(STAMPS)/image
	$(call run_stage,image_$*,env STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl)

# Supply feed points of the sign-off configuration, from the floorplan's met5 straps, written into
# its [power] table.
power-sources: $(BUILD)/2_floorplan.odb
	@env SOURCES_DB=$< $(OPENROAD) flow/power_sources.tcl | grep -E '^(sources|  \[|\])' | \
		python3 scripts/update_power_sources.py signoff/$(DESIGN).toml

# CHECKS

# Constraints and taps of the placed design, in every mode and corner.
early: $(BUILD)/3_3_place_dp.odb
	signoff run signoff/$(DESIGN).toml --early $< -D design_json=$(DESIGN_JSON) -D build=$(BUILD)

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

# MEASUREMENTS

# The targets that sign-off does not measure, from the routed database, one corner a session.
CORNERS := ss_100C_1v60 ff_n40C_1v95
MEASURE_DB ?= $(BUILD)/6_final.odb
check-core-clock check-lane-clocks check-output-skew: check-%: $(MEASURE_DB)
	@mkdir -p $(LOGS)
	@status=0; for corner in $(CORNERS); do \
		env MEASURE_DB=$(MEASURE_DB) MEASURE_CORNER=$$corner $(if $(MEASURE_SPEF_DIR),MEASURE_SPEF_DIR=$(MEASURE_SPEF_DIR)) \
			$(OPENROAD) scripts/check_$(subst -,_,$*).tcl \
			> $(LOGS)/check_$(subst -,_,$*)_$$corner.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|  )' $(LOGS)/check_$(subst -,_,$*)_$$corner.log; \
		grep -q "all items passed" $(LOGS)/check_$(subst -,_,$*)_$$corner.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-$*: failed, see $(LOGS)/check_$(subst -,_,$*)_*.log"; fi; exit $$status

# A placement or clock tree trial, judged against another build at the same stage: each path group's
# worst slack and each SRAM's read path, the core clock's insertion, skew and SRAM pin arrivals, and
# the output lane's skew, one corner a session, with placement parasitics.
TRIAL_DB ?= $(BUILD)/4_cts.odb
TRIAL_LOGS ?= $(LOGS)
trial-report:
	@mkdir -p $(TRIAL_LOGS)
	@status=0; for corner in $(CORNERS); do \
		for script in trial_timing check_core_clock check_output_skew; do \
			env MEASURE_DB=$(TRIAL_DB) MEASURE_CORNER=$$corner MEASURE_PARASITICS=placement \
				$(OPENROAD) scripts/$$script.tcl > $(TRIAL_LOGS)/trial_$${script}_$$corner.log 2>&1 || status=1; \
			grep -E '^(group|read|PASS|FAIL|  )' $(TRIAL_LOGS)/trial_$${script}_$$corner.log; \
		done; \
	done; exit $$status

# Utilization is the floorplan check's own figure, on the routed database. Its other items judge the placement in CI.
check-utilization: $(MEASURE_DB)
	@mkdir -p $(LOGS)
	@env CHECK_DB=$< CHECK_SETUP=$(SETUP) $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_utilization.log 2>&1; \
	grep -E '^(PASS|FAIL) utilization' $(LOGS)/check_utilization.log || \
		{ echo "check-utilization: no utilization item"; tail -5 $(LOGS)/check_utilization.log; exit 1; }; \
	grep -q '^PASS utilization' $(LOGS)/check_utilization.log

# Routed wires in the keep-out, from the floorplan check's own item.
check-keepout-wires: $(MEASURE_DB)
	@mkdir -p $(LOGS)
	@env CHECK_DB=$< CHECK_SETUP=$(SETUP) $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_keepout_wires.log 2>&1; \
	grep -E '^(PASS|FAIL) keep-out wires' $(LOGS)/check_keepout_wires.log || \
		{ echo "check-keepout-wires: no keep-out wires item"; tail -5 $(LOGS)/check_keepout_wires.log; exit 1; }; \
	grep -q '^PASS keep-out wires' $(LOGS)/check_keepout_wires.log

# The item must fail on the routed database with one met2 segment added across the keep-out, and
# name the net that the segment was added to.
check-keepout-wires-selftest: $(MEASURE_DB)
	@mkdir -p $(LOGS)
	@env CHECK_DB=$< CHECK_SETUP=$(SETUP) CHECK_EDIT=tests/cases/keepout_met2_wire.tcl \
		$(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_keepout_wires_selftest.log 2>&1; \
	if grep -q '^PASS keep-out wires' $(LOGS)/check_keepout_wires_selftest.log; then \
		echo "check-keepout-wires-selftest: the check passed a damaged database"; exit 1; \
	fi; \
	net=$$(sed -n 's/^keep-out edit: .* on net //p' $(LOGS)/check_keepout_wires_selftest.log); \
	test -n "$$net" && grep -q "^FAIL keep-out wires: .*, 1 in the keep-out $$net$$" \
		$(LOGS)/check_keepout_wires_selftest.log || \
		{ echo "check-keepout-wires-selftest: the check failed for another reason"; \
		tail -5 $(LOGS)/check_keepout_wires_selftest.log; exit 1; }; \
	grep -E '^(keep-out edit|FAIL keep-out wires)' $(LOGS)/check_keepout_wires_selftest.log; \
	echo "check-keepout-wires-selftest: damaged database rejected"

measure:
	@status=0; for check in check-utilization check-keepout-wires check-core-clock check-lane-clocks check-output-skew; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# Lane setup and hold paths at each corner, one corner a session, into the reports folder.
LANES_DB ?= $(MEASURE_DB)
report-lanes: $(LANES_DB)
	@mkdir -p $(BUILD)/reports
	@for corner in $(CORNERS); do \
		env MEASURE_DB=$(LANES_DB) MEASURE_CORNER=$$corner $(OPENROAD) scripts/report_lanes.tcl \
			> $(BUILD)/reports/lanes_$$corner.rpt 2>&1 || { tail -5 $(BUILD)/reports/lanes_$$corner.rpt; exit 1; }; \
		echo "$(BUILD)/reports/lanes_$$corner.rpt"; \
	done

# The lane timing sheet, doc/lane_timing.rst, from the routed database at both corners on sign-off's
# constraints and its own extraction, so sign-off must have run on that database. RUN_NAME says which
# run and commit the figures come from. The database is not a prerequisite, so that make never
# rebuilds it here.
LANE_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
LANE_TIMING_DOC ?= doc/lane_timing.rst
LANE_TIMING_FIGURES = $(foreach corner,$(CORNERS),$(BUILD)/reports/lane_timing_$(corner).tsv)
lane-timing:
	@test -n "$(RUN_NAME)" || { echo "lane-timing: name the run, e.g. RUN_NAME='run 16 (commit 1234abc)'"; exit 1; }
	@mkdir -p $(BUILD)/reports $(LOGS)
	@rm -f $(LANE_TIMING_FIGURES)
	@for corner in $(CORNERS); do \
		start=$$(date +%s); \
		env MEASURE_DB=$(MEASURE_DB) MEASURE_CORNER=$$corner LANE_PARASITICS=$(LANE_PARASITICS) \
			LANE_TIMING_OUT=$(BUILD)/reports/lane_timing_$$corner.tsv $(OPENROAD) scripts/lane_timing.tcl \
			> $(LOGS)/lane_timing_$$corner.log 2>&1 || { tail -5 $(LOGS)/lane_timing_$$corner.log; exit 1; }; \
		grep "^lane timing at" $(LOGS)/lane_timing_$$corner.log; \
		echo "lane-timing: $$corner $$(( $$(date +%s) - start )) s"; \
	done
	python3 scripts/lane_timing.py --run "$(RUN_NAME)" --out $(LANE_TIMING_DOC) $(LANE_TIMING_FIGURES)

# Global-route detours at the SRAM pins, by macro and port (a report; scripts/macro_detours.tcl).
DETOUR_DB ?= $(BUILD)/5_1_grt.odb
macro-detours:
	@mkdir -p $(LOGS)
	@env DETOUR_DB=$(DETOUR_DB) $(OPENROAD) scripts/macro_detours.tcl > $(LOGS)/macro_detours.log 2>&1 || \
		{ tail -3 $(LOGS)/macro_detours.log; exit 1; }
	@grep -v '^\[' $(LOGS)/macro_detours.log

# Pins by edge and layer, as the table of doc/integration.rst.
PIN_DB ?= $(MEASURE_DB)
pin-table:
	@env PIN_DB=$(PIN_DB) $(OPENROAD) scripts/pin_table.tcl

# Each measurement must fail on a damaged clock tree. The damage is an assigned delay from
# tests/cases/, applied to the tree database with placement parasitics at the fast corner, where
# the undamaged tree meets every target.
SELFTEST = env MEASURE_DB=$(BUILD)/4_cts.odb MEASURE_CORNER=ff_n40C_1v95 MEASURE_PARASITICS=placement \
	MEASURE_EDIT=tests/cases/$(2) $(OPENROAD) scripts/$(1).tcl > $(LOGS)/$(1)_selftest.log 2>&1 && \
	{ echo "$(1): the check passed a damaged tree"; exit 1; }; \
	grep -q "^FAIL $(3)" $(LOGS)/$(1)_selftest.log || \
	{ echo "$(1): the check failed for another reason"; tail -5 $(LOGS)/$(1)_selftest.log; exit 1; }; \
	echo "$(1): damaged tree rejected"; grep "^FAIL $(3)" $(LOGS)/$(1)_selftest.log

# The global-route stage stops on nets with a pin outside their guides: that count must rise when a
# flop is moved after the route.
check-guides-selftest: $(BUILD)/5_1_grt.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) tests/cases/guides_moved_flop.tcl > $(LOGS)/check_guides_selftest.log 2>&1 || \
		{ tail -5 $(LOGS)/check_guides_selftest.log; exit 1; }
	@tail -2 $(LOGS)/check_guides_selftest.log

check-core-clock-selftest: $(BUILD)/4_cts.odb
	@mkdir -p $(LOGS)
	@$(call SELFTEST,check_core_clock,core_clock_slow_leaf.tcl,core_clk skew)

check-lane-clocks-selftest: $(BUILD)/4_cts.odb
	@mkdir -p $(LOGS)
	@$(call SELFTEST,check_lane_clocks,lane_clock_slow_buffer.tcl,tx_fclk insertion)

check-output-skew-selftest: $(BUILD)/4_cts.odb
	@mkdir -p $(LOGS)
	@$(call SELFTEST,check_output_skew,output_clock_late.tcl,output skew)

# GATE-LEVEL CHECKS

DFT ?= build/dft
SCAN_DB ?= $(BUILD)/3_3_place_dp.odb
SCAN_CHAIN_DIR ?= $(BUILD)
XRESET_NETLIST ?= $(BUILD)/6_final.v

.PHONY: scan-netlist check-scan check-scan-selftest check-xreset check-xreset-selftest

# The netlist is written with the chain order files of the same run beside it.
scan-netlist: $(SCAN_DB)
	@mkdir -p $(DFT)
	@rm -rf $(DFT)/chains && mkdir -p $(DFT)/chains && cp $(SCAN_CHAIN_DIR)/scan_chain_*.txt $(DFT)/chains/
	@env NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$(DFT)/scan_netlist.v $(OPENROAD) tests/gate/write_netlist.tcl \
		> $(DFT)/scan_netlist.log 2>&1 || { tail -5 $(DFT)/scan_netlist.log; exit 1; }

# SCAN_ARGS can set a limit on the shift cycles with a macro selected (--max-select-low-cycles).
SCAN_ARGS ?=
check-scan: scan-netlist
	python3 tests/gate/scan_shift.py --netlist $(DFT)/scan_netlist.v --chains $(DFT)/chains --work $(DFT)/scan $(SCAN_ARGS)

# The check must fail on a netlist in which two adjacent flops of chain 3 trade places. The
# chain keeps its length, so only the flops' loads show the damage.
check-scan-selftest: scan-netlist
	@python3 tests/gate/break_scan_chain.py --netlist $(DFT)/scan_netlist.v --chains $(DFT)/chains \
		--case tests/cases/scan_swapped_flops.txt --out $(DFT)/scan_swapped_netlist.v
	@if python3 tests/gate/scan_shift.py --netlist $(DFT)/scan_swapped_netlist.v --chains $(DFT)/chains \
		--work $(DFT)/scan_selftest > $(DFT)/scan_selftest.log 2>&1; then \
		echo "check-scan-selftest: the check passed a bad netlist"; exit 1; \
	fi
	@grep -q "^FAIL 1 of 8 chains" $(DFT)/scan_selftest.log && \
		grep -q "^chain 3: .* 0 of [0-9]* bits at scan_out wrong, [1-9][0-9]* flop loads wrong" $(DFT)/scan_selftest.log || \
		{ echo "check-scan-selftest: the check failed for another reason"; tail -5 $(DFT)/scan_selftest.log; exit 1; }
	@grep "^chain 3: cycle" $(DFT)/scan_selftest.log | head -2
	@grep -E "^(chain 3: [0-9]+ flops|FAIL)" $(DFT)/scan_selftest.log
	@echo "check-scan-selftest: bad netlist rejected"

# Four-state reset on the final netlist. XRESET_NETLIST can name the synthesized one.
check-xreset: $(XRESET_NETLIST)
	python3 tests/gate/xreset.py --netlist $(XRESET_NETLIST) --work $(DFT)/xreset

# The check must fail on a netlist in which the flop behind out_valid has lost its reset.
check-xreset-selftest: $(XRESET_NETLIST)
	@mkdir -p $(DFT)
	@python3 tests/gate/cut_output_reset.py --netlist $(XRESET_NETLIST) --case tests/cases/xreset_cut_reset.txt \
		--out $(DFT)/xreset_cut_netlist.v
	@if python3 tests/gate/xreset.py --netlist $(DFT)/xreset_cut_netlist.v --work $(DFT)/xreset_selftest \
		> $(DFT)/xreset_selftest.log 2>&1; then \
		echo "check-xreset-selftest: the check passed a bad netlist"; exit 1; \
	fi
	@grep -q "^FAIL 1 of 35 output bits unknown" $(DFT)/xreset_selftest.log && \
		grep -q "^unknown out_valid " $(DFT)/xreset_selftest.log || \
		{ echo "check-xreset-selftest: the check failed for another reason"; tail -5 $(DFT)/xreset_selftest.log; exit 1; }
	@grep -E "^(unknown|FAIL)" $(DFT)/xreset_selftest.log
	@echo "check-xreset-selftest: bad netlist rejected"

# HAND-OFF

# Views for chip integration, from the routed database and sign-off's extraction of it. The rules name
# those inputs only in a stamp, never as prerequisites, so a hand-off never starts a flow stage.
HANDOFF_BUILD ?= $(BUILD)
HANDOFF := $(HANDOFF_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_BUILD)/handoff_work
HANDOFF_FROM ?= $(HANDOFF_BUILD)/6_final
HANDOFF_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_INPUTS = $(addprefix $(HANDOFF_FROM),.odb .def .gds) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/$(corner).spef)
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.odb .def .gds .lef .v .pg.v) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
HANDOFF_ENV = env HANDOFF_DB=$(HANDOFF_FROM).odb HANDOFF_SPEF_DIR=$(HANDOFF_SPEF_DIR)
STAGE_INPUTS_handoff_abstract := flow/handoff/abstract.tcl $(SETUP)
STAGE_INPUTS_handoff_netlist := flow/handoff/netlist.tcl $(SETUP)
STAGE_INPUTS_handoff_sdc := flow/handoff/sdc.tcl $(SETUP) constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
STAGE_INPUTS_handoff_model := flow/handoff/timing_model.tcl flow/handoff/timing_model_fix.py $(SETUP)

$(STAMPS)/handoff_inputs: FORCE
	@for file in $(HANDOFF_INPUTS); do \
		test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	$(call stamp,$(HANDOFF_INPUTS),)

$(HANDOFF_WORK)/copied: $(STAMPS)/handoff_inputs
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(HANDOFF_FROM).odb $(HANDOFF)/$(DESIGN).odb
	cp $(HANDOFF_FROM).def $(HANDOFF)/$(DESIGN).def
	cp $(HANDOFF_FROM).gds $(HANDOFF)/$(DESIGN).gds
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_SPEF_DIR)/$$corner.spef $(HANDOFF)/$(DESIGN)_$$corner.spef; done
	@touch $@

$(HANDOFF)/$(DESIGN).odb $(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN).gds \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef): $(HANDOFF_WORK)/copied

$(HANDOFF)/$(DESIGN).lef: $(STAMPS)/handoff_inputs $(STAMPS)/handoff_abstract
	@mkdir -p $(HANDOFF)
	$(call run_stage,handoff_abstract,$(HANDOFF_ENV) HANDOFF_OUT=$@ $(OPENROAD) flow/handoff/abstract.tcl)

$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pg.v &: $(STAMPS)/handoff_inputs $(STAMPS)/handoff_netlist
	@mkdir -p $(HANDOFF)
	$(call run_stage,handoff_netlist,$(HANDOFF_ENV) HANDOFF_OUT=$(HANDOFF)/$(DESIGN) $(OPENROAD) flow/handoff/netlist.tcl)

# The func mode also gives the copy that the timing models are written from.
$(HANDOFF)/$(DESIGN)_%.sdc: $(STAMPS)/handoff_inputs $(STAMPS)/handoff_sdc
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(call run_stage,handoff_sdc_$*,$(HANDOFF_ENV) HANDOFF_MODE=$* HANDOFF_SDC=constraints/$(DESIGN)_$*.sdc \
		HANDOFF_OUT=$@ HANDOFF_TIMER_OUT=$(HANDOFF_WORK)/$(DESIGN)_$*.timer.sdc \
		$(if $(filter func,$*),HANDOFF_MODEL_OUT=$(HANDOFF)/$(DESIGN)_func_model.sdc) $(OPENROAD) flow/handoff/sdc.tcl)

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_func.sdc $(STAMPS)/handoff_model
	$(call run_stage,handoff_model_$*,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF)/$(DESIGN)_func_model.sdc \
		HANDOFF_OUT=$@ $(OPENROAD) flow/handoff/timing_model.tcl)

$(HANDOFF)/manifest.json: $(HANDOFF_VIEWS) flow/handoff/manifest.py flow/handoff/notes.txt
	python3 flow/handoff/manifest.py $(HANDOFF) --database $(HANDOFF_FROM).odb --spef-dir $(HANDOFF_SPEF_DIR) \
		--notes flow/handoff/notes.txt

handoff: $(HANDOFF)/manifest.json

# Every view read back, each corner's in a session of its own. HANDOFF_DIR can name another folder,
# as the self-test does, and HANDOFF_CHECKS a part of the checks.
HANDOFF_DIR ?= $(HANDOFF)
PYTHON_EXE ?= python3
HANDOFF_CHECKS ?= layout def supply_netlist model netlist gds
check-handoff:
	@mkdir -p $(LOGS)
	@status=0; \
	run() { name=$$1; shift; "$$@" > $(LOGS)/check_handoff_$$name.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|NOTE|PORT)' $(LOGS)/check_handoff_$$name.log; \
		grep -q "all items passed" $(LOGS)/check_handoff_$$name.log || \
		{ status=1; grep -q '^FAIL' $(LOGS)/check_handoff_$$name.log || tail -3 $(LOGS)/check_handoff_$$name.log; }; }; \
	for check in $(HANDOFF_CHECKS); do \
		case $$check in \
		model|netlist) for corner in $(HANDOFF_CORNERS); do \
			run $${check}_$$corner env HANDOFF_DIR=$(HANDOFF_DIR) CHECK_VIEW=$$check CHECK_CORNER=$$corner CHECK_MODE=func \
				HANDOFF_TIMER_DIR=$(HANDOFF_WORK) $(OPENROAD) scripts/check_handoff.tcl; done; \
			if [ $$check = netlist ]; then \
				run netlist_shift env HANDOFF_DIR=$(HANDOFF_DIR) CHECK_VIEW=netlist CHECK_CORNER=ss_100C_1v60 CHECK_MODE=shift \
					HANDOFF_TIMER_DIR=$(HANDOFF_WORK) $(OPENROAD) scripts/check_handoff.tcl; fi ;; \
		gds) run gds $(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF_DIR) ;; \
		*) run $$check env HANDOFF_DIR=$(HANDOFF_DIR) CHECK_VIEW=$$check $(OPENROAD) scripts/check_handoff.tcl ;; \
		esac; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-handoff: failed, see $(LOGS)/check_handoff_*.log"; fi; exit $$status

# The check must fail on a copy of the hand-off whose LEF is cut short and whose fast model is gone.
# The copy links the other views.
HANDOFF_DAMAGED := $(BUILD)/handoff_selftest
check-handoff-selftest:
	@rm -rf $(HANDOFF_DAMAGED) && mkdir -p $(HANDOFF_DAMAGED) $(LOGS)
	@for file in $(HANDOFF)/*; do ln -s $$(realpath $$file) $(HANDOFF_DAMAGED)/; done
	@rm $(HANDOFF_DAMAGED)/$(DESIGN).lef $(HANDOFF_DAMAGED)/$(DESIGN)_ff_n40C_1v95.lib
	@head -c $$(( $$(stat -c %s $(HANDOFF)/$(DESIGN).lef) / 2 )) $(HANDOFF)/$(DESIGN).lef > $(HANDOFF_DAMAGED)/$(DESIGN).lef
	@if $(MAKE) --no-print-directory check-handoff HANDOFF_DIR=$(HANDOFF_DAMAGED) HANDOFF_CHECKS="layout model" \
		> $(LOGS)/check_handoff_selftest.log 2>&1; then \
		echo "check-handoff-selftest: the check passed a damaged hand-off"; exit 1; \
	fi
	@grep -q "^FAIL abstract" $(LOGS)/check_handoff_selftest.log && \
		grep -q "^FAIL model ff_n40C_1v95: .*missing" $(LOGS)/check_handoff_selftest.log || \
		{ echo "check-handoff-selftest: the check failed for another reason"; tail -5 $(LOGS)/check_handoff_selftest.log; exit 1; }
	@grep "^FAIL" $(LOGS)/check_handoff_selftest.log
	@echo "check-handoff-selftest: damaged hand-off rejected"

# SIGN-OFF

# From a clean checkout: the layout, its sign-off run, the project's own measurements, and the
# gate-level checks on the final netlist: every chain shifts with no SRAM selected in any shift
# cycle, the select count rejects a netlist with one select's scan_en input tied low, and the
# four-state reset. Each step runs whatever the others give, and any failing fails the target.
signoff: final
	@status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN) -D design_json=$(DESIGN_JSON) -D build=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory measure || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(BUILD)/6_final.odb DFT=$(BUILD)/dft \
		SCAN_ARGS=--max-select-low-cycles=0 || status=1; \
	$(MAKE) --no-print-directory check-scan-selects-selftest || status=1; \
	$(MAKE) --no-print-directory check-xreset XRESET_NETLIST=$(BUILD)/6_final.v DFT=$(BUILD)/dft || status=1; \
	exit $$status

# The release run's sign-off, from the database that 'make signoff' left.
signoff-release: final
	signoff run signoff/$(DESIGN).toml --release --out build/signoff/$(DESIGN)_release -D design_json=$(DESIGN_JSON) -D build=$(BUILD)

# The select count must fail on the final netlist with one select gate's scan_en input tied low.
SELECTS_SELFTEST_DB ?= $(BUILD)/6_final.odb
SELECTS_DFT := $(BUILD)/dft_selects
check-scan-selects-selftest:
	@$(MAKE) --no-print-directory scan-netlist SCAN_DB=$(SELECTS_SELFTEST_DB) DFT=$(SELECTS_DFT)
	@python3 tests/gate/tie_select_scan_en.py --netlist $(SELECTS_DFT)/scan_netlist.v \
		--case tests/cases/scan_select_tied.txt --out $(SELECTS_DFT)/scan_select_tied_netlist.v
	@if python3 tests/gate/scan_shift.py --netlist $(SELECTS_DFT)/scan_select_tied_netlist.v --chains $(SELECTS_DFT)/chains \
		--work $(SELECTS_DFT)/scan --max-select-low-cycles=0 > $(SELECTS_DFT)/selects_selftest.log 2>&1; then \
		echo "check-scan-selects-selftest: the check passed a netlist with a select that ignores scan_en"; exit 1; \
	fi
	@grep -q "^FAIL macro selects low in [1-9][0-9]* shift cycles, limit 0" $(SELECTS_DFT)/selects_selftest.log && \
		! grep -qE "^FAIL [0-9]+ of 8 chains" $(SELECTS_DFT)/selects_selftest.log || \
		{ echo "check-scan-selects-selftest: the check failed for another reason"; tail -5 $(SELECTS_DFT)/selects_selftest.log; exit 1; }
	@grep -E "^(macro selects low|FAIL)" $(SELECTS_DFT)/selects_selftest.log
	@echo "check-scan-selects-selftest: netlist with a select that ignores scan_en rejected"

# CI

# The CI flow stops once the chains are stitched on the global placement.
ci-flow: $(BUILD)/3_2_scan.odb check-floorplan-selftest
	env CHECK_DB=$(BUILD)/3_2_scan.odb CHECK_SETUP=$(SETUP) $(OPENROAD) scripts/check_floorplan.tcl
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_2_scan.odb -D design_json=$(DESIGN_JSON) -D build=$(BUILD)

# Model, unit testbenches, then the sign-off's own function checks on the RTL, coverage included.
test-function: test-model test-units
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/function -D design_json=$(DESIGN_JSON) -D build=$(BUILD)

test-model:
	python3 -m pytest -q tests/test_model.py

test-units:
	$(MAKE) -C tests/unit all

# The short flow has its own build folder and places without timing-driven mode, so that it stays
# within CI's time and never stands in for the flow's own databases.
ci: test-function
	$(MAKE) --no-print-directory ci-flow BUILD=build/ci PLACE_TIMING_DRIVEN=0

# POWER BUDGET

# Duty of every clock gate on the workload run, from the bench build of 'make test-function'.
gate-duty:
	python3 scripts/gate_duty.py build/signoff/function/bench --work build/gate_duty

# The extra bench's duty budget must fail on a copy of the RTL whose source gate opens while idle.
GATE_BUDGET_SELFTEST := build/gate_budget_selftest
gate-budget-selftest:
	@rm -rf $(GATE_BUDGET_SELFTEST) && mkdir -p $(GATE_BUDGET_SELFTEST)
	@cp -r design.json rtl tb tests signoff flow constraints $(GATE_BUDGET_SELFTEST)/
	@sed -i "s/assign source_enable = issue_source |/assign source_enable = ~issue_source |/" \
		$(GATE_BUDGET_SELFTEST)/rtl/im2c_bin_proc.sv
	@grep -q "assign source_enable = ~issue_source |" $(GATE_BUDGET_SELFTEST)/rtl/im2c_bin_proc.sv || \
		{ echo "gate-budget-selftest: the source gate's enable was not found"; exit 1; }
	@if (cd $(GATE_BUDGET_SELFTEST) && signoff run signoff/$(DESIGN).toml --only design,coverage --out out \
		-D design_json=$(DESIGN_JSON) -D build=$(BUILD)) > $(GATE_BUDGET_SELFTEST)/selftest.log 2>&1; then \
		echo "gate-budget-selftest: the budget passed a source gate that opens while idle"; exit 1; \
	fi
	@grep -rqh --include="*.log" "u_source_gate.u_gate.u_budget: clock gate passes .* over its budget of 55%" $(GATE_BUDGET_SELFTEST)/out/coverage || \
		{ echo "gate-budget-selftest: the run failed for another reason"; tail -5 $(GATE_BUDGET_SELFTEST)/selftest.log; exit 1; }
	@grep -rhom1 --include="*.log" "u_source_gate.u_gate.u_budget: clock gate passes .*%" $(GATE_BUDGET_SELFTEST)/out/coverage | head -1
	@echo "gate-budget-selftest: source gate open while idle rejected"

clean-flow:
	rm -rf $(BUILD)
