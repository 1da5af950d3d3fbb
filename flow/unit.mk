UNIT := $(BUILD)/lra_unit
UNIT_TOP_FILE := rtl/lra_unit.v
UNIT_SDC := sdc/lra_unit.sdc
UNIT_SDC_FILES := $(UNIT_SDC) sdc/lra_unit_func.sdc sdc/lra_unit_common.sdc
UNIT_RTL := $(sort $(wildcard rtl/*.v))
UNIT_KIT := flow/asap7.tcl flow/hook.tcl flow/unit_settings.tcl $(UNIT_SDC_FILES) $(LAYOUT_HOOKS)

# The SRAMs have one typical view, which stands for every corner.
UNIT_SRAMS := fakeram_256x128 fakeram7_256x32 fakeram7_256x256 fakeram7_128x64 fakeram_256x64
UNIT_SRAM_LEFS := $(foreach sram,$(UNIT_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
UNIT_SRAM_LIBS := $(foreach sram,$(UNIT_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# the placed tile's abstract and timing views
TILE_VIEWS := $(TILE)/views
UNIT_TILE_VIEWS := $(TILE_VIEWS)/lra_tile.lef $(TILE_VIEWS)/lra_tile_SS.lib
TILE_INSERTION := $(TILE_VIEWS)/lra_tile_SS.insertion

# the views stage writes the tile's insertion beside each view
$(TILE_VIEWS)/lra_tile_%.insertion: $(TILE_VIEWS)/lra_tile_%.lib
	@test -f $@

# the settings that every layout session of the top reads
UNIT_MACRO_LEFS := $(UNIT_SRAM_LEFS) $(TILE_VIEWS)/lra_tile.lef
UNIT_ENV := BUILD=$(UNIT) SDC=$(UNIT_SDC) CORNER=SS MACRO_LEFS="$(UNIT_MACRO_LEFS)" TILE_INSERTION=$(TILE_INSERTION) \
  MACRO_LIBS_SS="$(UNIT_SRAM_LIBS) $(TILE_VIEWS)/lra_tile_SS.lib" \
  MACRO_LIBS_TT="$(UNIT_SRAM_LIBS) $(TILE_VIEWS)/lra_tile_TT.lib" \
  MACRO_LIBS_FF="$(UNIT_SRAM_LIBS) $(TILE_VIEWS)/lra_tile_FF.lib"

.PHONY: synth-unit floorplan-unit pdn-unit place-unit report-unit check-floorplan-unit \
  check-floorplan-unit-ci early-unit picture-unit picture-unit-routed cts-unit route-unit finish-unit signoff-unit

synth-unit: $(UNIT)/synth.v
floorplan-unit: $(UNIT)/floorplan.odb
pdn-unit: $(UNIT)/pdn.odb
place-unit: $(UNIT)/place.odb $(UNIT)/reports/place_summary.txt
report-unit: $(UNIT)/reports/place_summary.txt
picture-unit: $(UNIT)/unit_placed.png
cts-unit: $(UNIT)/cts.odb
route-unit: $(UNIT)/route.odb
finish-unit: $(UNIT)/final.gds

# synthesis, with the tile as a black box
$(UNIT)/synth.sum: FORCE
	$(call content_sum,$(UNIT_RTL) $(UNIT_SDC_FILES) tools/synth.tcl,$(LIBS_SS) $(UNIT_SRAM_LIBS))

$(UNIT)/synth.v: $(UNIT)/synth.sum
	SYNTH_OUT=$(UNIT) SYNTH_TOP=lra_unit SYNTH_SOURCES=$(UNIT_TOP_FILE) SYNTH_LIBRARY_DIRS=rtl \
	  SYNTH_BLACKBOXES=lra_tile SYNTH_SDC=$(UNIT_SDC) SYNTH_SDC_DIRS="sdc /opt/signoff" \
	  SYNTH_LIBS="$(LIBS_SS)" SYNTH_MACRO_LIBS="$(UNIT_SRAM_LIBS)" \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(UNIT_SRAM_LEFS)" \
	  $(call synthesize,$(UNIT))
	@grep -E '^(cells|registers|area|worst slack)' $(UNIT)/synth_results.txt

# floorplan with the scan swap, then the power grid
$(UNIT)/floorplan.sum: FORCE | $(UNIT)/synth.v $(TILE_VIEWS)/lra_tile_SS.lib
	$(call content_sum,$(UNIT)/synth.v $(UNIT_TILE_VIEWS) $(UNIT_KIT) flow/unit_floorplan.tcl flow/scan_swap.tcl)

$(UNIT)/floorplan.odb: $(UNIT)/floorplan.sum
	$(UNIT_ENV) $(call layout,flow/unit_floorplan.tcl,$(UNIT)/floorplan.log)
	@grep '^outline' $(UNIT)/floorplan.log

$(UNIT)/pdn.sum: FORCE | $(UNIT)/floorplan.odb
	$(call content_sum,$(UNIT)/floorplan.odb $(UNIT_KIT) flow/unit_pdn.tcl)

$(UNIT)/pdn.odb: $(UNIT)/pdn.sum
	$(UNIT_ENV) $(call layout,flow/unit_pdn.tcl,$(UNIT)/pdn.log)

# global placement, scan stitch through the tiles, repair and detailed placement
$(UNIT)/place.sum: FORCE | $(UNIT)/pdn.odb
	$(call content_sum,$(UNIT)/pdn.odb $(UNIT_KIT) flow/unit_place.tcl flow/spares.tcl flow/spare_marks.tcl flow/scan_stitch.tcl)

$(UNIT)/place.odb: $(UNIT)/place.sum
	$(UNIT_ENV) $(call layout,flow/unit_place.tcl,$(UNIT)/place.log)

$(UNIT)/report.sum: FORCE | $(UNIT)/place.odb
	$(call content_sum,$(UNIT)/place.odb $(UNIT_KIT) flow/unit_report.tcl)

$(UNIT)/reports/place_summary.txt: $(UNIT)/report.sum
	$(UNIT_ENV) STAGE=place $(call layout,flow/unit_report.tcl,$(UNIT)/report.log)
	@cat $@

# floorplan and scan targets of the placed top, with the macro counts,
# channel width and layers of the specification
UNIT_FLOORPLAN_TARGETS := MACRO_COUNTS="lra_tile 8 fakeram* 10" MACRO_PINS_FACE="lra_tile spine fakeram* column" \
  CHANNEL_CELL=lra_tile CHANNEL_LIMIT=10 ROUTING_LIMIT=M7 SUPPLY_LAYERS="M1 M2 M5 M6 M7 M8 M9"

# The clock-tree stage's stop for an SRAM clock behind a gate, shown on its
# database with one SRAM moved behind the weight-scale holding gate. The
# database is read, never rebuilt, from here.
.PHONY: check-sram-clock-fault
check-sram-clock-fault:
	mkdir -p $(CHECKS)
	$(UNIT_ENV) $(call layout,tests/faults/sram_behind_gate.tcl,$(CHECKS)/sram_behind_gate.log)
	@grep '^sram clock: all\|^sram behind gate' $(CHECKS)/sram_behind_gate.log

check-floorplan-unit: $(UNIT)/place.odb
	DEF=$(UNIT)/place.def SETTINGS=flow/unit_settings.tcl MACRO_LEFS="$(UNIT_MACRO_LEFS)" $(UNIT_FLOORPLAN_TARGETS) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# CI checks the top at its power grid, built on the placed tile's abstract,
# in a folder of its own so that the top's own floorplan is never replaced.
UNIT_CI := $(UNIT)/ci_floorplan
UNIT_CI_MACRO_LEFS := $(UNIT_SRAM_LEFS) $(TILE_PLACE_VIEWS)/lra_tile.lef
UNIT_CI_ENV := BUILD=$(UNIT_CI) SDC=$(UNIT_SDC) CORNER=SS MACRO_LEFS="$(UNIT_CI_MACRO_LEFS)" \
  MACRO_LIBS_SS="$(UNIT_SRAM_LIBS)"

$(UNIT_CI)/floorplan.sum: FORCE | $(UNIT)/synth.v $(TILE_PLACE_VIEWS)/lra_tile.lef
	$(call content_sum,$(UNIT)/synth.v $(TILE_PLACE_VIEWS)/lra_tile.lef $(UNIT_KIT) flow/unit_floorplan.tcl flow/scan_swap.tcl)

$(UNIT_CI)/floorplan.odb: $(UNIT_CI)/floorplan.sum
	cp $(UNIT)/synth.v $(UNIT_CI)/synth.v
	$(UNIT_CI_ENV) $(call layout,flow/unit_floorplan.tcl,$(UNIT_CI)/floorplan.log)

$(UNIT_CI)/pdn.sum: FORCE | $(UNIT_CI)/floorplan.odb
	$(call content_sum,$(UNIT_CI)/floorplan.odb $(UNIT_KIT) flow/unit_pdn.tcl)

$(UNIT_CI)/pdn.odb: $(UNIT_CI)/pdn.sum
	$(UNIT_CI_ENV) $(call layout,flow/unit_pdn.tcl,$(UNIT_CI)/pdn.log)

UNIT_CI_CHECKED := $(UNIT_CI)/pdn.def

check-floorplan-unit-ci: $(UNIT_CI)/pdn.odb
	DEF=$(UNIT_CI_CHECKED) STAGE=pdn SETTINGS=flow/unit_settings.tcl MACRO_LEFS="$(UNIT_CI_MACRO_LEFS)" \
	  $(UNIT_FLOORPLAN_TARGETS) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

early-unit: $(UNIT)/place.odb
	signoff run signoff/lra_unit.toml --early $(UNIT)/place.def

$(UNIT)/unit_placed.png: $(UNIT)/place.odb
	DEF=$(UNIT)/place.def PICTURE=$@ MACRO_LEFS="$(UNIT_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(UNIT)/picture.log 2>&1

# the stages after placement time setup at SS and hold at FF in one session
UNIT_LATE_KIT := $(UNIT_KIT) $(TILE_VIEWS)/lra_tile.lef $(TILE_VIEWS)/lra_tile_SS.lib $(TILE_VIEWS)/lra_tile_FF.lib $(TILE_INSERTION)

# clock tree with the root gates and SRAM clock pins, then setup and hold repair
$(UNIT)/cts.sum: FORCE | $(UNIT)/place.odb $(TILE_VIEWS)/lra_tile_FF.lib $(TILE_VIEWS)/lra_tile_TT.lib $(TILE_INSERTION)
	$(call content_sum,$(UNIT)/place.odb $(UNIT_LATE_KIT) flow/unit_cts.tcl flow/unit_stream.tcl flow/sram_clocks.tcl flow/unit_scan_order.tcl flow/spare_marks.tcl)

$(UNIT)/cts.odb: $(UNIT)/cts.sum
	$(UNIT_ENV) $(call layout,flow/unit_cts.tcl,$(UNIT)/cts.log)

# global route with repair, detailed route on M2 to M7 and a hold round on the extracted wires
$(UNIT)/route.sum: FORCE | $(UNIT)/cts.odb
	$(call content_sum,$(UNIT)/cts.odb $(UNIT_LATE_KIT) flow/unit_route.tcl flow/route.tcl flow/unit_stream.tcl)

$(UNIT)/route.odb: $(UNIT)/route.sum
	$(UNIT_ENV) $(call layout,flow/unit_route.tcl,$(UNIT)/route.log)

# fill, final database and DEF, extraction and the timing summary
$(UNIT)/finish.sum: FORCE | $(UNIT)/route.odb
	$(call content_sum,$(UNIT)/route.odb $(UNIT_LATE_KIT) flow/unit_finish.tcl flow/finish.tcl flow/unit_stream_report.tcl)

$(UNIT)/final.odb: $(UNIT)/finish.sum
	$(UNIT_ENV) $(call layout,flow/unit_finish.tcl,$(UNIT)/finish.log)
	$(UNIT_ENV) CORNER=FF STAGE=final $(call layout,flow/unit_stream_report.tcl,$(UNIT)/stream_report.log)
	@cat $(UNIT)/reports/final_summary.txt $(UNIT)/reports/final_stream_outputs.txt

# GDS with the cells' layouts and the routed tile's own GDS in place of its
# abstract. The tile's GDS is read, never rebuilt, from here. The SRAMs have
# no layout in the kit and stay empty cells.
TILE_GDS := $(TILE)/final.gds
UNIT_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

$(UNIT)/gds.sum: FORCE | $(UNIT)/final.odb
	$(call content_sum,$(UNIT)/final.def $(TILE_GDS) scripts/gds_merge.py,$(UNIT_CELL_GDS))

$(UNIT)/final.gds: $(UNIT)/gds.sum
	$(PYTHON) scripts/gds_merge.py --def $(UNIT)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(UNIT_MACRO_LEFS) --gds $(UNIT_CELL_GDS) $(TILE_GDS) \
	  --allow-empty 'fakeram*' --top lra_unit --out $@

# Whole sign-off by default. ONLY=group,check runs a part into a folder of its own.
signoff-unit: $(UNIT)/final.gds
	signoff run signoff/lra_unit.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  $(if $(ONLY),--only $(ONLY) --out $(BUILD)/signoff/lra_unit.$(subst $(comma),-,$(ONLY)))

# hold buffers of the top by cause, at one stage
HOLD_STAGE ?= final
.PHONY: hold-causes
hold-causes:
	mkdir -p $(UNIT)/reports
	$(UNIT_ENV) STAGE=$(HOLD_STAGE) SETTINGS=flow/unit_settings.tcl REPORT=$(UNIT)/reports/hold_causes_$(HOLD_STAGE).txt \
	  $(call layout,scripts/hold_causes.tcl,$(UNIT)/hold_causes_$(HOLD_STAGE).log)

# the routed top with its spare clusters marked (magenta on core_clk, cyan on
# ring_clk, the spare gates yellow)
picture-unit-routed: $(UNIT)/unit_routed.png

$(UNIT)/unit_routed.png: $(UNIT)/final.def $(UNIT)/spares.tsv
	DEF=$(UNIT)/final.def PICTURE=$(UNIT)/unit_routed_plain.png MACRO_LEFS="$(UNIT_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(UNIT)/picture_routed.log 2>&1
	scripts/mark_spares --picture $(UNIT)/unit_routed_plain.png --def $(UNIT)/final.def --record $(UNIT)/spares.tsv --out $@
