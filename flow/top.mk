# Top-level stages of ulbf after synthesis, included by the Makefile

TOP_DIR := build/ulbf
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
TOP_FLAVOURS := L R SL

TILE_LEF ?= build/ulbf_tile/ulbf_tile.lef
TILE_LIB ?= build/ulbf_tile/ulbf_tile_SS.lib

export TOP_OUT := $(TOP_DIR)
export TOP_PLATFORM_DIR := $(ASAP7_DIR)
export TOP_TECH_LEF := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
export TOP_LEFS := $(foreach flavour,$(TOP_FLAVOURS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef \
  $(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
  $(TILE_LEF)
export TOP_MACRO_LIBS := $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(TILE_LIB)
export TOP_NETLIST ?= $(TOP_DIR)/synth.v
export TOP_UPF := flow/ulbf/ulbf.upf
export TOP_SDC := flow/constraints/ulbf_func.sdc

# Thread counts are pinned, since a stage repeats exactly only at the same count:
# 8 for the placement stages and the final stage, 12 for routing and the ECO rounds,
# which then need the machine alone.
TOP_OPENROAD = openroad -no_init -no_splash -exit -threads 8
TOP_OPENROAD_ROUTE = openroad -no_init -no_splash -exit -threads 12

# Floorplan, grid and placement
$(TOP_DIR)/floorplan.digest: $(TOP_NETLIST) $(TILE_LEF) FORCE
	$(call digest,$(TOP_NETLIST) $(TILE_LEF) $(TOP_UPF) flow/ulbf/floorplan.tcl)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.digest
	$(TOP_OPENROAD) -log $(TOP_DIR)/floorplan.log flow/ulbf/floorplan.tcl

$(TOP_DIR)/pdn.digest: $(TOP_DIR)/floorplan.odb FORCE
	$(call digest,$< flow/ulbf/pdn.tcl)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.digest
	$(TOP_OPENROAD) -log $(TOP_DIR)/pdn.log flow/ulbf/pdn.tcl

$(TOP_DIR)/global_place.digest: $(TOP_DIR)/pdn.odb $(TILE_LIB) FORCE
	$(call digest,$< $(TILE_LIB) flow/ulbf/global_place.tcl $(COMMON_TCL) $(TOP_SDC))

$(TOP_DIR)/global_place.odb: $(TOP_DIR)/global_place.digest
	$(TOP_OPENROAD) -log $(TOP_DIR)/global_place.log flow/ulbf/global_place.tcl

$(TOP_DIR)/place.digest: $(TOP_DIR)/global_place.odb FORCE
	$(call digest,$< flow/ulbf/place.tcl $(COMMON_TCL) $(TOP_SDC))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.digest
	$(TOP_OPENROAD) -log $(TOP_DIR)/place.log flow/ulbf/place.tcl

.PHONY: floorplan-top pdn-top global-place-top place-top early-top
floorplan-top: $(TOP_DIR)/floorplan.odb
pdn-top: $(TOP_DIR)/pdn.odb
global-place-top: $(TOP_DIR)/global_place.odb
place-top: $(TOP_DIR)/place.odb

early-top: $(TOP_DIR)/place.odb
	signoff run signoff/ulbf.toml --early $<

# Clock tree and repair in every mode, SS and FF
TOP_SCENES = flow/ulbf/scenes.tcl flow/constraints/ulbf_func.sdc flow/constraints/ulbf_mute.sdc \
  flow/constraints/ulbf_shift.sdc

$(TOP_DIR)/tree.digest: $(TOP_DIR)/place.odb FORCE
	$(call digest,$< $(TILE_LIB) flow/ulbf/tree.tcl $(COMMON_TCL) $(TOP_SCENES))

$(TOP_DIR)/tree.odb: $(TOP_DIR)/tree.digest
	$(TOP_OPENROAD) -log $(TOP_DIR)/tree.log flow/ulbf/tree.tcl

$(TOP_DIR)/cts.digest: $(TOP_DIR)/tree.odb FORCE
	$(call digest,$< $(TILE_LIB) flow/ulbf/cts.tcl $(COMMON_TCL) $(TOP_SCENES))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.digest
	$(TOP_OPENROAD) -log $(TOP_DIR)/cts.log flow/ulbf/cts.tcl

.PHONY: tree-top cts-top
tree-top: $(TOP_DIR)/tree.odb
cts-top: $(TOP_DIR)/cts.odb

# Global route with repair and antennas, then detailed route and fill
$(TOP_DIR)/global_route.digest: $(TOP_DIR)/cts.odb FORCE
	$(call digest,$< flow/ulbf/global_route.tcl $(COMMON_TCL) $(TOP_SCENES))

$(TOP_DIR)/global_route.odb: $(TOP_DIR)/global_route.digest
	$(TOP_OPENROAD_ROUTE) -log $(TOP_DIR)/global_route.log flow/ulbf/global_route.tcl

$(TOP_DIR)/route.digest: $(TOP_DIR)/global_route.odb FORCE
	$(call digest,$< flow/ulbf/route.tcl $(COMMON_TCL) $(TOP_SCENES))

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.digest
	$(TOP_OPENROAD_ROUTE) -log $(TOP_DIR)/route.log flow/ulbf/route.tcl

# ECO stage on the routed database: at most ECO_PASSES passes of extraction, repair and a
# route of the changed nets, each from the last pass's database, at the routing stages'
# thread count. A pass that finds every scene within its margins ends the stage.
ECO_PASSES := 2

# The detailed route of a pass, retried with the nets of pins that the router found
# without an access point (DRT-1231) routed again. eco-route-top restarts the route of
# pass ECO_PASS from its repair database, with the pins found so far.
define ECO_ROUTE
for attempt in 1 2 3 4; do \
  ECO_STEP=route ECO_NAME=$(1) $(TOP_OPENROAD_ROUTE) -log $(TOP_DIR)/$(1).log flow/ulbf/eco.tcl && exit 0; \
  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TOP_DIR)/$(1).log); \
  [ -n "$$pins" ] || exit 1; \
  printf "%s\n" "$$pins" >> $(TOP_DIR)/$(1).reroute.txt; \
  echo "$(1): DRT-1231 on $$pins, attempt $$((attempt + 1))"; \
done; exit 1
endef

$(TOP_DIR)/eco.digest: $(TOP_DIR)/route.odb FORCE
	$(call digest,$< flow/ulbf/eco.tcl flow/ulbf/sweep.tcl $(COMMON_TCL) $(TOP_SCENES),$(ECO_PASSES))

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.digest
	input=route.odb; \
	for pass in $$(seq 1 $(ECO_PASSES)); do \
	  eco=eco_p$$pass; \
	  rm -f $(TOP_DIR)/$$eco.met $(TOP_DIR)/$$eco.reroute.txt; \
	  ECO_STEP=extract ECO_NAME=$$eco ECO_INPUT=$$input $(TOP_OPENROAD_ROUTE) -log $(TOP_DIR)/$${eco}_extract.log flow/ulbf/eco.tcl; \
	  ECO_STEP=repair ECO_NAME=$$eco ECO_INPUT=$$input $(TOP_OPENROAD_ROUTE) -log $(TOP_DIR)/$${eco}_repair.log flow/ulbf/eco.tcl; \
	  if [ -e $(TOP_DIR)/$$eco.met ]; then echo "$$eco: $$(cat $(TOP_DIR)/$$eco.met), nothing to repair"; break; fi; \
	  ( $(call ECO_ROUTE,$$eco) ); \
	  input=$$eco.odb; \
	done; \
	cp $(TOP_DIR)/reports/$${input%.odb}.drc.rpt $(TOP_DIR)/reports/eco.drc.rpt; \
	cp $(TOP_DIR)/$$input $@

ECO_PASS ?= 1
.PHONY: eco-top eco-route-top
eco-top: $(TOP_DIR)/eco.odb
eco-route-top:
	$(call ECO_ROUTE,eco_p$(ECO_PASS))

$(TOP_DIR)/final.digest: $(TOP_DIR)/eco.odb FORCE
	$(call digest,$< flow/ulbf/final.tcl flow/ulbf/sweep.tcl $(COMMON_TCL) $(TOP_SCENES))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.digest
	$(TOP_OPENROAD) -log $(TOP_DIR)/final.log flow/ulbf/final.tcl

# Picture of the strip after global route, from a DEF of the stage's database
runs/ulbf_top_global_route.png: $(TOP_DIR)/global_route.odb flow/common/layout_picture.py
	printf 'read_db %s\nwrite_def %s\n' $< $(TOP_DIR)/global_route.def > $(TOP_DIR)/write_def.tcl
	$(TOP_OPENROAD) -log $(TOP_DIR)/write_def.log $(TOP_DIR)/write_def.tcl
	klayout -zz -r flow/common/layout_picture.py -rd def=$(TOP_DIR)/global_route.def -rd out=$@ \
	  -rd lefs="$(abspath $(TILE_LEF))" -rd width=1200

.PHONY: global-route-top route-top final-top
global-route-top: $(TOP_DIR)/global_route.odb
route-top: $(TOP_DIR)/route.odb
final-top: $(TOP_DIR)/final.odb

# GDS
# The tile enters from its own GDS, emptied of its copies of the kit's cells. The SRAMs
# have only abstracts in the kit, so their cells stay empty in the stream.
TOP_CELL_GDS = $(foreach flavour,$(TOP_FLAVOURS),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
TILE_GDS ?= build/ulbf_tile/final.gds

$(TOP_DIR)/gds.digest: $(TOP_DIR)/final.odb FORCE
	$(call digest,$< $(TOP_DIR)/final.def $(ASAP7_DIR)/KLayout/asap7.lyt $(TOP_TECH_LEF) $(TOP_LEFS) $(TOP_CELL_GDS) $(TILE_GDS) \
	  flow/common/strip_kit_cells.py)

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.digest
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(TOP_DIR)/klayout.lyt \
	  --lef-files $(TOP_TECH_LEF) $(TOP_LEFS) --reference-dir $(TOP_DIR)
	klayout -zz -rd in_file=$(TILE_GDS) -rd kit_files="$(TOP_CELL_GDS)" -rd out_file=$(TOP_DIR)/tile_cells.gds \
	  -r flow/common/strip_kit_cells.py 2>&1 | tee $(TOP_DIR)/gds.log
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ulbf -rd in_def=$(realpath $(TOP_DIR))/final.def \
	  -rd in_files="$(TOP_CELL_GDS) $(abspath $(TOP_DIR))/tile_cells.gds" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee -a $(TOP_DIR)/gds.log

# The sign-off LVS check counts the tiles' n-wells but not the taps inside them, so
# this check stands in for its well item.
check-wells-top: $(TOP_DIR)/final.gds
	klayout -zz -r flow/common/check_wells.py -rd gds=$< -rd top=ulbf

.PHONY: gds-top check-wells-top
gds-top: $(TOP_DIR)/final.gds

# Views for the SoC from the final database: LEF and one Liberty model a corner, in the
# functional mode. The tile inside is timed through its own views.
TOP_VIEW_CORNERS := SS TT FF

$(TOP_DIR)/views.digest: $(TOP_DIR)/final.odb FORCE
	$(call digest,$< $(TOP_DIR)/final.spef flow/ulbf/abstract.tcl $(COMMON_TCL) $(TOP_SCENES) \
	  $(foreach corner,$(TOP_VIEW_CORNERS),build/ulbf_tile/ulbf_tile_$(corner).lib))

$(TOP_DIR)/ulbf.lef: $(TOP_DIR)/views.digest
	$(TOP_OPENROAD) -log $(TOP_DIR)/abstract_lef.log flow/ulbf/abstract.tcl

$(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_DIR)/ulbf_$(corner).lib): $(TOP_DIR)/ulbf_%.lib: $(TOP_DIR)/views.digest
	VIEW_CORNER=$* $(TOP_OPENROAD) -log $(TOP_DIR)/abstract_$*.log flow/ulbf/abstract.tcl

.PHONY: abstract-top
abstract-top: $(TOP_DIR)/ulbf.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_DIR)/ulbf_$(corner).lib)

