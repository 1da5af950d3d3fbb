HANDOFF ?= $(BUILD)/handoff
HANDOFF_TILE := $(HANDOFF)/lra_tile
HANDOFF_UNIT := $(HANDOFF)/lra_unit
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := SS TT FF

# the final layouts of both levels, the top with the tile's views
HANDOFF_TILE_BUILD := $(TILE)
HANDOFF_UNIT_BUILD := $(UNIT)
HANDOFF_TILE_ENV := BUILD=$(HANDOFF_TILE_BUILD) SDC=$(TILE_SDC) MACRO_LEFS= MACRO_LIBS_SS= MACRO_LIBS_TT= MACRO_LIBS_FF=
HANDOFF_UNIT_ENV := BUILD=$(HANDOFF_UNIT_BUILD) SDC=$(UNIT_SDC) CORNER=SS \
  MACRO_LEFS="$(UNIT_SRAM_LEFS) $(HANDOFF_TILE_BUILD)/views/lra_tile.lef" \
  MACRO_LIBS_SS="$(UNIT_SRAM_LIBS) $(HANDOFF_TILE_BUILD)/views/lra_tile_SS.lib" \
  MACRO_LIBS_TT="$(UNIT_SRAM_LIBS) $(HANDOFF_TILE_BUILD)/views/lra_tile_TT.lib" \
  MACRO_LIBS_FF="$(UNIT_SRAM_LIBS) $(HANDOFF_TILE_BUILD)/views/lra_tile_FF.lib"
HANDOFF_MODES := func shift

# The kit has one extraction model, so one SPEF serves every corner.
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _pg.v _all_corners.spef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))

.PHONY: handoff
handoff: $(call handoff_files,lra_tile) $(call handoff_files,lra_unit)

define copy_view
	@mkdir -p $(@D)
	cp $(1) $@
endef

# the tile as the flow wrote it, views included
$(HANDOFF_TILE)/lra_tile.gds: $(HANDOFF_TILE_BUILD)/final.gds
	$(call copy_view,$<)

$(HANDOFF_TILE)/lra_tile.v: $(HANDOFF_TILE_BUILD)/final.odb
	$(call copy_view,$(HANDOFF_TILE_BUILD)/final.v)

$(HANDOFF_TILE)/lra_tile_all_corners.spef: $(HANDOFF_TILE_BUILD)/final.odb
	$(call copy_view,$(HANDOFF_TILE_BUILD)/final.spef)

$(HANDOFF_TILE)/lra_tile_%.lib: $(HANDOFF_TILE_BUILD)/views/lra_tile_%.lib
	$(call copy_view,$<)

# the SS session writes the abstract too
$(HANDOFF_TILE)/lra_tile.lef: $(HANDOFF_TILE_BUILD)/views/lra_tile_SS.lib
	$(call copy_view,$(HANDOFF_TILE_BUILD)/views/lra_tile.lef)

# the top as the flow wrote it, with the eight tiles' layouts merged into its GDS
$(HANDOFF_UNIT)/lra_unit.gds: $(HANDOFF_UNIT_BUILD)/final.gds
	$(call copy_view,$<)

$(HANDOFF_UNIT)/lra_unit.v: $(HANDOFF_UNIT_BUILD)/final.odb
	$(call copy_view,$(HANDOFF_UNIT_BUILD)/final.v)

$(HANDOFF_UNIT)/lra_unit_all_corners.spef: $(HANDOFF_UNIT_BUILD)/final.odb
	$(call copy_view,$(HANDOFF_UNIT_BUILD)/final.spef)

# the sessions of each level run again when the content of their inputs changes
HANDOFF_SCRIPTS := flow/asap7.tcl flow/handoff_sdc.tcl flow/supply_netlist.tcl

$(HANDOFF_LOGS)/lra_tile.sum: FORCE | $(HANDOFF_TILE_BUILD)/final.odb
	$(call content_sum,$(addprefix $(HANDOFF_TILE_BUILD)/final.,odb v spef) $(HANDOFF_SCRIPTS) flow/tile_settings.tcl \
	  $(TILE_SDC_FILES) sdc/lra_tile_shift.sdc)

