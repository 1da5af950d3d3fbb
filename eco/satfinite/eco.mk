# Release 1.4 by ECO on the layouts of release 1.3 (saturating output conversion)
SAT := $(BUILD)/satfinite
SAT_SRC := $(SAT)/src
SAT_TILE := $(SAT)/lra_tile
SAT_UNIT := $(SAT)/lra_unit
SAT_TILE_BASE := $(SAT)/lra_tile_base
SAT_ECO_SCRIPTS := eco/satfinite/eco_place.tcl eco/satfinite/eco_route.tcl eco/satfinite/splice_nets.py \
  eco/satfinite/eco_changes.py eco/satfinite/eco_finish.tcl

SAT_TILE_ENDPOINTS := u_output.row[11?]$$_DFF_P_/D u_output.row[12?]$$_DFF_P_/D u_output.row[?]$$_DFF_P_/D \
  u_output.row[1?]$$_DFF_P_/D
SAT_TILE_ENV := BUILD=$(SAT_TILE) SDC=$(TILE_SDC) SETTINGS=flow/tile_settings.tcl ECO_REPAIR=1 \
  REPORT_PINS='$(SAT_TILE_ENDPOINTS)' MACRO_LEFS= MACRO_LIBS_SS= MACRO_LIBS_TT= MACRO_LIBS_FF=

.PHONY: satfinite-tile satfinite-unit satfinite-views-tile

satfinite-tile: $(SAT_TILE)/final.gds $(SAT_TILE)/views.pass
satfinite-views-tile: $(SAT_TILE)/views.pass

