# Tile stages after placement and the tile's views for the top, included by the Makefile

TILE_STAGE_TCL = $(COMMON_TCL) flow/ulbf_tile/scenes.tcl
TILE_MODE_SDC = $(TILE_SDC) flow/constraints/ulbf_tile_shift.sdc
TILE_PLATFORM = $(FLOW_HOME)/platforms/asap7
TILE_FLAVOURS = L R SL

# Clock tree and timing repair
$(TILE)/cts.digest: $(TILE)/place.odb FORCE
	$(call digest,$< flow/ulbf_tile/cts.tcl $(TILE_STAGE_TCL) $(TILE_MODE_SDC))

$(TILE)/cts.odb: $(TILE)/cts.digest
	$(OPENROAD) -log $(TILE)/cts.log flow/ulbf_tile/cts.tcl

# Global and detailed routing, fill
$(TILE)/route.digest: $(TILE)/cts.odb FORCE
	$(call digest,$< flow/ulbf_tile/route.tcl $(TILE_STAGE_TCL) $(TILE_MODE_SDC))

$(TILE)/route.odb: $(TILE)/route.digest
	$(OPENROAD) -log $(TILE)/route.log flow/ulbf_tile/route.tcl

# Nets routed again away from the markers that the router's checker, run bare, finds on
# the routed tile. Not part of the flow, and the ECO stage reads the routed database: a
# bare whole-tile check read 474 markers where the router's report had none, and
# sign-off's routing check, which leaves out the false markers of a bare check at its
# tiles' edges, reads none on the same route.
$(TILE)/drc_repair.digest: $(TILE)/route.odb FORCE
	$(call digest,$< flow/ulbf_tile/drc_repair.tcl flow/ulbf_tile/drc_markers.tcl $(TILE_STAGE_TCL) $(TILE_MODE_SDC))

$(TILE)/drc_repair.odb: $(TILE)/drc_repair.digest
	$(OPENROAD) -log $(TILE)/drc_repair.log flow/ulbf_tile/drc_repair.tcl

# Timing ECO on the routed database: parasitics, the plan of swaps, and the swaps
$(TILE)/eco.digest: $(TILE)/route.odb FORCE
	$(call digest,$< flow/ulbf_tile/eco.tcl $(TILE_STAGE_TCL) $(TILE_MODE_SDC))

$(TILE)/eco.odb: $(TILE)/eco.digest
	ECO_STEP=extract $(OPENROAD) -log $(TILE)/eco_extract.log flow/ulbf_tile/eco.tcl
	ECO_STEP=plan $(OPENROAD) -log $(TILE)/eco_plan.log flow/ulbf_tile/eco.tcl
	ECO_STEP=apply $(OPENROAD) -log $(TILE)/eco.log flow/ulbf_tile/eco.tcl

# Final database, netlist, DEF, parasitics and reports
$(TILE)/final.digest: $(TILE)/eco.odb FORCE
	$(call digest,$< flow/ulbf_tile/final.tcl $(TILE_STAGE_TCL) $(TILE_MODE_SDC))

$(TILE)/final.odb: $(TILE)/final.digest
	$(OPENROAD) -log $(TILE)/final.log flow/ulbf_tile/final.tcl

# GDS
# The technology file names its LEFs relative to the DEF's folder, so it is written
# for that folder on every run, and the DEF is read by its real path because build/
# is a link.
TILE_LEFS = $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(TILE_FLAVOURS),$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TILE_CELL_GDS = $(foreach flavour,$(TILE_FLAVOURS),$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TILE)/gds.digest: $(TILE)/final.odb FORCE
	$(call digest,$< $(TILE)/final.def $(TILE_PLATFORM)/KLayout/asap7.lyt $(TILE_LEFS) $(TILE_CELL_GDS))

$(TILE)/final.gds: $(TILE)/gds.digest
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(TILE_PLATFORM)/KLayout/asap7.lyt --output $(TILE)/klayout.lyt \
	  --lef-files $(TILE_LEFS) --reference-dir $(TILE)
	klayout -zz -rd design_name=ulbf_tile -rd in_def=$(realpath $(TILE))/final.def \
	  -rd in_files="$(TILE_CELL_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TILE)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE)/gds.log

.PHONY: cts-tile route-tile eco-tile drc-repair-tile final-tile gds-tile
cts-tile: $(TILE)/cts.odb
route-tile: $(TILE)/route.odb
eco-tile: $(TILE)/eco.odb
drc-repair-tile: $(TILE)/drc_repair.odb
final-tile: $(TILE)/final.odb
gds-tile: $(TILE)/final.gds

# Tile views for the top from the final database: LEF and one Liberty view a corner
TILE_VIEW_CORNERS = SS TT FF

$(TILE)/views.digest: $(TILE)/final.odb FORCE
	$(call digest,$< $(TILE)/final.spef flow/ulbf_tile/abstract.tcl $(COMMON_TCL) $(TILE_SDC))

$(TILE)/ulbf_tile.lef: $(TILE)/views.digest
	$(OPENROAD) -log $(TILE)/abstract_lef.log flow/ulbf_tile/abstract.tcl

$(foreach corner,$(TILE_VIEW_CORNERS),$(TILE)/ulbf_tile_$(corner).lib): $(TILE)/ulbf_tile_%.lib: $(TILE)/views.digest
	VIEW_CORNER=$* $(OPENROAD) -log $(TILE)/abstract_$*.log flow/ulbf_tile/abstract.tcl

.PHONY: abstract-tile
abstract-tile: $(TILE)/ulbf_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE)/ulbf_tile_$(corner).lib)
