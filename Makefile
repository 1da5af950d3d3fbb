SHELL := /bin/bash
.DEFAULT_GOAL := test

BUILD ?= build
THREADS ?= 4

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Liberty by corner, RVT ahead of LVT. SLVT is left out for the leakage budget.
kit_libs = $(foreach vt,RVT LVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
LIBS_SS := $(call kit_libs,SS)
LIBS_TT := $(call kit_libs,TT)
LIBS_FF := $(call kit_libs,FF)
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

export PLATFORM_DIR TECH_LEF CELL_LEFS LIBS_SS LIBS_TT LIBS_FF THREADS

OPENROAD := openroad
PYTHON := python3

# A stage runs again only when the sum over the contents of its inputs (and
# over the words given) changes, since checkouts and copies move file dates.
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

include tools/tools.mk
include flow/tile.mk
-include flow/unit.mk
include flow/checks.mk
include flow/spares.mk
include flow/assertions.mk
include flow/census.mk
include eco/eco.mk
include flow/handoff.mk
include flow/stream.mk

# model and cases
.PHONY: cases model-check
cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/test_model.py

# The clock gate's model comes from the kit, whose files carry a timescale
# and specify blocks. Their warnings are the kit's, not the RTL's.
LINT_TOPS := $(basename $(notdir $(wildcard rtl/lra_tile.v rtl/lra_unit.v)))

.PHONY: lint
lint:
	@for top in $(LINT_TOPS); do \
	  echo "lint $$top"; \
	  verilator --lint-only -Wall --timescale 1ps/1ps -Wno-SPECIFYIGN scripts/lint.vlt \
	    -y rtl -y rtl/macros -v $(CELL_MODELS) --top-module $$top rtl/$$top.v || exit 1; \
	done

# sign-off
.PHONY: test signoff
test: model-check check-assertions
	signoff lock
	@status=0; \
	for level in lra_tile lra_unit; do \
	  if [ -e tb/$${level}_tb.sv ]; then \
	    signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.bench || status=1; \
	  else \
	    echo "$$level: no bench yet"; \
	  fi; \
	done; \
	exit $$status

# The tile must pass its own run first, since the top's run checks it.
# SIGNOFF_FLAGS passes --record or --release to both whole runs.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) finish-tile views-tile signoff-tile
	$(MAKE) finish-unit signoff-unit
	status=0; $(MAKE) -k checks CHECK_STAGE=final XCHECK_STAGE=final || status=1; \
	  $(MAKE) census-tile census-unit hold-causes hold-causes-tile || status=1; \
	  $(MAKE) power-reports || status=1; $(MAKE) stream-table || status=1; exit $$status

# The overflow rule reversed to an infinity must fail the tile's overflow run.
.PHONY: check-overflow-fault
check-overflow-fault:
	signoff run signoff/lra_tile.toml --only faults -v -j $(THREADS) --out $(BUILD)/signoff/lra_tile.faults
