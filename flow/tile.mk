TILE := $(BUILD)/lra_tile
TILE_RTL_DIR := rtl
TILE_RTL := $(sort $(wildcard $(TILE_RTL_DIR)/*.v))
TILE_SDC := sdc/lra_tile.sdc
TILE_FUNC_SDC := sdc/lra_tile_func.sdc
TILE_SDC_FILES := $(TILE_SDC) $(TILE_FUNC_SDC) sdc/lra_tile_common.sdc
TILE_KIT := flow/asap7.tcl flow/hook.tcl flow/tile_settings.tcl $(TILE_SDC_FILES) $(LAYOUT_HOOKS)

# the settings that every layout session of the tile reads
TILE_ENV := BUILD=$(TILE) SDC=$(TILE_SDC) MACRO_LEFS= MACRO_LIBS_SS= MACRO_LIBS_TT= MACRO_LIBS_FF=

.PHONY: synth-tile floorplan-tile pdn-tile place-tile report-tile views-tile \
  equivalence-tile check-floorplan-tile early-tile picture-tile cts-tile route-tile finish-tile \
  signoff-tile

synth-tile: $(TILE)/synth.v
floorplan-tile: $(TILE)/floorplan.odb
pdn-tile: $(TILE)/pdn.odb
place-tile: $(TILE)/place.odb $(TILE)/reports/place_summary.txt
report-tile: $(TILE)/reports/place_summary.txt
views-tile: $(TILE)/views/lra_tile_SS.lib $(TILE)/views/lra_tile_TT.lib $(TILE)/views/lra_tile_FF.lib
equivalence-tile: $(TILE)/equivalence.pass
picture-tile: $(TILE)/place.png
cts-tile: $(TILE)/cts.odb
route-tile: $(TILE)/route.odb
finish-tile: $(TILE)/final.gds

# synthesis
$(TILE)/synth.sum: FORCE
	$(call content_sum,$(TILE_RTL) $(TILE_SDC_FILES) tools/synth.tcl,$(LIBS_SS))

$(TILE)/synth.v: $(TILE)/synth.sum
	@echo "synthesis of lra_tile, log in $(TILE)/synth.log"
	@SYNTH_OUT=$(TILE) SYNTH_TOP=lra_tile SYNTH_SOURCES=$(TILE_RTL_DIR)/lra_tile.v SYNTH_LIBRARY_DIRS=$(TILE_RTL_DIR) \
	  SYNTH_BLACKBOXES= SYNTH_SDC=$(TILE_SDC) SYNTH_SDC_DIRS="sdc /opt/signoff" \
	  SYNTH_LIBS="$(LIBS_SS)" SYNTH_MACRO_LIBS= SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	  $(call synthesize,$(TILE))
	@grep -E '^(cells|registers|area|worst slack)' $(TILE)/synth_results.txt

# floorplan with the scan swap, then the power grid
$(TILE)/floorplan.sum: FORCE | $(TILE)/synth.v
	$(call content_sum,$(TILE)/synth.v $(TILE_KIT) flow/tile_floorplan.tcl flow/scan_swap.tcl)

$(TILE)/floorplan.odb: $(TILE)/floorplan.sum
	$(TILE_ENV) CORNER=SS $(call layout,flow/tile_floorplan.tcl,$(TILE)/floorplan.log)

$(TILE)/pdn.sum: FORCE | $(TILE)/floorplan.odb
	$(call content_sum,$(TILE)/floorplan.odb $(TILE_KIT) flow/tile_pdn.tcl)

$(TILE)/pdn.odb: $(TILE)/pdn.sum
	$(TILE_ENV) CORNER=SS $(call layout,flow/tile_pdn.tcl,$(TILE)/pdn.log)

# global placement, scan stitch, repair and detailed placement
$(TILE)/place.sum: FORCE | $(TILE)/pdn.odb
	$(call content_sum,$(TILE)/pdn.odb $(TILE_KIT) flow/tile_place.tcl flow/spares.tcl flow/spare_marks.tcl flow/scan_stitch.tcl)

$(TILE)/place.odb: $(TILE)/place.sum
	$(TILE_ENV) CORNER=SS $(call layout,flow/tile_place.tcl,$(TILE)/place.log)

$(TILE)/report.sum: FORCE | $(TILE)/place.odb
	$(call content_sum,$(TILE)/place.odb $(TILE_KIT) flow/tile_report.tcl)

$(TILE)/reports/place_summary.txt: $(TILE)/report.sum
	$(TILE_ENV) CORNER=SS STAGE=place FUNC_SDC=$(TILE_FUNC_SDC) $(call layout,flow/tile_report.tcl,$(TILE)/report.log)
	@cat $@

# clock tree, scan order by clock leaf, then setup repair at SS and hold repair at FF
$(TILE)/cts.sum: FORCE | $(TILE)/place.odb
	$(call content_sum,$(TILE)/place.odb $(TILE_KIT) flow/tile_cts.tcl flow/scan_order.tcl flow/spare_marks.tcl)

$(TILE)/cts.odb: $(TILE)/cts.sum
	$(TILE_ENV) $(call layout,flow/tile_cts.tcl,$(TILE)/cts.log)

# global route with repair, detailed route and a hold round on the extracted wires
$(TILE)/route.sum: FORCE | $(TILE)/cts.odb
	$(call content_sum,$(TILE)/cts.odb $(TILE_KIT) flow/tile_route.tcl flow/route.tcl)

$(TILE)/route.odb: $(TILE)/route.sum
	$(TILE_ENV) $(call layout,flow/tile_route.tcl,$(TILE)/route.log)

# fill, final database and DEF, extraction and the timing summary
$(TILE)/finish.sum: FORCE | $(TILE)/route.odb
	$(call content_sum,$(TILE)/route.odb $(TILE_KIT) flow/tile_finish.tcl flow/finish.tcl)

$(TILE)/final.odb: $(TILE)/finish.sum
	$(TILE_ENV) $(call layout,flow/tile_finish.tcl,$(TILE)/finish.log)
	@cat $(TILE)/reports/final_summary.txt

# GDS from the final DEF and the cells' own layouts, on the platform's layer map
TILE_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

$(TILE)/gds.sum: FORCE | $(TILE)/final.odb
	$(call content_sum,$(TILE)/final.def scripts/gds_merge.py,$(TILE_CELL_GDS))

$(TILE)/final.gds: $(TILE)/gds.sum
	$(PYTHON) scripts/gds_merge.py --def $(TILE)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) --gds $(TILE_CELL_GDS) --top lra_tile --out $@

# views for the top from the routed tile and its parasitics, one corner a session
$(TILE)/views.sum: FORCE | $(TILE)/final.odb
	$(call content_sum,$(TILE)/final.odb $(TILE)/final.spef $(TILE_KIT) flow/tile_views.tcl)

$(TILE)/views/lra_tile_%.lib: $(TILE)/views.sum
	$(TILE_ENV) CORNER=$* STAGE=final $(call layout,flow/tile_views.tcl,$(TILE)/views_$*.log)

# abstract of the placed tile, for the top's floorplan check in CI
TILE_PLACE_VIEWS := $(TILE)/place_views

$(TILE)/place_views.sum: FORCE | $(TILE)/place.odb
	$(call content_sum,$(TILE)/place.odb $(TILE_KIT) flow/tile_place_views.tcl)

$(TILE_PLACE_VIEWS)/lra_tile.lef: $(TILE)/place_views.sum
	$(TILE_ENV) CORNER=SS $(call layout,flow/tile_place_views.tcl,$(TILE)/place_views.log)

# Whole sign-off by default. ONLY=group,check runs a part into a folder of its own.
signoff-tile: $(TILE)/final.gds
	signoff run signoff/lra_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  $(if $(ONLY),--only $(ONLY) --out $(BUILD)/signoff/lra_tile.$(subst $(comma),-,$(ONLY)))

# equivalence of the placed netlist with the RTL
$(TILE)/equivalence.sum: FORCE | $(TILE)/place.odb
	$(call content_sum,$(TILE)/place.v $(TILE)/synth.v $(TILE_RTL) $(EQUIVALENCE_JOB))

$(TILE)/equivalence.pass: $(TILE)/equivalence.sum
	$(call equivalence,$$(realpath $(TILE))/equivalence,lra_tile,$(TILE)/place.v,$(TILE)/stages,core_clk,$(LIBS_SS),$(TILE_RTL_DIR)/lra_tile.v,$(TILE_RTL_DIR))
	touch $@

# floorplan and scan targets of the placed tile
TILE_CHECKED := $(TILE)/place.def

check-floorplan-tile: $(TILE)/place.odb
	DEF=$(TILE_CHECKED) SETTINGS=flow/tile_settings.tcl MACRO_LEFS= \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

early-tile: $(TILE)/place.odb
	signoff run signoff/lra_tile.toml --early $(TILE)/place.def

$(TILE)/place.png: $(TILE)/place.odb
	DEF=$(TILE)/place.def PICTURE=$@ MACRO_LEFS= QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(TILE)/picture.log 2>&1

# hold buffers of the tile by cause, at one stage, as hold-causes does for the top
.PHONY: hold-causes-tile
hold-causes-tile:
	mkdir -p $(TILE)/reports
	$(TILE_ENV) STAGE=$(HOLD_STAGE) SETTINGS=flow/tile_settings.tcl REPORT=$(TILE)/reports/hold_causes_$(HOLD_STAGE).txt \
	  $(call layout,scripts/hold_causes.tcl,$(TILE)/hold_causes_$(HOLD_STAGE).log)
