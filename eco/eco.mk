# A metal-level change of the routed layouts, made by hand with ECO_NAME and
# the change list of each level that it touches. The change lists hold
# eco_cell and eco_connect commands, as eco/eco_place.tcl defines them.
ECO_NAME ?=
ECO := $(BUILD)/eco/$(ECO_NAME)
ECO_TILE := $(ECO)/lra_tile
ECO_UNIT := $(ECO)/lra_unit
ECO_TILE_BASE ?= $(TILE)
ECO_UNIT_BASE ?= $(UNIT)
ECO_TILE_CHANGES ?=
ECO_UNIT_CHANGES ?=
ECO_TILE_ENDPOINTS ?=
ECO_UNIT_ENDPOINTS ?=
ECO_TILE_REPAIR ?= 1
ECO_UNIT_REPAIR ?= 0
ECO_UNIT_SDC ?= $(UNIT_SDC)
ECO_SCRIPTS := eco/eco_place.tcl eco/eco_route.tcl eco/splice_nets.py eco/eco_changes.py eco/eco_finish.tcl

eco_needs = $(foreach name,$(1),$(if $($(name)),,$(error $(name) is not set)))

# placement with every start cell locked, repair of the new cells alone,
# routing of the changed nets with every other net held, then the changes
# applied to the base's own database. $(1) is the level's folder, $(2) its
# base folder, $(3) the change list and $(4) the session settings.
define eco_layout
	$(4) CORNER=SS START_DEF=$(2)/final.def PATCH=$(3) $(call layout,eco/eco_place.tcl,$(1)/eco_place.log)
	@grep -E '^(patch|fill|before repair|after repair)' $(1)/eco_place.log
	$(4) $(call layout,eco/eco_route.tcl,$(1)/eco_route.log)
	@grep -E '^(held|round)' $(1)/eco_route.log
	$(PYTHON) eco/splice_nets.py --into $(1)/eco_placed.def --from $(1)/eco_routed_scratch.def \
	  --nets $(1)/changed_nets.txt --out $(1)/eco_routed.def
	$(PYTHON) eco/eco_changes.py --base $(2)/final.def --eco $(1)/eco_routed.def \
	  --nets $(1)/changed_nets.txt --out $(1)/changes.tcl
	$(4) START_DB=$(2)/final.odb $(call layout,eco/eco_finish.tcl,$(1)/eco_finish.log)
	@cat $(1)/reports/final_summary.txt $(1)/reports/eco_endpoints.txt
endef

.PHONY: eco-tile eco-unit eco-views-tile eco-base-endpoints

# tile
ECO_TILE_ENV := BUILD=$(ECO_TILE) SDC=$(TILE_SDC) SETTINGS=flow/tile_settings.tcl ECO_REPAIR=$(ECO_TILE_REPAIR) \
  REPORT_PINS='$(ECO_TILE_ENDPOINTS)' MACRO_LEFS= MACRO_LIBS_SS= MACRO_LIBS_TT= MACRO_LIBS_FF=

eco-tile: $(ECO_TILE)/final.gds $(ECO_TILE)/views.pass
eco-views-tile: $(ECO_TILE)/views.pass

$(ECO_TILE)/eco.sum: FORCE
	$(call eco_needs,ECO_NAME ECO_TILE_CHANGES)
	$(call content_sum,$(ECO_TILE_CHANGES) $(ECO_TILE_BASE)/final.def $(ECO_TILE_BASE)/final.odb $(TILE_KIT) \
	  $(ECO_SCRIPTS),$(ECO_TILE_REPAIR) $(ECO_TILE_ENDPOINTS))

$(ECO_TILE)/final.odb: $(ECO_TILE)/eco.sum
	$(call eco_layout,$(ECO_TILE),$(ECO_TILE_BASE),$(ECO_TILE_CHANGES),$(ECO_TILE_ENV))

$(ECO_TILE)/gds.sum: FORCE | $(ECO_TILE)/final.odb
	$(call content_sum,$(ECO_TILE)/final.def scripts/gds_merge.py,$(TILE_CELL_GDS))

$(ECO_TILE)/final.gds: $(ECO_TILE)/gds.sum
	$(PYTHON) scripts/gds_merge.py --def $(ECO_TILE)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) --gds $(TILE_CELL_GDS) --top lra_tile --out $@

# The top is timed with the tile's views, so the ECO tile's abstract and
# clock insertion must stay within 1 ps of its base's at every corner.
$(ECO_TILE)/views.sum: FORCE | $(ECO_TILE)/final.odb
	$(call content_sum,$(ECO_TILE)/final.odb $(ECO_TILE)/final.spef $(TILE_KIT) flow/tile_views.tcl)

$(ECO_TILE)/views/lra_tile_%.lib: $(ECO_TILE)/views.sum
	$(ECO_TILE_ENV) CORNER=$* STAGE=final $(call layout,flow/tile_views.tcl,$(ECO_TILE)/views_$*.log)

$(ECO_TILE)/views.pass: $(foreach corner,SS TT FF,$(ECO_TILE)/views/lra_tile_$(corner).lib \
  $(ECO_TILE_BASE)/views/lra_tile_$(corner).lib) eco/compare_views.py
	set -o pipefail; $(PYTHON) eco/compare_views.py --base $(ECO_TILE_BASE)/views --eco $(ECO_TILE)/views \
	  --design lra_tile | tee $(ECO_TILE)/views_compare.txt
	touch $@

