# Asarum-MAP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD := build
SIGNOFF := signoff
SIGNOFF_JOBS := 4
PYTHON := python3

json_list = $(shell $(PYTHON) -c 'import json; d=json.load(open("$(1)")); print(" ".join($(2)))')

# RTL, from the design descriptions
TOP_RTL := $(call json_list,design.json,d["files"])
LANE_RTL := $(call json_list,designs/map_lane.json,d["files"])

help:
	@echo "targets: synth-map_lane synth-asarum_map place-map_lane equiv-map_lane"
	@echo "         bench early model-test floorplan-check scan-check xprop-check reset-check hold-share"
	@echo "         bench-saturation bench-drop-rate bench-run bench-store-floor"
	@echo "         cts-map_lane route-map_lane gds-map_lane abstract-map_lane layout-asarum_map"
	@echo "         equiv-map_lane-final flat-timing target-check ci signoff release handoff versions clean"

versions:
	@echo "$(TOOL_VERSIONS)"

# Content stamps: a stage is redone when the content of its inputs changes,
# whatever their dates. Each stamp holds the hash of its inputs and is
# rewritten only when that hash changes.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(STAMP_NOTE)"; sha256sum $(STAMP_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# synthesis of the partition
$(BUILD)/map_lane/synth.sha: STAMP_INPUTS = $(LANE_RTL) constraints/map_lane.sdc $(SYNTH_SCRIPT) tools/tools.mk
$(BUILD)/map_lane/synth.sha: STAMP_NOTE = $(SYNTH_VERSION)
$(BUILD)/map_lane/synth.sha: FORCE
	$(content_stamp)

$(BUILD)/map_lane/synth.v: $(BUILD)/map_lane/synth.sha
	@echo "synthesis: map_lane"
	@rm -rf $(@D)/stages $(@D)/hints
	$(call synth_run,map_lane,$(@D),constraints/map_lane.sdc,$(LANE_RTL),,)

synth-map_lane: $(BUILD)/map_lane/synth.v

# Synthesis of the top, with map_lane as a box whose timing comes from the
# hardened partition's slow view. The view is a prerequisite, so that every
# target reaches the same top netlist whatever was built before it.
LANE_LIB := $(BUILD)/map_lane/views/map_lane_slow.lib

$(BUILD)/asarum_map/synth.sha: STAMP_INPUTS = $(TOP_RTL) constraints/asarum_map.sdc $(SYNTH_SCRIPT) tools/tools.mk $(LANE_LIB)
$(BUILD)/asarum_map/synth.sha: STAMP_NOTE = $(SYNTH_VERSION)
$(BUILD)/asarum_map/synth.sha: FORCE $(LANE_LIB)
	$(content_stamp)

$(BUILD)/asarum_map/synth.v: $(BUILD)/asarum_map/synth.sha
	@echo "synthesis: asarum_map, map_lane as a box"
	@rm -rf $(@D)/stages $(@D)/hints
	$(call synth_run,asarum_map,$(@D),constraints/asarum_map.sdc,$(TOP_RTL),map_lane,$(LANE_LIB))

synth-asarum_map: $(BUILD)/asarum_map/synth.v

# Layout stages come from the flow's own make include, which defines
# place-map_lane, gds-map_lane, gds-asarum_map and the placed database and
# netlist named here.
-include flow/stages.mk

# The kit update's stages, on the frozen layouts
include flow/eco/eco.mk
LANE_PLACED_DEF ?= $(BUILD)/map_lane/4_place.def
LANE_PLACED_NETLIST ?= $(BUILD)/map_lane/4_place.v
FLOORPLAN_CHECK ?= floorplan-check-map_lane

ifeq ($(wildcard flow/stages.mk),)
place-map_lane gds-map_lane gds-asarum_map $(LANE_PLACED_DEF) $(LANE_PLACED_NETLIST) $(FLOORPLAN_CHECK):
	@echo "$@: flow/stages.mk is missing, so the layout stages can't run"
	@false
endif

# The functional ECO on the kit update's layouts
include flow/fix/fix.mk

# equivalence of the placed partition with its RTL
$(BUILD)/map_lane/equiv.sha: STAMP_INPUTS = $(LANE_RTL) $(LANE_PLACED_NETLIST) $(EQUIV_SCRIPTS)
$(BUILD)/map_lane/equiv.sha: STAMP_NOTE = $(EQUIV_VERSION)
$(BUILD)/map_lane/equiv.sha: FORCE place-map_lane
	$(content_stamp)

