# Tools of the flow

# synthesis
SYNTH := gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1 | head -1)

# layout: a Tcl script in batch, pinned threads
PNR := laypnr
PNR_THREADS := 4
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -no_splash -exit
PNR_VERSION = $(shell $(PNR) -version 2>&1 | head -1)

# simulator
SIM := poppy
SIM_RUN = $(SIM) sim
SIM_VERILATE = $(SIM) verilate
SIM_VERSION = $(shell $(SIM) --version 2>&1 | head -1)

# equivalence
EQUIV := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL := 1800
EQUIV_SCRIPTS := tools/eqcheck/run.sh tools/eqcheck/job.yaml.in
EQUIV_RUN = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) tools/eqcheck/run.sh
EQUIV_VERSION = $(shell $(EQUIV) --version 2>&1 | head -1)

# Run a synthesis. Arguments: top, output folder, SDC, RTL files, boxes,
# Liberty of the hardened blocks.
synth_run = SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_FILES='$(4)' \
  SYNTH_BLACKBOXES='$(5)' SYNTH_BLOCK_LIBS='$(6)' SYNTH_THREADS=$(SYNTH_THREADS) \
  $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(2)/synth.log

TOOL_VERSIONS = $(SYNTH_VERSION) / $(PNR_VERSION) / $(SIM_VERSION) / $(EQUIV_VERSION)

# the equivalence targets under the checker's name
.PHONY: eqcheck-map_lane eqcheck-asarum_map
eqcheck-map_lane: equiv-map_lane
eqcheck-asarum_map: equiv-asarum_map
