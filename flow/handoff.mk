# Memory BIST on the final netlists and the hand-off views for chip integration,
# included by the Makefile

# March C- BIST of all twelve memories on the final netlists, started and read through
# APB, four-state in Icarus. It takes about 4 minutes and 6.3 GB.
# MBIST_STUCK=MEMORY:ADDRESS:BIT[:VALUE] runs it with that bit of one memory stuck (at 0
# unless VALUE is 1), and the run must then fail.
MBIST_TOP ?= $(BUILD)/ulbf
MBIST_TILE ?= $(BUILD)/ulbf_tile
MBIST_OUT ?= $(BUILD)/mbist
MBIST_STUCK ?=

.PHONY: mbist
mbist: $(MBIST_TOP)/final.odb $(MBIST_TILE)/final.odb
	$(PYTHON) tests/mbist/run.py $(MBIST_TOP)/final.v $(MBIST_TILE)/final.v --out $(MBIST_OUT) \
	  $(if $(MBIST_STUCK),--stuck $(MBIST_STUCK))

# Hand-off views of both levels from their final databases
# HANDOFF_TOP_DB and HANDOFF_TILE_DB name other database folders, whose views are then
# taken as they are.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_TOP_DB ?= $(BUILD)/ulbf
HANDOFF_TILE_DB ?= $(BUILD)/ulbf_tile
HANDOFF_CORNERS := SS TT FF

HANDOFF_INPUTS = $(HANDOFF_TOP_DB)/final.odb $(HANDOFF_TOP_DB)/final.gds $(HANDOFF_TOP_DB)/ulbf.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_DB)/ulbf_$(corner).lib) \
  $(HANDOFF_TILE_DB)/final.odb $(HANDOFF_TILE_DB)/final.gds $(HANDOFF_TILE_DB)/ulbf_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_DB)/ulbf_tile_$(corner).lib)

HANDOFF_VIEWS = $(foreach level,ulbf ulbf_tile,$(level)/$(level).gds $(level)/$(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(corner).lib) $(level)/$(level).v $(level)/$(level).spef) \
  ulbf/ulbf_func.sdc ulbf/ulbf_mute.sdc ulbf/ulbf_shift.sdc ulbf_tile/ulbf_tile_func.sdc ulbf_tile/ulbf_tile_shift.sdc \
  ulbf/ulbf.upf

# Layout, abstract, timing views and parasitics of one level. The kit's extraction
# rules hold one corner, so one SPEF serves SS, TT and FF.
define handoff_copy
test -s $(2)/final.v && test -s $(2)/final.spef
cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
cp $(2)/$(1).lef $(HANDOFF)/$(1)/$(1).lef
cp $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
cp $(2)/final.v $(HANDOFF)/$(1)/$(1).v
cp $(2)/final.spef $(HANDOFF)/$(1)/$(1).spef
endef

# SDC of one mode: the reference registers of the port budgets measured on the final
# database, the self-contained copy, and its check in plain sta
define handoff_sdc
HANDOFF_LEVEL=$(1) HANDOFF_SOURCES="$(4)" HANDOFF_DB=$(3) HANDOFF_TILE_VIEWS=$(HANDOFF_TILE_DB) HANDOFF_PINS=$(HANDOFF)/logs/$(1)_$(2).pins \
  $(OPENROAD) -log $(HANDOFF)/logs/$(1)_$(2)_reference.log flow/handoff/sdc.tcl > /dev/null
$(PYTHON) flow/handoff/sdc.py $(4) --pins $(HANDOFF)/logs/$(1)_$(2).pins --database $(3) \
  --out $(HANDOFF)/$(1)/$(1)_$(2).sdc
HANDOFF_LEVEL=$(1) HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc HANDOFF_DIR=$(HANDOFF) \
  sta -no_splash -exit flow/handoff/check_sdc.tcl > $(HANDOFF)/logs/$(1)_$(2)_check.log 2>&1 \
  || { grep -h "problem:\|SDC CHECK" $(HANDOFF)/logs/$(1)_$(2)_check.log; exit 1; }
grep -h "SDC CHECK PASS" $(HANDOFF)/logs/$(1)_$(2)_check.log
endef

.PHONY: handoff
handoff: $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/ulbf $(HANDOFF)/ulbf_tile $(HANDOFF)/logs
	$(call handoff_copy,ulbf,$(HANDOFF_TOP_DB))
	$(call handoff_copy,ulbf_tile,$(HANDOFF_TILE_DB))
	cp flow/ulbf/ulbf.upf $(HANDOFF)/ulbf/ulbf.upf
	$(call handoff_sdc,ulbf_tile,func,$(HANDOFF_TILE_DB),flow/constraints/ulbf_tile_func.sdc)
	$(call handoff_sdc,ulbf_tile,shift,$(HANDOFF_TILE_DB),flow/constraints/ulbf_tile_shift.sdc)
	$(call handoff_sdc,ulbf,func,$(HANDOFF_TOP_DB),flow/constraints/ulbf_func.sdc)
	$(call handoff_sdc,ulbf,mute,$(HANDOFF_TOP_DB),flow/constraints/ulbf_func.sdc flow/constraints/ulbf_mute.sdc)
	$(call handoff_sdc,ulbf,shift,$(HANDOFF_TOP_DB),flow/constraints/ulbf_shift.sdc)
	$(PYTHON) flow/handoff/manifest.py $(HANDOFF) --top-database $(HANDOFF_TOP_DB) \
	  --tile-database $(HANDOFF_TILE_DB) --expect $(HANDOFF_VIEWS)