$(BUILD)/map_lane/equiv/passed: $(BUILD)/map_lane/equiv.sha
	@rm -f $@
	$(EQUIV_RUN) map_lane $(LANE_PLACED_NETLIST) $(BUILD)/map_lane/hints $(@D) $(LANE_RTL)
	@touch $@

equiv-map_lane: $(BUILD)/map_lane/equiv/passed

# equivalence of the routed partition
equiv-map_lane-final: gds-map_lane
	$(EQUIV_RUN) map_lane $(BUILD)/map_lane/final.v $(BUILD)/map_lane/hints $(BUILD)/map_lane/equiv_final $(LANE_RTL)

# equivalence of the synthesized netlists, the top with map_lane as a box
equiv-map_lane-synth: $(BUILD)/map_lane/synth.v
	$(EQUIV_RUN) map_lane $< $(BUILD)/map_lane/hints $(BUILD)/map_lane/equiv_synth $(LANE_RTL)

equiv-asarum_map-synth: $(BUILD)/asarum_map/synth.v
	EQUIV_CLOCKS="clk_core pclk" EQUIV_BLACKBOXES=map_lane \
	  $(EQUIV_RUN) asarum_map $< $(BUILD)/asarum_map/hints $(BUILD)/asarum_map/equiv_synth $(TOP_RTL)

equiv-asarum_map: equiv-asarum_map-synth

# sign-off on sources alone: design, bench and mutants at each level
bench: bench-map_lane bench-asarum_map

bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/$*.bench

# Long runs of the top's testbench, outside CI and the sign-off's list. Each
# builds its own single-threaded Verilator model. LONG_RTL names another RTL
# folder, such as a changed copy, and LONG_ARGS adds plusargs. LONG_EXTRA adds
# files to the build, such as the white-box probe tb/restart_probe.sv, which
# the sign-off's bench must not hold. bench-run runs any one entry the same
# way, named by RUN (make bench-run RUN=slips).
LONG_WORK := $(BUILD)/long
LONG_RTL := rtl
LONG_ARGS :=
LONG_EXTRA :=
LONG_LIMIT := 2h
RUN :=

bench-saturation: LONG_TEST = saturation
bench-drop-rate: LONG_TEST = drop_rate
bench-run: LONG_TEST = $(RUN)
bench-run: LONG_LIMIT = 20m

bench-saturation bench-drop-rate bench-run: $(TOP_RTL) $(call json_list,design.json,d["bench"]["files"])
	@test -n "$(LONG_TEST)" || { echo "bench-run: name the run with RUN=NAME"; false; }
	@rm -rf $(LONG_WORK)/$(LONG_TEST)
	@mkdir -p $(LONG_WORK)/$(LONG_TEST)
	sed 's#^rtl/#$(LONG_RTL)/#' tb/tb_files.f > $(LONG_WORK)/$(LONG_TEST)/files.f
	for f in $(LONG_EXTRA); do echo $$f >> $(LONG_WORK)/$(LONG_TEST)/files.f; done
	$(SIM_VERILATE) --binary --timing --threads 1 -j 2 -O3 -Wno-fatal --top-module tb_asarum_map \
	  -Mdir $(LONG_WORK)/$(LONG_TEST)/obj -f $(LONG_WORK)/$(LONG_TEST)/files.f > $(LONG_WORK)/$(LONG_TEST)/build.log 2>&1
	@start=$$(date +%s); \
	timeout $(LONG_LIMIT) $(LONG_WORK)/$(LONG_TEST)/obj/Vtb_asarum_map +test=$(LONG_TEST) +period_ns=7.348 $(LONG_ARGS) \
	  | grep --line-buffered -v '^drop_checker' | tee $(LONG_WORK)/$(LONG_TEST)/run.log; \
	echo "$(LONG_TEST): $$(( $$(date +%s) - start )) s" | tee -a $(LONG_WORK)/$(LONG_TEST)/run.log
	@grep -q '^BENCH PASS$$' $(LONG_WORK)/$(LONG_TEST)/run.log || { echo "$(LONG_TEST): no BENCH PASS"; false; }

bench-drop-rate: LONG_LIMIT = 1h

