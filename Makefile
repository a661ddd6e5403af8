SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

.DEFAULT_GOAL := tile

PROJECT_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export PROJECT_ROOT FLOW_HOME NUM_CORES

BUILD := build
TILE := $(BUILD)/ulbf_tile
export TILE_BUILD := $(PROJECT_ROOT)/$(TILE)

OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

# The platform sets its own list after reading the design's, so ours goes on make's
# command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS='$(DONT_USE)' NUM_CORES=$(NUM_CORES)

# A stage reruns when the content of its inputs changes. Each digest file is rewritten
# only then, and the stage's output depends on the digest, never on the inputs' dates.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Tile synthesis
TILE_RTL = rtl/ulbf_sizing_pkg.sv $(sort $(wildcard rtl/ulbf_tile*.sv)) rtl/ulbf_clock_gate.sv
TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/ulbf_tile/config.mk \
  WORK_HOME=$(PROJECT_ROOT)/$(TILE)/orfs
TILE_RESULTS = $(TILE)/orfs/results/asap7/ulbf_tile/base
TILE_SDC = flow/constraints/ulbf_tile_func.sdc
COMMON_TCL = flow/common/settings.tcl

$(TILE)/synth.digest: FORCE
	$(call digest,$(TILE_RTL) flow/common/config.mk flow/ulbf_tile/config.mk $(TILE_SDC),$(DONT_USE))

$(TILE)/synth.odb: $(TILE)/synth.digest
	rm -rf $(TILE)/orfs
	$(TILE_ORFS) synth
	cp $(TILE_RESULTS)/1_2_yosys.v $(TILE)/synth.v
	cp $(TILE_RESULTS)/1_synth.odb $@

# Tile floorplan, grid and placement
$(TILE)/floorplan.digest: $(TILE)/synth.odb FORCE
	$(call digest,$< flow/ulbf_tile/floorplan.tcl $(COMMON_TCL) $(TILE_SDC))

$(TILE)/floorplan.odb: $(TILE)/floorplan.digest
	$(OPENROAD) -log $(TILE)/floorplan.log flow/ulbf_tile/floorplan.tcl

$(TILE)/pdn.digest: $(TILE)/floorplan.odb FORCE
	$(call digest,$< flow/ulbf_tile/pdn.tcl $(COMMON_TCL) $(TILE_SDC))

$(TILE)/pdn.odb: $(TILE)/pdn.digest
	$(OPENROAD) -log $(TILE)/pdn.log flow/ulbf_tile/pdn.tcl

$(TILE)/place.digest: $(TILE)/pdn.odb FORCE
	$(call digest,$< flow/ulbf_tile/place.tcl $(COMMON_TCL) $(TILE_SDC))

$(TILE)/place.odb: $(TILE)/place.digest
	$(OPENROAD) -log $(TILE)/place.log flow/ulbf_tile/place.tcl

.PHONY: synth-tile floorplan-tile pdn-tile place-tile tile
synth-tile: $(TILE)/synth.odb
floorplan-tile: $(TILE)/floorplan.odb
pdn-tile: $(TILE)/pdn.odb
place-tile: $(TILE)/place.odb
tile: place-tile

# Early tile views from the placed tile, for the top's checks before the tile is
# routed (CI). The final views are in flow/tile_route.mk.
TILE_CORNERS = SS TT FF
EARLY = $(TILE)/early

$(EARLY)/views.digest: $(TILE)/place.odb FORCE
	$(call digest,$< flow/ulbf_tile/abstract.tcl $(COMMON_TCL) $(TILE_SDC))

$(EARLY)/ulbf_tile.lef: $(EARLY)/views.digest
	VIEW_STAGE=place $(OPENROAD) -log $(EARLY)/abstract_lef.log flow/ulbf_tile/abstract.tcl

$(foreach corner,$(TILE_CORNERS),$(EARLY)/ulbf_tile_$(corner).lib): $(EARLY)/ulbf_tile_%.lib: $(EARLY)/views.digest
	VIEW_STAGE=place VIEW_CORNER=$* $(OPENROAD) -log $(EARLY)/abstract_$*.log flow/ulbf_tile/abstract.tcl

.PHONY: early-views-tile
early-views-tile: $(EARLY)/ulbf_tile.lef $(foreach corner,$(TILE_CORNERS),$(EARLY)/ulbf_tile_$(corner).lib)

# Checks of the placed tile
.PHONY: check-tile early-tile
check-tile: $(TILE)/place.odb
	$(OPENROAD) -python flow/check_floorplan.py --level ulbf_tile --odb $<

early-tile: $(TILE)/place.odb
	signoff run signoff/ulbf_tile.toml --early $<