# Flat timing across the hierarchy in sta, from each level's final netlist and SPEF.
# The tile's runs clear TOP_NETLIST, which this file exports for the top's stages.
FLAT_DIR := build/flat
FLAT_TILE = TOP_NETLIST= TOP_SPEF= TILE_NETLIST=build/ulbf_tile/final.v TILE_SPEF=build/ulbf_tile/final.spef
FLAT_TOP = $(FLAT_TILE) TOP_NETLIST=$(TOP_DIR)/final.v TOP_SPEF=$(TOP_DIR)/final.spef

.PHONY: flat-timing
flat-timing: $(TOP_DIR)/final.odb build/ulbf_tile/final.odb
	mkdir -p $(FLAT_DIR)
	status=0; \
	for run in tile:func tile:shift top:func top:mute top:shift; do \
	  level=$${run%%:*}; mode=$${run##*:}; \
	  for corner in SS FF; do \
	    log=$(FLAT_DIR)/$${level}_$${mode}_$${corner}.log; \
	    if [ $$level = tile ]; then vars="$(FLAT_TILE)"; else vars="$(FLAT_TOP)"; fi; \
	    env $$vars MODE=$$mode CORNER=$$corner sta -no_splash -exit flow/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -h "setup WNS\|FLAT FAIL\|FLAT PASS" $$log || { echo "$$log: no result"; status=1; }; \
	  done; \
	done; \
	exit $$status