# Runs at another drop store depth, by default the specification's floor of
# 58 bits, outside CI. The target copies LONG_RTL, sets the STORE_BITS default
# of map_lane in the copy, tells the bench the same depth and runs each of
# STORE_RUNS, one after the other.
STORE_BITS := 58
STORE_RUNS := workload pointers slips overflow start_overflow
STORE_WORK := $(LONG_WORK)/store_$(STORE_BITS)

bench-store-floor: $(TOP_RTL) $(call json_list,design.json,d["bench"]["files"])
	@rm -rf $(STORE_WORK)
	@mkdir -p $(STORE_WORK)
	cp -r $(LONG_RTL) $(STORE_WORK)/rtl
	sed -i 's/^\(    parameter int STORE_BITS = \)96$$/\1$(STORE_BITS)/' $(STORE_WORK)/rtl/map_lane.sv
	@grep -q '^    parameter int STORE_BITS = $(STORE_BITS)$$' $(STORE_WORK)/rtl/map_lane.sv \
	  || { echo "bench-store-floor: no STORE_BITS default of 96 in map_lane.sv"; false; }
	sed 's#^rtl/#$(STORE_WORK)/rtl/#' tb/tb_files.f > $(STORE_WORK)/files.f
	$(SIM_VERILATE) --binary --timing --threads 1 -j 2 -O3 -Wno-fatal --top-module tb_asarum_map \
	  -Mdir $(STORE_WORK)/obj -f $(STORE_WORK)/files.f > $(STORE_WORK)/build.log 2>&1
	@failed=0; \
	for run in $(STORE_RUNS); do \
	  start=$$(date +%s); \
	  timeout $(LONG_LIMIT) $(STORE_WORK)/obj/Vtb_asarum_map +test=$$run +period_ns=7.348 +store_bits=$(STORE_BITS) \
	    $(LONG_ARGS) 2>&1 | grep -v '^drop_checker' > $(STORE_WORK)/$$run.log; \
	  result=$$(grep -x 'BENCH PASS\|BENCH FAIL' $(STORE_WORK)/$$run.log || echo 'no verdict'); \
	  echo "$$run at $(STORE_BITS) bits: $$result in $$(( $$(date +%s) - start )) s"; \
	  if [ "$$result" != "BENCH PASS" ]; then failed=$$((failed + 1)); grep 'ERROR' $(STORE_WORK)/$$run.log | head -5; fi; \
	done; \
	test $$failed -eq 0

# constraints and taps before routing
early: early-map_lane early-asarum_map

early-map_lane: place-map_lane
	$(SIGNOFF) run signoff/map_lane.toml -j $(SIGNOFF_JOBS) --early $(LANE_PLACED_DEF) --out $(BUILD)/signoff/map_lane.early

early-asarum_map: $(BUILD)/asarum_map/synth.v
	$(SIGNOFF) run signoff/asarum_map.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/asarum_map/synth.v --out $(BUILD)/signoff/asarum_map.early

lock:
	$(SIGNOFF) lock

model-test:
	$(PYTHON) -m unittest model.test_model

floorplan-check: $(FLOORPLAN_CHECK)

# own checks: scan shift, four states from reset, hold-buffer share
CHECKS := $(BUILD)/checks

scan-check: scan-check-map_lane scan-check-asarum_map

scan-check-map_lane: gds-map_lane
	SIM_RUN='$(SIM_RUN)' SCAN_WORK=$(CHECKS)/scan/map_lane \
	  tests/scan/run_scan.sh map_lane $(BUILD)/map_lane/final.v

scan-check-map_lane-placed: place-map_lane
	SIM_RUN='$(SIM_RUN)' SCAN_WORK=$(CHECKS)/scan/map_lane_placed \
	  tests/scan/run_scan.sh map_lane $(LANE_PLACED_NETLIST)

scan-check-asarum_map: layout-asarum_map
	SIM_RUN='$(SIM_RUN)' SCAN_WORK=$(CHECKS)/scan/asarum_map \
	  tests/scan/run_scan.sh asarum_map $(BUILD)/asarum_map/final.v $(BUILD)/map_lane/final.v

xprop-check: $(TOP_RTL)
	SIM_RUN='$(SIM_RUN)' XPROP_WORK=$(CHECKS)/xprop tests/xprop/run_xprop.sh

hold-share: hold-share-map_lane hold-share-asarum_map

