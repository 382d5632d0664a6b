# Layout stages of map_lane and asarum_map

# PNR_RUN comes from the tools include and runs one layout script with four threads.
MAP_LANE_NETLIST ?= build/map_lane/synth.v
ASARUM_MAP_NETLIST ?= build/asarum_map/synth.v
MAP_LANE_SDC ?= constraints/map_lane.sdc
ASARUM_MAP_SDC ?= constraints/asarum_map.sdc
PYTHON ?= python3

LAYOUT_COMMON := flow/kit.tcl flow/scan.tcl flow/reports.tcl flow/clock.tcl flow/fences.tcl flow/eco.tcl flow/route.tcl
MAP_LANE_DIR := build/map_lane
ASARUM_MAP_DIR := build/asarum_map

map_lane_dir = $(MAP_LANE_DIR)
asarum_map_dir = $(ASARUM_MAP_DIR)
map_lane_env = NETLIST=$(MAP_LANE_NETLIST) SDC_FILE=$(MAP_LANE_SDC) BUILD_DIR=$(MAP_LANE_DIR)
asarum_map_env = NETLIST=$(ASARUM_MAP_NETLIST) SDC_FILE=$(ASARUM_MAP_SDC) \
	BUILD_DIR=$(ASARUM_MAP_DIR) LANE_DIR=$(MAP_LANE_DIR)

.PHONY: layout_inputs
layout_inputs:

# A stage's hash file changes only when the content of its inputs changes,
# so a stage reruns on an edit and never on a touch.
# $(call layout_stage,LEVEL,STAGE,INPUTS,PREVIOUS STAGE)
define layout_stage
$$($(1)_dir)/$(2).hash: $(3) flow/$(1)/$(2).tcl flow/$(1)/settings.tcl $(LAYOUT_COMMON) \
		$(if $(4),$$($(1)_dir)/$(4).hash) layout_inputs
	@mkdir -p $$(@D)
	@cat $$(filter-out layout_inputs,$$^) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_dir)/$(2).odb: $$($(1)_dir)/$(2).hash $(if $(4),$$($(1)_dir)/$(4).odb)
	@test -n "$$(PNR_RUN)" || { echo "PNR_RUN is not set: the tools include defines it"; exit 1; }
	@echo "layout: $(1) $(2)"
	@$$($(1)_env) $$(PNR_RUN) flow/$(1)/$(2).tcl > $$($(1)_dir)/$(2).log 2>&1 \
		|| { tail -30 $$($(1)_dir)/$(2).log; echo "layout: $(1) $(2) failed, see $$($(1)_dir)/$(2).log"; exit 1; }
	@touch $$@
endef

$(eval $(call layout_stage,map_lane,1_floorplan,$(MAP_LANE_NETLIST) $(MAP_LANE_SDC),))
$(eval $(call layout_stage,map_lane,2_scan,,1_floorplan))
$(eval $(call layout_stage,map_lane,3_pdn,,2_scan))
$(eval $(call layout_stage,map_lane,4_place,$(MAP_LANE_SDC),3_pdn))
$(eval $(call layout_stage,map_lane,5_cts,$(MAP_LANE_SDC),4_place))
$(eval $(call layout_stage,map_lane,6_route,,5_cts))
$(eval $(call layout_stage,map_lane,7_eco,,6_route))
$(eval $(call layout_stage,map_lane,8_finish,flow/stream_gds.py,7_eco))

$(MAP_LANE_DIR)/final.gds $(MAP_LANE_DIR)/final.def $(MAP_LANE_DIR)/final.v $(MAP_LANE_DIR)/final.spef: \
	$(MAP_LANE_DIR)/8_finish.odb

# partition abstract, one session a corner
VIEW_CORNERS := fast typ slow
$(MAP_LANE_DIR)/9_abstract.hash: flow/map_lane/9_abstract.tcl flow/map_lane/settings.tcl $(LAYOUT_COMMON) \
		$(MAP_LANE_SDC) $(MAP_LANE_DIR)/8_finish.hash layout_inputs
	@cat $(filter-out layout_inputs,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MAP_LANE_DIR)/views/map_lane.lef: $(MAP_LANE_DIR)/9_abstract.hash $(MAP_LANE_DIR)/8_finish.odb
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set: the tools include defines it"; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
		echo "layout: map_lane abstract, $$corner corner"; \
		$(map_lane_env) CORNER=$$corner $(PNR_RUN) flow/map_lane/9_abstract.tcl \
			> $(MAP_LANE_DIR)/9_abstract_$$corner.log 2>&1 \
			|| { tail -30 $(MAP_LANE_DIR)/9_abstract_$$corner.log; exit 1; }; \
	done
	@touch $@

LANE_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(MAP_LANE_DIR)/views/map_lane_$(corner).lib)
$(LANE_VIEWS): $(MAP_LANE_DIR)/views/map_lane.lef