# Top synthesis, tiles as black boxes
# It stops at the netlist, because linking it needs the tile's abstract, which the
# top's floorplan reads.
TOP := $(BUILD)/ulbf
TOP_RTL = $(wildcard rtl/*.sv)
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/common/ulbf_config.mk \
  WORK_HOME=$(PROJECT_ROOT)/$(TOP)/orfs
TOP_RESULTS = $(TOP)/orfs/results/asap7/ulbf/base

$(TOP)/synth.digest: FORCE
	$(call digest,$(TOP_RTL) flow/common/config.mk flow/common/ulbf_config.mk flow/common/ulbf_canonicalize.tcl flow/constraints/ulbf_func.sdc,$(DONT_USE))

$(TOP)/synth.v: $(TOP)/synth.digest
	rm -rf $(TOP)/orfs
	$(TOP_ORFS) $(PROJECT_ROOT)/$(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $@

.PHONY: synth-top
synth-top: $(TOP)/synth.v

# Testbench and mutants, as CI runs them
.PHONY: bench
bench:
	signoff run signoff/ulbf.toml --only lock,design,bench,mutants,coverage -j 4

# Landing check. The bench, the checks and the flow run side by side under make -j.
PYTHON ?= python3

.PHONY: ci ci-tile-bench ci-checks
ci:
	$(MAKE) --no-print-directory -j 5 NUM_CORES=6 bench ci-tile-bench ci-checks synth-top $(TILE)/place.odb
	$(MAKE) --no-print-directory NUM_CORES=6 ci-flow ci-top-early

ci-tile-bench:
	signoff run signoff/ulbf_tile.toml --only lock,design,bench --out $(BUILD)/signoff/ulbf_tile-bench

# The top is not placed in CI: its constraints are judged on the synthesized netlist,
# linked with the tile's views.
.PHONY: ci-top-early
ci-top-early: $(TOP)/synth.v early-views-tile
	signoff run signoff/ulbf.toml --early $(TOP)/synth.v -D tile_views=$(EARLY)

ci-checks:
	signoff lock
	$(PYTHON) tests/test_model.py
	tests/sequencer/run.sh
	tests/directed/run.sh
	tests/merge_mutant/run.sh
	tests/givens_params/run.sh
	tests/drc_markers/run.sh

# CI: tile synthesis and placement with their log checks, the floorplan check and the
# early sign-off run
.PHONY: ci-flow
ci-flow: $(TILE)/place.odb
	flow/common/check_logs.sh $(TILE)/orfs/logs/asap7/ulbf_tile/base/1_*.log \
	  $(TILE)/floorplan.log $(TILE)/pdn.log $(TILE)/place.log $(TILE)/reports/place.check_setup.rpt
	$(OPENROAD) -python flow/check_floorplan.py --level ulbf_tile --odb $(TILE)/place.odb
	signoff run signoff/ulbf_tile.toml --early $(TILE)/place.odb

# Sign-off from a clean checkout: both levels to GDS (the top's ECO stage included), the
# sign-off command on each, and the project's own checks on the final databases, one line
# an item. It takes many hours and stays out of CI.
.PHONY: signoff
signoff:
	$(PYTHON) flow/signoff_all.py

-include flow/top.mk
-include flow/tile_route.mk
-include flow/handoff.mk

# Scan shift through every chain of the top and its tiles
# It runs on the final netlists, in Verilator because Icarus cannot finish the whole
# top. SCAN_TOP_ODB=$(TOP)/place.odb runs it on the placed top before routing.
SCAN_TOP_ODB ?= $(TOP)/final.odb
SCAN_TOP = $(BUILD)/scan-top-vl
SRAM_MODELS = tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v

.PHONY: scan-shift-top
scan-shift-top: $(SCAN_TOP_ODB) $(TILE)/final.odb
	mkdir -p $(SCAN_TOP)
	echo "read_db $<; write_verilog $(SCAN_TOP)/ulbf.v" > $(SCAN_TOP)/netlist.tcl
	$(OPENROAD) -log $(SCAN_TOP)/netlist.log $(SCAN_TOP)/netlist.tcl
	$(PYTHON) tests/scan/run.py $(SCAN_TOP)/ulbf.v $(TILE)/final.v --top ulbf \
	  --models $(SRAM_MODELS) --simulator verilator --out $(SCAN_TOP)

# Layout pictures for the run records
runs/ulbf_tile_place.png: $(TILE)/place.odb flow/common/layout_picture.py
	echo "read_db $<; write_def $(TILE)/place.def" > $(TILE)/picture.tcl
	$(OPENROAD) $(TILE)/picture.tcl
	klayout -zz -r flow/common/layout_picture.py -rd def=$(TILE)/place.def -rd out=$@ -rd width=240

# The routed tile, from the final stage's DEF
runs/ulbf_tile_final.png: $(TILE)/final.odb flow/common/layout_picture.py
	klayout -zz -r flow/common/layout_picture.py -rd def=$(TILE)/final.def -rd out=$@ -rd width=360 -rd layers="M2 M3 M4 M5"

# The routed top, from the final stage's DEF
runs/ulbf_top_final.png: $(TOP)/final.odb flow/common/layout_picture.py
	klayout -zz -r flow/common/layout_picture.py -rd def=$(TOP)/final.def -rd out=$@ \
	  -rd lefs="$(abspath $(TILE_LEF))" -rd width=1200

# One muted symbol on the final netlists, four-state in Icarus, with tiles 0 to 3
# unknown while their supply is off. It takes about 35 minutes and 8 GB.
.PHONY: muted-symbol
muted-symbol: $(TOP)/final.odb $(TILE)/final.odb
	$(PYTHON) tests/muted_symbol/run.py $(TOP)/final.v $(TILE)/final.v --out $(BUILD)/muted_symbol
