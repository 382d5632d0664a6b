# Functional ECO of the partition

# The fix's RTL is a patched copy of rtl/, synthesized with the release's
# script and constraints. The ECO stage then copies the cones of the
# registers whose function changed into the kit update's routed partition,
# and the top takes the fixed partition's views on its own routed layout.
# Instances of the modules that the patches change. Synthesis of the fix
# may give other modules another form, which the patch leaves as released.
FIX_MODULES := u_slot_timer u_calendar u_demapper u_desynchronizer

# patches in the order of application
FIX_PATCHES := eco/strobe_restart.patch eco/vc_position.patch eco/pointer_runs.patch eco/desync_epoch.patch \
	eco/restart_fill.patch
FIX_DIR := $(BUILD)/fix
FIX_RTL_DIR := $(FIX_DIR)/rtl
FIX_LANE_RTL := $(patsubst rtl/%,$(FIX_RTL_DIR)/%,$(LANE_RTL))
FIX_SYNTH_DIR := $(FIX_DIR)/map_lane
MAP_LANE_FIX_DIR := $(BUILD)/map_lane/fix
ASARUM_MAP_FIX_DIR := $(BUILD)/asarum_map/fix

# patched RTL
$(FIX_DIR)/rtl.sha: STAMP_INPUTS = $(sort $(wildcard rtl/*.sv)) $(FIX_PATCHES)
$(FIX_DIR)/rtl.sha: STAMP_NOTE = fix rtl
$(FIX_DIR)/rtl.sha: FORCE
	$(content_stamp)

$(FIX_RTL_DIR)/patched: $(FIX_DIR)/rtl.sha
	@echo "fix: patching a copy of rtl/ with $(FIX_PATCHES)"
	@rm -rf $(FIX_RTL_DIR)
	@mkdir -p $(FIX_RTL_DIR)
	cp rtl/*.sv $(FIX_RTL_DIR)/
	for file in $(FIX_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(FIX_RTL_DIR) < $$file || exit 1; done
	@touch $@

$(FIX_LANE_RTL): $(FIX_RTL_DIR)/patched

# synthesis of the patched partition
$(FIX_SYNTH_DIR)/synth.sha: STAMP_INPUTS = $(FIX_LANE_RTL) constraints/map_lane.sdc \
	$(SYNTH_SCRIPT) tools/tools.mk
$(FIX_SYNTH_DIR)/synth.sha: STAMP_NOTE = $(SYNTH_VERSION)
$(FIX_SYNTH_DIR)/synth.sha: FORCE $(FIX_RTL_DIR)/patched
	$(content_stamp)

$(FIX_SYNTH_DIR)/synth.v: $(FIX_SYNTH_DIR)/synth.sha
	@echo "synthesis: map_lane with the fix"
	@rm -rf $(@D)/stages $(@D)/hints
	$(call synth_run,map_lane,$(@D),constraints/map_lane.sdc,$(FIX_LANE_RTL),,)

.PHONY: fix-rtl synth-fix
fix-rtl: $(FIX_RTL_DIR)/patched
synth-fix: $(FIX_SYNTH_DIR)/synth.v

# the patch: the changed registers' cones from the two synthesized netlists
FIX_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

$(MAP_LANE_FIX_DIR)/patch.tcl: eco/cone_patch.py $(MAP_LANE_NETLIST) $(FIX_SYNTH_DIR)/synth.v flow/fix/fix.mk
	@mkdir -p $(@D)
	$(PYTHON) eco/cone_patch.py --old $(MAP_LANE_NETLIST) --new $(FIX_SYNTH_DIR)/synth.v \
	  $(foreach lib,$(FIX_LIBS),--lib $(lib)) $(foreach module,$(FIX_MODULES),--module $(module)) \
	  --constant scan_en=0 -o $@ --report $(@D)/patch.txt

$(MAP_LANE_FIX_DIR)/patch.txt: $(MAP_LANE_FIX_DIR)/patch.tcl

# Layout stages of the fix, each on the database of the one before. A stage
# reruns when the content of its inputs changes, as the kit update's do.
FIX_COMMON := flow/fix/settings.tcl flow/fix/cones.tcl flow/fix/spares.tcl flow/eco/kit_swap.tcl \
	$(LAYOUT_COMMON) $(KIT_STAMP)

map_lane_fix_dir = $(MAP_LANE_FIX_DIR)
asarum_map_fix_dir = $(ASARUM_MAP_FIX_DIR)
map_lane_fix_env = LEVEL=map_lane PLATFORM_DIR=$(KIT_PLATFORM) SDC_FILE=$(MAP_LANE_SDC) \
	BUILD_DIR=$(MAP_LANE_FIX_DIR) BASE_DIR=$(MAP_LANE_ECO_DIR) ROUTED_STAGE=6_timing
asarum_map_fix_env = LEVEL=asarum_map PLATFORM_DIR=$(KIT_PLATFORM) SDC_FILE=$(ASARUM_MAP_SDC) \
	BUILD_DIR=$(ASARUM_MAP_FIX_DIR) LANE_DIR=$(MAP_LANE_FIX_DIR) BASE_DIR=$(ASARUM_MAP_ECO_DIR)

# $(call fix_stage,LEVEL,STAGE,SCRIPT,INPUTS,PREVIOUS STAGE)
define fix_stage
$$($(1)_fix_dir)/$(2).hash: $(3) $(4) flow/$(1)/settings.tcl $(FIX_COMMON) \
		$(if $(5),$$($(1)_fix_dir)/$(5).hash) layout_inputs
	@mkdir -p $$(@D)
	@cat $$(filter-out layout_inputs,$$^) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_fix_dir)/$(2).odb: $$($(1)_fix_dir)/$(2).hash $(if $(5),$$($(1)_fix_dir)/$(5).odb)
	@test -n "$$(PNR_RUN)" || { echo "PNR_RUN is not set: the tools include defines it"; exit 1; }
	@echo "fix: $(1) $(2)"
	@$$($(1)_fix_env) $$(PNR_RUN) $(3) > $$($(1)_fix_dir)/$(2).log 2>&1 \
		|| { tail -30 $$($(1)_fix_dir)/$(2).log; echo "fix: $(1) $(2) failed, see $$($(1)_fix_dir)/$(2).log"; exit 1; }
	@touch $$@
endef

# partition: the patch and the spares, the changed nets' routing, timing
# repair of the routed patch, then the release's electrical repair and finish
$(eval $(call fix_stage,map_lane,5_patch,flow/fix/5_patch.tcl,$(MAP_LANE_FIX_DIR)/patch.tcl $(MAP_LANE_SDC) \
	$(MAP_LANE_ECO_DIR)/8_finish.hash,))
$(MAP_LANE_FIX_DIR)/5_patch.odb: $(MAP_LANE_ECO_DIR)/8_finish.odb
$(eval $(call fix_stage,map_lane,6_route,flow/fix/6_route.tcl,,5_patch))
$(eval $(call fix_stage,map_lane,6_timing,flow/fix/6_timing.tcl,,6_route))
$(eval $(call fix_stage,map_lane,7_eco,flow/map_lane/7_eco.tcl,,6_timing))
$(eval $(call fix_stage,map_lane,8_finish,flow/map_lane/8_finish.tcl,flow/stream_gds.py,7_eco))
$(MAP_LANE_FIX_DIR)/final.gds $(MAP_LANE_FIX_DIR)/final.def $(MAP_LANE_FIX_DIR)/final.v \
	$(MAP_LANE_FIX_DIR)/final.spef: $(MAP_LANE_FIX_DIR)/8_finish.odb

# partition views, one session a corner
$(MAP_LANE_FIX_DIR)/views/map_lane.lef: $(MAP_LANE_FIX_DIR)/8_finish.odb flow/map_lane/9_abstract.tcl
	@for corner in $(VIEW_CORNERS); do \
		echo "fix: map_lane abstract, $$corner corner"; \
		$(map_lane_fix_env) CORNER=$$corner $(PNR_RUN) flow/map_lane/9_abstract.tcl \
			> $(MAP_LANE_FIX_DIR)/9_abstract_$$corner.log 2>&1 \
			|| { tail -30 $(MAP_LANE_FIX_DIR)/9_abstract_$$corner.log; exit 1; }; \
	done
	@touch $@

LANE_FIX_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(MAP_LANE_FIX_DIR)/views/map_lane_$(corner).lib)
$(LANE_FIX_VIEWS): $(MAP_LANE_FIX_DIR)/views/map_lane.lef

.PHONY: fix-map_lane
fix-map_lane: $(MAP_LANE_FIX_DIR)/views/map_lane.lef

# Equivalence of the fixed partition's layout netlist with the patched RTL,
# with scan_en held low and the scan outputs taken off, as for the release
$(MAP_LANE_FIX_DIR)/equiv/passed: $(MAP_LANE_FIX_DIR)/8_finish.odb $(FIX_SYNTH_DIR)/synth.v $(EQUIV_SCRIPTS)
	@rm -f $@
	$(EQUIV_RUN) map_lane $(MAP_LANE_FIX_DIR)/final.v $(FIX_SYNTH_DIR)/hints $(@D) $(FIX_LANE_RTL)
	@touch $@

.PHONY: equiv-map_lane-fix
equiv-map_lane-fix: $(MAP_LANE_FIX_DIR)/equiv/passed

# The top takes the fixed partition only if its pins and outline stay.
$(ASARUM_MAP_FIX_DIR)/abstract.check: $(MAP_LANE_ECO_DIR)/views/map_lane.lef $(MAP_LANE_FIX_DIR)/views/map_lane.lef \
		eco/same_abstract.py
	@mkdir -p $(@D)
	$(PYTHON) eco/same_abstract.py $(MAP_LANE_ECO_DIR)/views/map_lane.lef $(MAP_LANE_FIX_DIR)/views/map_lane.lef -o $@

# top: its routed database on the new views, then the release's electrical
# repair, finish and views
ASARUM_MAP_FIX_INPUTS := $(ASARUM_MAP_SDC) $(ASARUM_MAP_ECO_DIR)/8_finish.hash $(ASARUM_MAP_FIX_DIR)/abstract.check \
	$(MAP_LANE_FIX_DIR)/views/map_lane.lef $(LANE_FIX_VIEWS)
$(eval $(call fix_stage,asarum_map,6_route,flow/fix/top.tcl,$(ASARUM_MAP_FIX_INPUTS),))
$(ASARUM_MAP_FIX_DIR)/6_route.odb: $(ASARUM_MAP_ECO_DIR)/8_finish.odb
$(eval $(call fix_stage,asarum_map,7_eco,flow/asarum_map/7_eco.tcl,,6_route))
$(eval $(call fix_stage,asarum_map,8_finish,flow/asarum_map/8_finish.tcl,flow/stream_gds.py \
	$(MAP_LANE_FIX_DIR)/final.gds,7_eco))
$(ASARUM_MAP_FIX_DIR)/8_finish.odb: $(MAP_LANE_FIX_DIR)/8_finish.odb
$(ASARUM_MAP_FIX_DIR)/final.gds $(ASARUM_MAP_FIX_DIR)/final.def $(ASARUM_MAP_FIX_DIR)/final.v \
	$(ASARUM_MAP_FIX_DIR)/final.spef: $(ASARUM_MAP_FIX_DIR)/8_finish.odb

$(ASARUM_MAP_FIX_DIR)/views/asarum_map.lef: $(ASARUM_MAP_FIX_DIR)/8_finish.odb flow/asarum_map/9_abstract.tcl
	@for corner in $(VIEW_CORNERS); do \
		echo "fix: asarum_map abstract, $$corner corner"; \
		$(asarum_map_fix_env) CORNER=$$corner $(PNR_RUN) flow/asarum_map/9_abstract.tcl \
			> $(ASARUM_MAP_FIX_DIR)/9_abstract_$$corner.log 2>&1 \
			|| { tail -30 $(ASARUM_MAP_FIX_DIR)/9_abstract_$$corner.log; exit 1; }; \
	done
	@touch $@

.PHONY: fix-asarum_map fix
fix-asarum_map: $(ASARUM_MAP_FIX_DIR)/views/asarum_map.lef
fix: fix-map_lane fix-asarum_map

# The equivalence check must see the fix: the kit update's partition,
# which lacks it, must come out unequal to the patched RTL (exit 1).
.PHONY: equiv-map_lane-fix-test fix-test
equiv-map_lane-fix-test: $(MAP_LANE_ECO_DIR)/8_finish.odb $(FIX_SYNTH_DIR)/synth.v
	@status=0; \
	$(EQUIV_RUN) map_lane $(MAP_LANE_ECO_DIR)/final.v $(FIX_SYNTH_DIR)/hints $(FIX_DIR)/equiv_unpatched \
	  $(FIX_LANE_RTL) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "equivalence test: PASS, the partition without the fix differs from the patched RTL"; \
	else \
	  echo "equivalence test: FAIL, the partition without the fix gave exit $$status, not 1"; exit 1; \
	fi

fix-test:
	FIX_TEST_WORK=$(FIX_DIR)/test tests/fix/run.sh

# scan shift through the fixed partition's chains
.PHONY: scan-check-fix
scan-check-fix: $(MAP_LANE_FIX_DIR)/8_finish.odb
	SIM_RUN='$(SIM_RUN)' SCAN_WORK=$(CHECKS)/scan_fix/map_lane SCAN_SPARES='spare_[0-9]+_flop[0-9]+' \
	  tests/scan/run_scan.sh map_lane $(MAP_LANE_FIX_DIR)/final.v

# Figures before and after the fix, both levels: slack in each sign-off
# mode, hold buffers, cells and wires that differ, router violations
FIX_REPORT := $(FIX_DIR)/report
FIX_MODES := func shift

.PHONY: fix-report
fix-report: fix $(MAP_LANE_FIX_DIR)/patch.txt
	@for level in map_lane asarum_map; do \
	  for state in eco fix; do \
	    out=$(FIX_REPORT)/$$level/$$state; mkdir -p $$out; \
	    for mode in $(FIX_MODES); do \
	      echo "fix report: $$level $$state, $$mode mode"; \
	      LEVEL=$$level PLATFORM_DIR=$(KIT_PLATFORM) BUILD_DIR=$(BUILD)/$$level/$$state \
	        LANE_DIR=$(BUILD)/map_lane/$$state REPORT_DIR=$$out SIGNOFF_MODE=$$mode \
	        $(PNR_RUN) flow/fix/mode_timing.tcl > $$out/mode_$$mode.log 2>&1 \
	        || { tail -20 $$out/mode_$$mode.log; exit 1; }; \
	    done; \
	    PLATFORM_DIR=$(KIT_PLATFORM) $(PYTHON) scripts/hold_buffers.py $(BUILD)/$$level/$$state/final.def \
	      > $$out/hold_share.txt || { cat $$out/hold_share.txt; exit 1; }; \
	  done; \
	  $(PYTHON) eco/layout_diff.py $(BUILD)/$$level/eco/final.def $(BUILD)/$$level/fix/final.def \
	    --figures $(FIX_REPORT)/$$level/diff.figures --list $(FIX_REPORT)/$$level/diff.txt || exit 1; \
	done
	$(PYTHON) eco/fix_report.py --build $(BUILD) --report $(FIX_REPORT) -o $(FIX_REPORT)/figures.txt

# own checks of the fixed layouts: no banned cell, macros in place, hold
# buffers under their share, chains, equivalence, and the checks' own tests
.PHONY: fix-check
fix-check: fix equiv-map_lane-fix scan-check-fix fix-test equiv-map_lane-fix-test
	$(PYTHON) scripts/banned_cells.py --list $(KIT_BANNED) $(MAP_LANE_FIX_DIR)/final.def $(ASARUM_MAP_FIX_DIR)/final.def
	cmp $(ASARUM_MAP_ECO_DIR)/final.def $(ASARUM_MAP_FIX_DIR)/final.def \
	  && echo "fix check: the top's layout is the kit update's, byte for byte"
	$(PYTHON) scripts/check_macro_places.py $(MAP_LANE_ECO_DIR)/final.def $(MAP_LANE_FIX_DIR)/final.def
	$(PYTHON) scripts/check_macro_places.py $(ASARUM_MAP_ECO_DIR)/final.def $(ASARUM_MAP_FIX_DIR)/final.def
	PLATFORM_DIR=$(KIT_PLATFORM) $(PYTHON) scripts/hold_buffers.py $(MAP_LANE_FIX_DIR)/final.def
	PLATFORM_DIR=$(KIT_PLATFORM) $(PYTHON) scripts/hold_buffers.py $(ASARUM_MAP_FIX_DIR)/final.def

# The fixed partition's synthesized netlist on the updated kit, which the
# sign-off compares the layout with, made as the kit update makes its own
$(MAP_LANE_FIX_DIR)/synth.v: $(FIX_SYNTH_DIR)/synth.v eco/synth_on_kit.py build/kit/banned_cells.txt
	@mkdir -p $(@D)
	$(PYTHON) eco/synth_on_kit.py $< --banned build/kit/banned_cells.txt $(ECO_SYNTH_MAP) -o $@

# Own checks of release 1.1 that the fixed layouts need beyond fix-check:
# the four states from reset and the reset crossings on the patched RTL,
# scan shift through all 19 chains of the top, flat timing, the targets and
# the strict antenna deck
FIX_PATCHED_RTL := $(sort $(shell sed -n 's#^+++ rtl/\([^ \t]*\).*#$(FIX_RTL_DIR)/\1#p' $(FIX_PATCHES)))
.PHONY: xprop-check-fix reset-check-fix scan-check-fix-asarum_map flat-timing-fix target-check-fix antenna-check-fix
xprop-check-fix: $(FIX_RTL_DIR)/patched
	SIM_RUN='$(SIM_RUN)' XPROP_WORK=$(CHECKS)/xprop_fix tests/xprop/run_xprop.sh $(FIX_PATCHED_RTL)

reset-check-fix: $(FIX_RTL_DIR)/patched designs/asarum_map_fix.json
	$(PYTHON) scripts/reset_crossings.py --design designs/asarum_map_fix.json --work $(CHECKS)/reset_fix

scan-check-fix-asarum_map: fix
	SIM_RUN='$(SIM_RUN)' SCAN_WORK=$(CHECKS)/scan_fix/asarum_map SCAN_SPARES='u_lane[0-3]/spare_[0-9]+_flop[0-9]+' \
	  tests/scan/run_scan.sh asarum_map $(ASARUM_MAP_FIX_DIR)/final.v $(MAP_LANE_FIX_DIR)/final.v

flat-timing-fix: fix
	PLATFORM_DIR=$(KIT_PLATFORM) FLAT_TOP_DIR=$(ASARUM_MAP_FIX_DIR) FLAT_LANE_DIR=$(MAP_LANE_FIX_DIR) \
	  FLAT_WORK=$(BUILD)/flat_fix tests/flat_timing.sh

target-check-fix: flat-timing-fix
	$(PYTHON) scripts/check_targets.py --lane-placed $(LANE_PLACED_DEF) \
	  --lane-routed $(MAP_LANE_FIX_DIR)/final.def --top-routed $(ASARUM_MAP_FIX_DIR)/final.def \
	  --lane-lef $(MAP_LANE_FIX_DIR)/views/map_lane.lef --flat $(BUILD)/flat_fix \
	  --signoff $(BUILD)/signoff --run-suffix _fix

antenna-check-fix: fix
	tests/antenna/run_antenna.sh $(ASARUM_MAP_FIX_DIR)/final.gds asarum_map $(CHECKS)/antenna_fix

# whole sign-off of the fixed layouts, partition first
.PHONY: signoff-fix signoff-map_lane_fix signoff-asarum_map_fix release-map_lane_fix release-asarum_map_fix
signoff-fix: signoff-map_lane_fix signoff-asarum_map_fix fix-check scan-check-fix-asarum_map xprop-check-fix \
  reset-check-fix flat-timing-fix antenna-check-fix
	$(MAKE) --no-print-directory target-check-fix

signoff-map_lane_fix: fix-map_lane $(MAP_LANE_FIX_DIR)/synth.v $(FIX_RTL_DIR)/patched
	$(SIGNOFF) run signoff/map_lane_fix.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/map_lane_fix

signoff-asarum_map_fix: fix $(FIX_RTL_DIR)/patched $(ASARUM_MAP_ECO_DIR)/synth.v
	$(SIGNOFF) run signoff/asarum_map_fix.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/asarum_map_fix

release-map_lane_fix: fix-map_lane $(MAP_LANE_FIX_DIR)/synth.v $(FIX_RTL_DIR)/patched
	$(call release_run,map_lane_fix)

release-asarum_map_fix: fix $(FIX_RTL_DIR)/patched $(ASARUM_MAP_ECO_DIR)/synth.v
	$(call release_run,asarum_map_fix)

# Hand-off of the fixed layouts beside release 1.0's: per level the GDS,
# DEF, netlist, SPEF, LEF, the timing views and the constraints of each
# mode, and the fix's patch and scripts, with the manifest written again
FIX_SCRIPTS := $(FIX_PATCHES) eco/cone_patch.py flow/fix/5_patch.tcl flow/fix/6_route.tcl flow/fix/6_timing.tcl \
  flow/fix/cones.tcl flow/fix/spares.tcl flow/fix/top.tcl flow/fix/settings.tcl flow/fix/fix.mk

$(HANDOFF)/fixed/map_lane/map_lane_%.sdc: fix scripts/write_mode_sdc.tcl $(MAP_LANE_SDC)
	@mkdir -p $(@D)
	PLATFORM_DIR=$(KIT_PLATFORM) SIGNOFF_MODE=$* SDC_DESIGN=map_lane SDC_NETLISTS=$(MAP_LANE_FIX_DIR)/final.v \
	  SDC_SPEF=$(MAP_LANE_FIX_DIR)/final.spef SDC_FILE=$(MAP_LANE_SDC) SDC_OUT=$@ \
	  sta -no_init -no_splash -exit scripts/write_mode_sdc.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(HANDOFF)/fixed/asarum_map/asarum_map_%.sdc: fix scripts/write_mode_sdc.tcl $(ASARUM_MAP_SDC)
	@mkdir -p $(@D)
	PLATFORM_DIR=$(KIT_PLATFORM) SIGNOFF_MODE=$* SDC_DESIGN=asarum_map \
	  SDC_NETLISTS="$(ASARUM_MAP_FIX_DIR)/final.v $(MAP_LANE_FIX_DIR)/final.v" \
	  SDC_SPEF=$(ASARUM_MAP_FIX_DIR)/final.spef SDC_LANE_SPEF=$(MAP_LANE_FIX_DIR)/final.spef \
	  SDC_FILE=$(ASARUM_MAP_SDC) SDC_OUT=$@ \
	  sta -no_init -no_splash -exit scripts/write_mode_sdc.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

FIX_HANDOFF_SDC := $(foreach level,map_lane asarum_map,$(foreach mode,func shift,$(HANDOFF)/fixed/$(level)/$(level)_$(mode).sdc))

.PHONY: handoff-fix
handoff-fix: fix
	@test -f $(HANDOFF)/MANIFEST.tsv || { echo "handoff-fix: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF)/fixed $(HANDOFF)/fix
	@$(MAKE) --no-print-directory $(FIX_HANDOFF_SDC)
	$(PYTHON) scripts/check_sdc_latency.py $(FIX_HANDOFF_SDC)
	@rm -f $(HANDOFF)/fixed/*/*.sdc.log
	@for level in map_lane asarum_map; do \
		for kind in gds def v spef; do \
			cp build/$$level/fix/final.$$kind $(HANDOFF)/fixed/$$level/$$level.$$kind || exit 1; \
		done; \
		cp build/$$level/fix/views/$$level.lef build/$$level/fix/views/$${level}_*.lib \
			$(HANDOFF)/fixed/$$level/ || exit 1; \
	done
	@mkdir -p $(HANDOFF)/fix && cp $(FIX_SCRIPTS) $(HANDOFF)/fix/
	@$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)
	@echo "handoff-fix: $(HANDOFF)"

# The testbench on the patched RTL, the strobe restart run included, for
# CI. The configuration names the updated kit's corners, so the kit is built
# first.
.PHONY: bench-fix
bench-fix: $(FIX_RTL_DIR)/patched build/kit/banned_cells.txt
	$(SIGNOFF) run signoff/asarum_map_fix.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/asarum_map_fix.bench

# Runs of the fixed design beyond the twelve that the sign-off's bench
# takes, on the patched RTL, for CI
FIX_EXTRA_RUNS := pointer_runs

.PHONY: bench-fix-extra
bench-fix-extra: $(FIX_RTL_DIR)/patched
	@for run in $(FIX_EXTRA_RUNS); do \
	  $(MAKE) --no-print-directory bench-run RUN=$$run LONG_RTL=$(FIX_RTL_DIR) || exit 1; \
	done

# Runs of the fixed design at the specification's floor depth of 58 bits,
# for CI
FIX_FLOOR_RUNS := enable_rise_full

.PHONY: bench-fix-floor
bench-fix-floor: $(FIX_RTL_DIR)/patched
	$(MAKE) --no-print-directory bench-store-floor LONG_RTL=$(FIX_RTL_DIR) STORE_RUNS="$(FIX_FLOOR_RUNS)" \
	  STORE_WORK=$(LONG_WORK)/fix_store_$(STORE_BITS)

# picture of the fixed partition for the documents
.PHONY: layout-image-fix
layout-image-fix: fix-map_lane
	PLATFORM_DIR=$(KIT_PLATFORM) $(PYTHON) scripts/layout_image.py $(MAP_LANE_FIX_DIR)/final.def doc/layout_map_lane_fix.png