ASARUM_MAP_INPUTS := $(ASARUM_MAP_NETLIST) $(ASARUM_MAP_SDC) $(MAP_LANE_DIR)/views/map_lane.lef $(LANE_VIEWS)
$(eval $(call layout_stage,asarum_map,1_floorplan,$(ASARUM_MAP_INPUTS),))
$(eval $(call layout_stage,asarum_map,2_scan,,1_floorplan))
$(eval $(call layout_stage,asarum_map,3_pdn,,2_scan))
$(eval $(call layout_stage,asarum_map,4_place,$(ASARUM_MAP_SDC),3_pdn))
$(eval $(call layout_stage,asarum_map,5_cts,$(ASARUM_MAP_SDC),4_place))
$(eval $(call layout_stage,asarum_map,6_route,,5_cts))
$(eval $(call layout_stage,asarum_map,7_eco,,6_route))
$(eval $(call layout_stage,asarum_map,8_finish,flow/stream_gds.py $(MAP_LANE_DIR)/final.gds,7_eco))

$(ASARUM_MAP_DIR)/final.gds $(ASARUM_MAP_DIR)/final.def: $(ASARUM_MAP_DIR)/8_finish.odb

# the top's abstract for the chip, one session a corner
$(ASARUM_MAP_DIR)/views/asarum_map.lef: $(ASARUM_MAP_DIR)/8_finish.odb flow/asarum_map/9_abstract.tcl
	@for corner in $(VIEW_CORNERS); do \
		echo "layout: asarum_map abstract, $$corner corner"; \
		$(asarum_map_env) CORNER=$$corner $(PNR_RUN) flow/asarum_map/9_abstract.tcl \
			> $(ASARUM_MAP_DIR)/9_abstract_$$corner.log 2>&1 \
			|| { tail -30 $(ASARUM_MAP_DIR)/9_abstract_$$corner.log; exit 1; }; \
	done
	@touch $@

# names that the project's make file reads
LANE_PLACED_DEF := $(MAP_LANE_DIR)/4_place.def
LANE_PLACED_NETLIST := $(MAP_LANE_DIR)/4_place.v
FLOORPLAN_CHECK := floorplan-check-map_lane

.PHONY: place-map_lane cts-map_lane route-map_lane eco-map_lane gds-map_lane abstract-map_lane
.PHONY: place-asarum_map cts-asarum_map route-asarum_map eco-asarum_map gds-asarum_map abstract-asarum_map
.PHONY: layout-image layout-image-asarum_map
.PHONY: floorplan-check-map_lane floorplan-check-asarum_map floorplan-check-test
place-map_lane: $(MAP_LANE_DIR)/4_place.odb
cts-map_lane: $(MAP_LANE_DIR)/5_cts.odb
route-map_lane: $(MAP_LANE_DIR)/6_route.odb
eco-map_lane: $(MAP_LANE_DIR)/7_eco.odb
gds-map_lane: $(MAP_LANE_DIR)/8_finish.odb
abstract-map_lane: $(MAP_LANE_DIR)/views/map_lane.lef
place-asarum_map: $(ASARUM_MAP_DIR)/4_place.odb
cts-asarum_map: $(ASARUM_MAP_DIR)/5_cts.odb
route-asarum_map: $(ASARUM_MAP_DIR)/6_route.odb
eco-asarum_map: $(ASARUM_MAP_DIR)/7_eco.odb
gds-asarum_map: $(ASARUM_MAP_DIR)/8_finish.odb
abstract-asarum_map: $(ASARUM_MAP_DIR)/views/asarum_map.lef

$(LANE_PLACED_DEF) $(LANE_PLACED_NETLIST): $(MAP_LANE_DIR)/4_place.odb

floorplan-check-map_lane: $(MAP_LANE_DIR)/4_place.odb floorplan-check-test
	$(PYTHON) scripts/check_floorplan.py $(MAP_LANE_DIR)/4_place.def

floorplan-check-asarum_map: $(ASARUM_MAP_DIR)/4_place.odb floorplan-check-test
	$(PYTHON) scripts/check_floorplan.py $(ASARUM_MAP_DIR)/4_place.def --lef $(MAP_LANE_DIR)/views/map_lane.lef

floorplan-check-test:
	tests/check_floorplan_test.sh

layout-image: $(MAP_LANE_DIR)/8_finish.odb
	$(PYTHON) scripts/layout_image.py $(MAP_LANE_DIR)/final.def doc/layout_map_lane.png

layout-image-asarum_map: $(ASARUM_MAP_DIR)/8_finish.odb
	$(PYTHON) scripts/layout_image.py $(ASARUM_MAP_DIR)/final.def doc/layout_asarum_map.png --width 1000 \
		--lef $(MAP_LANE_DIR)/views/map_lane.lef