# The top takes the ECO tile's views and GDS, or the base tile's where the
# tile has no change list.
ECO_TILE_LAYOUT := $(if $(ECO_TILE_CHANGES),$(ECO_TILE),$(ECO_TILE_BASE))
ECO_TILE_VIEWS := $(ECO_TILE_LAYOUT)/views
ECO_UNIT_MACRO_LEFS := $(UNIT_SRAM_LEFS) $(ECO_TILE_VIEWS)/lra_tile.lef
ECO_UNIT_ENV := BUILD=$(ECO_UNIT) SDC=$(ECO_UNIT_SDC) SETTINGS=flow/unit_settings.tcl ECO_REPAIR=$(ECO_UNIT_REPAIR) \
  REPORT_PINS='$(ECO_UNIT_ENDPOINTS)' MACRO_LEFS="$(ECO_UNIT_MACRO_LEFS)" \
  MACRO_LIBS_SS="$(UNIT_SRAM_LIBS) $(ECO_TILE_VIEWS)/lra_tile_SS.lib" \
  MACRO_LIBS_TT="$(UNIT_SRAM_LIBS) $(ECO_TILE_VIEWS)/lra_tile_TT.lib" \
  MACRO_LIBS_FF="$(UNIT_SRAM_LIBS) $(ECO_TILE_VIEWS)/lra_tile_FF.lib"

eco-unit: $(ECO_UNIT)/final.gds

$(ECO_UNIT)/eco.sum: FORCE | $(if $(ECO_TILE_CHANGES),$(ECO_TILE)/views.pass)
	$(call eco_needs,ECO_NAME ECO_UNIT_CHANGES)
	$(call content_sum,$(ECO_UNIT_CHANGES) $(ECO_UNIT_BASE)/final.def $(ECO_UNIT_BASE)/final.odb $(UNIT_KIT) \
	  $(ECO_SCRIPTS) $(ECO_UNIT_SDC) $(ECO_TILE_VIEWS)/lra_tile.lef \
	  $(foreach corner,SS TT FF,$(ECO_TILE_VIEWS)/lra_tile_$(corner).lib),$(ECO_UNIT_REPAIR) $(ECO_UNIT_ENDPOINTS))

$(ECO_UNIT)/final.odb: $(ECO_UNIT)/eco.sum
	$(call eco_layout,$(ECO_UNIT),$(ECO_UNIT_BASE),$(ECO_UNIT_CHANGES),$(ECO_UNIT_ENV))

$(ECO_UNIT)/gds.sum: FORCE | $(ECO_UNIT)/final.odb $(ECO_TILE_LAYOUT)/final.gds
	$(call content_sum,$(ECO_UNIT)/final.def $(ECO_TILE_LAYOUT)/final.gds scripts/gds_merge.py,$(UNIT_CELL_GDS))

$(ECO_UNIT)/final.gds: $(ECO_UNIT)/gds.sum
	$(PYTHON) scripts/gds_merge.py --def $(ECO_UNIT)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(ECO_UNIT_MACRO_LEFS) --gds $(UNIT_CELL_GDS) $(ECO_TILE_LAYOUT)/final.gds \
	  --allow-empty 'fakeram*' --top lra_unit --out $@

# the change's endpoints on the unchanged bases, timed by the same script
ECO_TILE_BASE_TIMED := $(ECO)/lra_tile_base
ECO_UNIT_BASE_TIMED := $(ECO)/lra_unit_base

eco-base-endpoints: $(ECO_TILE_BASE_TIMED)/reports/eco_endpoints.txt $(ECO_UNIT_BASE_TIMED)/reports/eco_endpoints.txt

$(ECO_TILE_BASE_TIMED)/eco.sum: FORCE
	$(call eco_needs,ECO_NAME)
	$(call content_sum,$(ECO_TILE_BASE)/final.odb $(TILE_KIT) eco/eco_finish.tcl,$(ECO_TILE_ENDPOINTS))

$(ECO_TILE_BASE_TIMED)/reports/eco_endpoints.txt: $(ECO_TILE_BASE_TIMED)/eco.sum
	echo "# the base unchanged" > $(ECO_TILE_BASE_TIMED)/changes.tcl
	$(ECO_TILE_ENV) BUILD=$(ECO_TILE_BASE_TIMED) START_DB=$(ECO_TILE_BASE)/final.odb \
	  $(call layout,eco/eco_finish.tcl,$(ECO_TILE_BASE_TIMED)/eco_finish.log)
	@cat $@

$(ECO_UNIT_BASE_TIMED)/eco.sum: FORCE
	$(call eco_needs,ECO_NAME)
	$(call content_sum,$(ECO_UNIT_BASE)/final.odb $(UNIT_KIT) eco/eco_finish.tcl $(ECO_UNIT_SDC),$(ECO_UNIT_ENDPOINTS))

$(ECO_UNIT_BASE_TIMED)/reports/eco_endpoints.txt: $(ECO_UNIT_BASE_TIMED)/eco.sum
	echo "# the base unchanged" > $(ECO_UNIT_BASE_TIMED)/changes.tcl
	$(ECO_UNIT_ENV) BUILD=$(ECO_UNIT_BASE_TIMED) START_DB=$(ECO_UNIT_BASE)/final.odb \
	  MACRO_LEFS="$(UNIT_SRAM_LEFS) $(ECO_TILE_BASE)/views/lra_tile.lef" \
	  MACRO_LIBS_SS="$(UNIT_SRAM_LIBS) $(ECO_TILE_BASE)/views/lra_tile_SS.lib" \
	  MACRO_LIBS_TT="$(UNIT_SRAM_LIBS) $(ECO_TILE_BASE)/views/lra_tile_TT.lib" \
	  MACRO_LIBS_FF="$(UNIT_SRAM_LIBS) $(ECO_TILE_BASE)/views/lra_tile_FF.lib" \
	  $(call layout,eco/eco_finish.tcl,$(ECO_UNIT_BASE_TIMED)/eco_finish.log)
	@cat $@