hold-share-map_lane: gds-map_lane
	$(PYTHON) scripts/hold_buffers.py $(BUILD)/map_lane/final.def

hold-share-asarum_map: layout-asarum_map
	$(PYTHON) scripts/hold_buffers.py $(BUILD)/asarum_map/final.def

# the top's hold buffer area by endpoint group, a report
hold-groups: layout-asarum_map
	@mkdir -p $(CHECKS)
	HOLD_TOP_NETLIST=$(BUILD)/asarum_map/final.v HOLD_LANE_NETLIST=$(BUILD)/map_lane/final.v \
	  HOLD_REPORT=$(CHECKS)/hold_groups.txt sta -no_init -no_splash -exit scripts/hold_groups.tcl

# hold at the top's output ports after each stage, with the port budgets'
# reference register chosen before and after the wires
PORT_HOLD_STAGES := 5_cts 6_route 8_finish
port_hold_run = @mkdir -p $(2); \
	for stage in $(PORT_HOLD_STAGES); do \
	  echo "port hold: $$stage"; \
	  $(1) PORT_HOLD_STAGE=$$stage PORT_HOLD_REPORT=$(2)/$$stage.txt $(PNR_RUN) scripts/port_hold_stages.tcl \
	    > $(2)/$$stage.log 2>&1 || { tail -20 $(2)/$$stage.log; exit 1; }; \
	  cat $(2)/$$stage.txt; \
	done

# strict antenna deck on the top's GDS, which holds the partitions' shapes
antenna-check: layout-asarum_map
	tests/antenna/run_antenna.sh $(BUILD)/asarum_map/final.gds asarum_map $(CHECKS)/antenna

port-hold-stages: layout-asarum_map
	$(call port_hold_run,$(asarum_map_env),$(CHECKS)/port_hold)

.PHONY: scan-check scan-check-map_lane scan-check-map_lane-placed scan-check-asarum_map \
  xprop-check hold-share hold-share-map_lane hold-share-asarum_map hold-groups port-hold-stages antenna-check

# reset-domain crossings in the RTL, and the check's own test
reset-check: $(TOP_RTL) design.json
	$(PYTHON) scripts/reset_crossings.py --design design.json --work $(CHECKS)/reset

reset-check-test:
	RESET_WORK=$(CHECKS)/reset/test tests/reset_crossings/run.sh

.PHONY: reset-check reset-check-test

# saturation of every counter field, on the counter unit alone
counter-check: rtl/event_counter_unit.sv rtl/counter_field_adder.sv rtl/sram_256x64.sv
	SIM_RUN='$(SIM_RUN)' COUNTER_WORK=$(CHECKS)/counter tests/counter/run_counter.sh

.PHONY: counter-check

# own checks: the targets that sign-off does not measure, and flat timing
FLAT := $(BUILD)/flat

flat-timing: layout-asarum_map
	FLAT_TOP_DIR=$(BUILD)/asarum_map FLAT_LANE_DIR=$(BUILD)/map_lane FLAT_WORK=$(FLAT) \
	  tests/flat_timing.sh

target-check: place-map_lane layout-asarum_map flat-timing
	$(PYTHON) scripts/check_targets.py --lane-placed $(LANE_PLACED_DEF) \
	  --lane-routed $(BUILD)/map_lane/final.def --top-routed $(BUILD)/asarum_map/final.def \
	  --lane-lef $(BUILD)/map_lane/views/map_lane.lef --flat $(FLAT) --signoff $(BUILD)/signoff

.PHONY: flat-timing target-check

# Timing of the kit update's stages in each sign-off mode, with scan_en and
# test_mode held at the mode's values as the sign-off holds them. The
# stages' own figures read the constraints without a mode.
STAGE_TIMING := $(CHECKS)/stage_timing
STAGE_TIMING_STAGES := 5_cts 8_finish
stage_timing_run = $($(1)_eco_env) SIGNOFF_MODE=$(3) STAGE_DB=$($(1)_eco_dir)/$(2).odb \
	  STAGE_SPEF=$(if $(filter 8_finish,$(2)),$($(1)_eco_dir)/final.spef) \
	  STAGE_OUT=$(STAGE_TIMING)/$(1)_$(2)_$(3).txt $(PNR_RUN) scripts/stage_timing.tcl \
	  > $(STAGE_TIMING)/$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(STAGE_TIMING)/$(1)_$(2)_$(3).log; exit 1; }