$(HANDOFF_LOGS)/lra_unit.sum: FORCE | $(HANDOFF_UNIT_BUILD)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_BUILD)/views/lra_tile_$(corner).lib)
	$(call content_sum,$(addprefix $(HANDOFF_UNIT_BUILD)/final.,odb v spef) $(HANDOFF_SCRIPTS) flow/unit_views.tcl \
	  flow/unit_settings.tcl $(UNIT_SDC_FILES) sdc/lra_unit_shift.sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_BUILD)/views/lra_tile_$(corner).lib))

# netlists with supply pins
$(HANDOFF_TILE)/lra_tile_pg.v: $(HANDOFF_LOGS)/lra_tile.sum
	@mkdir -p $(@D)
	$(HANDOFF_TILE_ENV) CORNER=SS SETTINGS=flow/tile_settings.tcl NETLIST=$@ \
	  $(call layout,flow/supply_netlist.tcl,$(HANDOFF_LOGS)/lra_tile_pg.log)

$(HANDOFF_UNIT)/lra_unit_pg.v: $(HANDOFF_LOGS)/lra_unit.sum
	@mkdir -p $(@D)
	$(HANDOFF_UNIT_ENV) SETTINGS=flow/unit_settings.tcl NETLIST=$@ \
	  $(call layout,flow/supply_netlist.tcl,$(HANDOFF_LOGS)/lra_unit_pg.log)

# The top's timing views are written like the tile's, one corner a session,
# from the functional constraints. The SS session writes the abstract too.
$(HANDOFF_UNIT)/lra_unit_%.lib: $(HANDOFF_LOGS)/lra_unit.sum
	$(HANDOFF_UNIT_ENV) SDC=sdc/lra_unit_func.sdc CORNER=$* VIEWS=$(HANDOFF_UNIT) \
	  $(call layout,flow/unit_views.tcl,$(HANDOFF_LOGS)/lra_unit_views_$*.log)

$(HANDOFF_UNIT)/lra_unit.lef: $(HANDOFF_UNIT)/lra_unit_SS.lib
	test -s $@
	@grep '^abstract' $(HANDOFF_LOGS)/lra_unit_views_SS.log

# Stand-alone constraints, by mode and corner (stem MODE_CORNER). Each is
# resolved from the project's constraints on the final netlist and SPEF, then
# timed in a fresh session, and must give the project's slack at every port
# and the same worst slack. $(1) is the level, $(2) its layout folder and
# $(3) its session settings.
handoff_mode = $(firstword $(subst _, ,$*))
handoff_corner = $(lastword $(subst _, ,$*))

define standalone_sdc
	@mkdir -p $(HANDOFF_LOGS)
	$(3) CORNER=$(handoff_corner) MODE=$(handoff_mode) DESIGN=$(1) \
	  NETLIST=$(2)/final.v PARASITICS=$(2)/final.spef SDC=sdc/$(1)_$(handoff_mode).sdc \
	  SUMMARY=$(HANDOFF_LOGS)/$(1)_$*.project.txt STANDALONE=$(HANDOFF_LOGS)/$(1)_$*.sdc \
	  $(call layout,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1)_$*.resolve.log)
	$(3) CORNER=$(handoff_corner) MODE=$(handoff_mode) DESIGN=$(1) \
	  NETLIST=$(2)/final.v PARASITICS=$(2)/final.spef SDC=$(HANDOFF_LOGS)/$(1)_$*.sdc \
	  SUMMARY=$(HANDOFF_LOGS)/$(1)_$*.standalone.txt EXPECTED=$(HANDOFF_LOGS)/$(1)_$*.project.txt \
	  $(call layout,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1)_$*.check.log)
	@echo "$(1) $*: $$(grep '^compared' $(HANDOFF_LOGS)/$(1)_$*.check.log)"
	$(call copy_view,$(HANDOFF_LOGS)/$(1)_$*.sdc)
endef

$(HANDOFF_TILE)/lra_tile_%.sdc: $(HANDOFF_LOGS)/lra_tile.sum
	$(call standalone_sdc,lra_tile,$(HANDOFF_TILE_BUILD),$(HANDOFF_TILE_ENV))

$(HANDOFF_UNIT)/lra_unit_%.sdc: $(HANDOFF_LOGS)/lra_unit.sum
	$(call standalone_sdc,lra_unit,$(HANDOFF_UNIT_BUILD),$(HANDOFF_UNIT_ENV))
