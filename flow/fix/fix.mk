# Functional ECO of the partition

# The fix's RTL is a patched copy of rtl/, synthesized with the release's
# script and constraints. The ECO stage then copies the cones of the
# registers whose function changed into the kit update's routed partition,
# and the top takes the fixed partition's views on its own routed layout.
FIX_PATCH := eco/strobe_restart.patch
FIX_DIR := $(BUILD)/fix
FIX_RTL_DIR := $(FIX_DIR)/rtl
FIX_LANE_RTL := $(patsubst rtl/%,$(FIX_RTL_DIR)/%,$(LANE_RTL))
FIX_SYNTH_DIR := $(FIX_DIR)/map_lane
MAP_LANE_FIX_DIR := $(BUILD)/map_lane/fix
ASARUM_MAP_FIX_DIR := $(BUILD)/asarum_map/fix

# patched RTL
$(FIX_DIR)/rtl.sha: STAMP_INPUTS = $(sort $(wildcard rtl/*.sv)) $(FIX_PATCH)
$(FIX_DIR)/rtl.sha: STAMP_NOTE = fix rtl
$(FIX_DIR)/rtl.sha: FORCE
	$(content_stamp)

$(FIX_RTL_DIR)/patched: $(FIX_DIR)/rtl.sha
	@echo "fix: patching a copy of rtl/ with $(FIX_PATCH)"
	@rm -rf $(FIX_RTL_DIR)
	@mkdir -p $(FIX_RTL_DIR)
	cp rtl/*.sv $(FIX_RTL_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(FIX_RTL_DIR) < $(FIX_PATCH)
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