# the patched RTL through the flow's own synthesis, for equivalence
$(SAT_TILE)/synth.sum: FORCE | satfinite-sources
	$(call content_sum,$(wildcard $(SAT_SRC)/rtl/*.v) $(TILE_SDC_FILES) tools/synth.tcl,$(LIBS_SS))

$(SAT_TILE)/synth.v: $(SAT_TILE)/synth.sum
	@echo "synthesis of the patched lra_tile, log in $(SAT_TILE)/synth.log"
	@SYNTH_OUT=$(SAT_TILE) SYNTH_TOP=lra_tile SYNTH_SOURCES=$(SAT_SRC)/rtl/lra_tile.v SYNTH_LIBRARY_DIRS=$(SAT_SRC)/rtl \
	  SYNTH_BLACKBOXES= SYNTH_SDC=$(TILE_SDC) SYNTH_SDC_DIRS="sdc /opt/signoff" \
	  SYNTH_LIBS="$(LIBS_SS)" SYNTH_MACRO_LIBS= SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	  $(call synthesize,$(SAT_TILE))
	@grep -E '^(cells|registers|area|worst slack)' $(SAT_TILE)/synth_results.txt

# The ECO starts only from a base that equals release 1.3.
$(SAT)/base_identity.pass: $(TILE)/final.gds $(UNIT)/final.gds $(SATFINITE_BASE_REFERENCE) eco/satfinite/base_identity
	$(IDENTITY_CHECK) --report $(SAT)/base_identity.txt $(IDENTITY_XOR) $(BUILD)
	touch $@

# logical patch on the base netlist
$(SAT_TILE)/patch.sum: FORCE | $(SAT)/base_identity.pass
	$(call content_sum,$(TILE)/final.v $(SAT)/base_identity.txt eco/satfinite/tile_patch.py,$(LIBS_SS))

$(SAT_TILE)/patch.tcl: $(SAT_TILE)/patch.sum
	$(PYTHON) eco/satfinite/tile_patch.py --netlist $(TILE)/final.v --lib $(LIBS_SS) --out $@

# placement, repair, routing with the other nets held, and the final files
$(SAT_TILE)/eco.sum: FORCE | $(SAT_TILE)/patch.tcl
	$(call content_sum,$(SAT_TILE)/patch.tcl $(TILE)/final.def $(TILE)/final.odb $(TILE_KIT) $(SAT_ECO_SCRIPTS))

$(SAT_TILE)/final.odb: $(SAT_TILE)/eco.sum
	$(SAT_TILE_ENV) CORNER=SS START_DEF=$(TILE)/final.def PATCH=$(SAT_TILE)/patch.tcl \
	  $(call layout,eco/satfinite/eco_place.tcl,$(SAT_TILE)/eco_place.log)
	@grep -E '^(patch|fill|before repair|after repair)' $(SAT_TILE)/eco_place.log
	$(SAT_TILE_ENV) $(call layout,eco/satfinite/eco_route.tcl,$(SAT_TILE)/eco_route.log)
	@grep -E '^(held|round)' $(SAT_TILE)/eco_route.log
	$(PYTHON) eco/satfinite/splice_nets.py --into $(SAT_TILE)/eco_placed.def --from $(SAT_TILE)/eco_routed_scratch.def \
	  --nets $(SAT_TILE)/changed_nets.txt --out $(SAT_TILE)/eco_routed.def
	$(PYTHON) eco/satfinite/eco_changes.py --base $(TILE)/final.def --eco $(SAT_TILE)/eco_routed.def \
	  --nets $(SAT_TILE)/changed_nets.txt --out $(SAT_TILE)/changes.tcl
	$(SAT_TILE_ENV) START_DB=$(TILE)/final.odb $(call layout,eco/satfinite/eco_finish.tcl,$(SAT_TILE)/eco_finish.log)
	@cat $(SAT_TILE)/reports/final_summary.txt

$(SAT_TILE)/gds.sum: FORCE | $(SAT_TILE)/final.odb
	$(call content_sum,$(SAT_TILE)/final.def scripts/gds_merge.py,$(TILE_CELL_GDS))

$(SAT_TILE)/final.gds: $(SAT_TILE)/gds.sum
	$(PYTHON) scripts/gds_merge.py --def $(SAT_TILE)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) --gds $(TILE_CELL_GDS) --top lra_tile --out $@

# views one corner a session, held to the base's abstract and clock insertion
$(SAT_TILE)/views.sum: FORCE | $(SAT_TILE)/final.odb
	$(call content_sum,$(SAT_TILE)/final.odb $(SAT_TILE)/final.spef $(TILE_KIT) flow/tile_views.tcl)

$(SAT_TILE)/views/lra_tile_%.lib: $(SAT_TILE)/views.sum
	$(SAT_TILE_ENV) CORNER=$* STAGE=final $(call layout,flow/tile_views.tcl,$(SAT_TILE)/views_$*.log)

$(SAT_TILE)/views.pass: $(foreach corner,SS TT FF,$(SAT_TILE)/views/lra_tile_$(corner).lib \
  $(TILE_VIEWS)/lra_tile_$(corner).lib) eco/satfinite/compare_views.py
	set -o pipefail; $(PYTHON) eco/satfinite/compare_views.py --base $(TILE_VIEWS) --eco $(SAT_TILE)/views --design lra_tile \
	  | tee $(SAT_TILE)/views_compare.txt
	touch $@

# the patch's endpoints in the base, timed by the same script, for the record
$(SAT_TILE_BASE)/eco.sum: FORCE | $(TILE)/final.odb
	$(call content_sum,$(TILE)/final.odb $(TILE_KIT) eco/satfinite/eco_finish.tcl)

$(SAT_TILE_BASE)/reports/eco_endpoints.txt: $(SAT_TILE_BASE)/eco.sum
	echo "# the base unchanged" > $(SAT_TILE_BASE)/changes.tcl
	BUILD=$(SAT_TILE_BASE) SDC=$(TILE_SDC) SETTINGS=flow/tile_settings.tcl REPORT_PINS='$(SAT_TILE_ENDPOINTS)' \
	  START_DB=$(TILE)/final.odb MACRO_LEFS= MACRO_LIBS_SS= MACRO_LIBS_TT= MACRO_LIBS_FF= \
	  $(call layout,eco/satfinite/eco_finish.tcl,$(SAT_TILE_BASE)/eco_finish.log)

# The top takes the ECO tile's views and GDS. Its own patch is a delay cell
# ahead of the core reset synchronizer, placed and timed with the sign-off
# constraints, and routed with every other net held.
SAT_UNIT_BASE := $(SAT)/lra_unit_base
SAT_DELAY_CELL := HB2xp67_ASAP7_75t_R
SAT_TILE_VIEWS := $(SAT_TILE)/views
SAT_UNIT_MACRO_LEFS := $(UNIT_SRAM_LEFS) $(SAT_TILE_VIEWS)/lra_tile.lef
SAT_UNIT_ENDPOINTS := u_core_rst_sync.*/RESETN
SAT_UNIT_ENV := SDC=sdc/lra_unit_func.sdc SETTINGS=flow/unit_settings.tcl ECO_REPAIR=0 \
  REPORT_PINS='$(SAT_UNIT_ENDPOINTS)' MACRO_LEFS="$(SAT_UNIT_MACRO_LEFS)" \
  MACRO_LIBS_SS="$(UNIT_SRAM_LIBS) $(SAT_TILE_VIEWS)/lra_tile_SS.lib" \
  MACRO_LIBS_TT="$(UNIT_SRAM_LIBS) $(SAT_TILE_VIEWS)/lra_tile_TT.lib" \
  MACRO_LIBS_FF="$(UNIT_SRAM_LIBS) $(SAT_TILE_VIEWS)/lra_tile_FF.lib"

$(SAT_UNIT)/patch.sum: FORCE | $(SAT)/base_identity.pass $(SAT_TILE)/views.pass
	$(call content_sum,$(UNIT)/final.v $(SAT)/base_identity.txt eco/satfinite/unit_patch.py,$(SAT_DELAY_CELL))

$(SAT_UNIT)/patch.tcl: $(SAT_UNIT)/patch.sum
	$(PYTHON) eco/satfinite/unit_patch.py --netlist $(UNIT)/final.v --cell $(SAT_DELAY_CELL) --out $@

$(SAT_UNIT)/eco.sum: FORCE | $(SAT_UNIT)/patch.tcl
	$(call content_sum,$(SAT_UNIT)/patch.tcl $(UNIT)/final.def $(UNIT)/final.odb $(UNIT_KIT) $(SAT_ECO_SCRIPTS) sdc/lra_unit_func.sdc \
	  $(SAT_TILE_VIEWS)/lra_tile.lef $(foreach corner,SS TT FF,$(SAT_TILE_VIEWS)/lra_tile_$(corner).lib))

$(SAT_UNIT)/final.odb: $(SAT_UNIT)/eco.sum
	BUILD=$(SAT_UNIT) $(SAT_UNIT_ENV) CORNER=SS START_DEF=$(UNIT)/final.def PATCH=$(SAT_UNIT)/patch.tcl \
	  $(call layout,eco/satfinite/eco_place.tcl,$(SAT_UNIT)/eco_place.log)
	@grep -E '^(patch|fill|before repair)' $(SAT_UNIT)/eco_place.log
	BUILD=$(SAT_UNIT) $(SAT_UNIT_ENV) $(call layout,eco/satfinite/eco_route.tcl,$(SAT_UNIT)/eco_route.log)
	@grep -E '^(held|round)' $(SAT_UNIT)/eco_route.log
	$(PYTHON) eco/satfinite/splice_nets.py --into $(SAT_UNIT)/eco_placed.def --from $(SAT_UNIT)/eco_routed_scratch.def \
	  --nets $(SAT_UNIT)/changed_nets.txt --out $(SAT_UNIT)/eco_routed.def
	$(PYTHON) eco/satfinite/eco_changes.py --base $(UNIT)/final.def --eco $(SAT_UNIT)/eco_routed.def \
	  --nets $(SAT_UNIT)/changed_nets.txt --out $(SAT_UNIT)/changes.tcl
	BUILD=$(SAT_UNIT) $(SAT_UNIT_ENV) START_DB=$(UNIT)/final.odb \
	  $(call layout,eco/satfinite/eco_finish.tcl,$(SAT_UNIT)/eco_finish.log)
	@cat $(SAT_UNIT)/reports/final_summary.txt $(SAT_UNIT)/reports/eco_endpoints.txt

$(SAT_UNIT)/gds.sum: FORCE | $(SAT_UNIT)/final.odb $(SAT_TILE)/final.gds
	$(call content_sum,$(SAT_UNIT)/final.def $(SAT_TILE)/final.gds scripts/gds_merge.py,$(UNIT_CELL_GDS))

$(SAT_UNIT)/final.gds: $(SAT_UNIT)/gds.sum
	$(PYTHON) scripts/gds_merge.py --def $(SAT_UNIT)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SAT_UNIT_MACRO_LEFS) --gds $(UNIT_CELL_GDS) $(SAT_TILE)/final.gds \
	  --allow-empty 'fakeram*' --top lra_unit --out $@

satfinite-unit: $(SAT_UNIT)/final.gds

# own checks on the ECO layouts, with the ECO's netlists, parasitics and cases
SAT_CHECKS := $(SAT)/checks
SAT_FLAT := FLAT_UNIT_NETLIST=$(SAT_UNIT)/final.v FLAT_UNIT_SPEF=$(SAT_UNIT)/final.spef \
  FLAT_TILE_NETLIST=$(SAT_TILE)/final.v FLAT_TILE_SPEF=$(SAT_TILE)/final.spef CHECKS=$(SAT_CHECKS) \
  POWER=$(SAT)/power POWER_DEFS="$(SAT_UNIT)/final.def $(SAT_TILE)/final.def" STREAM_ODB=$(SAT_UNIT)/final.odb \
  WORKLOAD="+test=workload +case=../../../$(SATFINITE_CASE_DIR)/unit/workload"

.PHONY: satfinite-checks signoff-satfinite-tile signoff-satfinite-unit

satfinite-checks: satfinite-sources $(SAT_TILE)/final.gds $(SAT_UNIT)/final.gds
	status=0; \
	scripts/reset_xcheck -top lra_tile -rtl $(SATFINITE_SOURCE_DIR)/rtl -work $(SAT_CHECKS)/xcheck_tile_rtl \
	  -simulator $(CHECK_SIMULATOR) || status=1; \
	scripts/reset_xcheck -top lra_unit -rtl $(SATFINITE_SOURCE_DIR)/rtl -macros rtl/macros \
	  -work $(SAT_CHECKS)/xcheck_unit_rtl -simulator $(CHECK_SIMULATOR) || status=1; \
	scripts/reset_xcheck -top lra_tile -netlist $(SAT_TILE)/final.v -work $(SAT_CHECKS)/xcheck_tile_final \
	  -simulator $(CHECK_SIMULATOR) || status=1; \
	scripts/reset_xcheck -top lra_unit -netlist $(SAT_UNIT)/final.v $(SAT_TILE)/final.v -macros rtl/macros \
	  -work $(SAT_CHECKS)/xcheck_unit_final -simulator $(CHECK_SIMULATOR) || status=1; \
	scripts/scan_shift -top lra_tile -netlist $(SAT_TILE)/final.v -record $(TILE)/place.log \
	  -work $(SAT_CHECKS)/scan_tile -simulator $(CHECK_SIMULATOR) || status=1; \
	scripts/scan_shift -top lra_unit -netlist $(SAT_UNIT)/final.v -record $(UNIT)/place.log \
	  -block lra_tile $(SAT_TILE)/final.v $(TILE)/place.log -macros rtl/macros \
	  -work $(SAT_CHECKS)/scan_unit -simulator $(CHECK_SIMULATOR) || status=1; \
	scripts/slvt_share -limit $(SLVT_LIMIT) $(SAT_TILE)/final.def || status=1; \
	scripts/slvt_share -limit $(SLVT_LIMIT) -macro 'fakeram*' $(SAT_UNIT)/final.def \
	  lra_tile=$(SAT_TILE)/final.def || status=1; \
	$(MAKE) -k check-flat-timing check-clock-flat check-idle-power stream-table power-reports $(SAT_FLAT) || status=1; \
	$(MAKE) census-tile census-unit TILE=$(SAT_TILE) UNIT=$(SAT_UNIT) TILE_VIEWS=$(SAT_TILE_VIEWS) \
	  UNIT_MACRO_LEFS="$(SAT_UNIT_MACRO_LEFS)" CENSUS_DIR=$(SAT)/census || status=1; \
	exit $$status

# sign-off of the ECO levels, tile first, since the top's run checks it
signoff-satfinite-tile: satfinite-sources satfinite-cases $(SAT_TILE)/synth.v $(SAT_TILE)/final.gds $(SAT_TILE)/views.pass
	signoff run signoff/lra_tile_satfinite.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  $(if $(ONLY),--only $(ONLY) --out $(BUILD)/signoff/lra_tile_satfinite.$(subst $(comma),-,$(ONLY)))

signoff-satfinite-unit: satfinite-sources satfinite-cases $(SAT_UNIT)/final.gds
	signoff run signoff/lra_unit_satfinite.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	  $(if $(ONLY),--only $(ONLY) --out $(BUILD)/signoff/lra_unit_satfinite.$(subst $(comma),-,$(ONLY)))

# the synchronizer's endpoints in the base, timed with the sign-off constraints
$(SAT_UNIT_BASE)/eco.sum: FORCE | $(UNIT)/final.odb
	$(call content_sum,$(UNIT)/final.odb $(UNIT_KIT) eco/satfinite/eco_finish.tcl sdc/lra_unit_func.sdc)

$(SAT_UNIT_BASE)/reports/eco_endpoints.txt: $(SAT_UNIT_BASE)/eco.sum
	echo "# the base unchanged" > $(SAT_UNIT_BASE)/changes.tcl
	BUILD=$(SAT_UNIT_BASE) $(SAT_UNIT_ENV) START_DB=$(UNIT)/final.odb MACRO_LEFS="$(UNIT_MACRO_LEFS)" \
	  MACRO_LIBS_SS="$(UNIT_SRAM_LIBS) $(TILE_VIEWS)/lra_tile_SS.lib" MACRO_LIBS_FF="$(UNIT_SRAM_LIBS) $(TILE_VIEWS)/lra_tile_FF.lib" \
	  $(call layout,eco/satfinite/eco_finish.tcl,$(SAT_UNIT_BASE)/eco_finish.log)
