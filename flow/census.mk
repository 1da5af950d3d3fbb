# Cell census of one stage, by class and by the nets that repair buffered.
# CENSUS_STAGE is synth, floorplan, pdn, place, cts, route or final. The
# stage's files are only read, never built from here.
CENSUS_STAGE ?= final
CENSUS_DIR ?= $(BUILD)/census

census_input = $(if $(filter synth,$(CENSUS_STAGE)),NETLIST=$(1)/synth.v DESIGN=$(2),DEF=$(1)/$(CENSUS_STAGE).def)
census_log = $(CENSUS_DIR)/$(1)_$(CENSUS_STAGE).log
census = $(call census_input,$(1),$(2)) CENSUS=$(CENSUS_DIR)/$(2)_$(CENSUS_STAGE).txt \
  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/census.tcl > $(call census_log,$(2)) 2>&1 \
  || { tail -5 $(call census_log,$(2)); exit 1; }

.PHONY: census-tile census-unit

census-tile:
	@mkdir -p $(CENSUS_DIR)
	MACRO_LEFS= MACRO_LIBS= $(call census,$(TILE),lra_tile)
	@cat $(CENSUS_DIR)/lra_tile_$(CENSUS_STAGE).txt

census-unit:
	@mkdir -p $(CENSUS_DIR)
	MACRO_LEFS="$(UNIT_MACRO_LEFS)" MACRO_LIBS="$(UNIT_SRAM_LIBS) $(TILE_VIEWS)/lra_tile_SS.lib" \
	  $(call census,$(UNIT),lra_unit)
	@cat $(CENSUS_DIR)/lra_unit_$(CENSUS_STAGE).txt