stage-timing-eco: eco
	@rm -rf $(STAGE_TIMING) && mkdir -p $(STAGE_TIMING)
	@$(foreach level,map_lane asarum_map,$(foreach stage,$(STAGE_TIMING_STAGES),$(foreach mode,func shift,\
	  echo "stage_timing: $(level) $(stage) $(mode)"; $(call stage_timing_run,$(level),$(stage),$(mode));)))
	@for file in $(STAGE_TIMING)/*.txt; do echo "$$(basename $$file .txt) $$(tr '\n' ' ' < $$file)"; done \
	  | tee $(STAGE_TIMING).txt

.PHONY: stage-timing-eco

# Whole sign-off runs, one level at a time, partition first, each on its
# finished layout
signoff: signoff-map_lane signoff-asarum_map scan-check xprop-check reset-check counter-check hold-share flat-timing \
  antenna-check
	$(MAKE) --no-print-directory target-check
	$(MAKE) --no-print-directory signoff-eco
	$(MAKE) --no-print-directory signoff-fix

# The release, after make signoff on the same commit: each level at the
# sign-off command's release bars, where nothing may be open and the
# figures must match the ones that make signoff recorded, then the hand-off
release: release-map_lane release-asarum_map release-map_lane_eco release-asarum_map_eco \
  release-map_lane_fix release-asarum_map_fix
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff-fix

release_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/$(1).release

release-map_lane: abstract-map_lane
	$(call release_run,map_lane)

release-asarum_map: layout-asarum_map
	$(call release_run,asarum_map)

release-map_lane_eco: eco-map_lane
	$(call release_run,map_lane_eco)

release-asarum_map_eco: eco-asarum_map
	$(call release_run,asarum_map_eco)

signoff-map_lane: abstract-map_lane
	$(SIGNOFF) run signoff/map_lane.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/map_lane

# The top, laid out on the hardened partition's views
layout-asarum_map: abstract-map_lane
	$(MAKE) --no-print-directory gds-asarum_map

signoff-asarum_map: layout-asarum_map
	$(SIGNOFF) run signoff/asarum_map.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/asarum_map

# continuous integration, step by step; see .ci/run
CI_STEPS := lock model-test bench-map_lane bench-asarum_map bench-fix bench-fix-extra bench-fix-floor xprop-check xprop-check-fix reset-check reset-check-fix reset-check-test \
  counter-check \
  kit-update-test macro-places-test fix-test \
  place-map_lane equiv-map_lane scan-check-map_lane-placed early-map_lane early-asarum_map floorplan-check

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	mkdir -p $(BUILD)/ci; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci/summary; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/map_lane $(BUILD)/asarum_map $(BUILD)/signoff

.PHONY: help versions synth-map_lane synth-asarum_map equiv-map_lane equiv-map_lane-synth \
  equiv-asarum_map equiv-asarum_map-synth \
  bench bench-saturation bench-drop-rate bench-run bench-store-floor early early-map_lane early-asarum_map lock model-test floorplan-check \
  signoff signoff-map_lane signoff-asarum_map layout-asarum_map equiv-map_lane-final ci clean release release-map_lane release-asarum_map \
  release-map_lane_eco release-asarum_map_eco

# Kit update: the updated platform, its test, and the banned-cell check of
# the ECO layouts. The layout scripts take the platform through PLATFORM_DIR.
KIT_UPDATE := $(BUILD)/kit
KIT_BANNED := $(KIT_UPDATE)/banned_cells.txt
BANNED_CELLS_LANE_DEF ?= $(BUILD)/map_lane/eco/final.def
BANNED_CELLS_TOP_DEF ?= $(BUILD)/asarum_map/eco/final.def

kit-update:
	$(PYTHON) eco/kit_update.py --out $(KIT_UPDATE)

$(KIT_BANNED): eco/kit_update.py
	$(MAKE) --no-print-directory kit-update

banned-cells-check: $(KIT_BANNED)
	$(PYTHON) scripts/banned_cells.py --list $(KIT_BANNED) $(BANNED_CELLS_LANE_DEF) $(BANNED_CELLS_TOP_DEF)

kit-update-test: kit-update
	PNR_RUN='$(PNR_RUN)' KIT_WORK=$(KIT_UPDATE)/test tests/kit_update/run.sh

.PHONY: kit-update banned-cells-check kit-update-test
