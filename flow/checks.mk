CHECKS := $(BUILD)/checks
CHECK_SIMULATOR := tools/checks/simulate

.PHONY: checks check-reset-tile check-reset-unit check-reset-tile-netlist check-reset-unit-netlist \
  check-scan-tile check-scan-unit check-slvt-tile check-slvt-unit

checks: check-reset-tile check-reset-unit check-reset-tile-netlist check-reset-unit-netlist \
  check-scan-tile check-scan-unit check-slvt-tile check-slvt-unit

# four-state reset runs on the RTL
check-reset-tile:
	scripts/reset_xcheck -top lra_tile -rtl rtl -work $(CHECKS)/xcheck_tile_rtl \
	  -simulator $(CHECK_SIMULATOR)

check-reset-unit:
	scripts/reset_xcheck -top lra_unit -rtl rtl -macros rtl/macros -work $(CHECKS)/xcheck_unit_rtl \
	  -simulator $(CHECK_SIMULATOR)

# and on the netlists of one stage
XCHECK_STAGE ?= synth

check-reset-tile-netlist: $(TILE)/$(XCHECK_STAGE).v
	scripts/reset_xcheck -top lra_tile -netlist $(TILE)/$(XCHECK_STAGE).v \
	  -work $(CHECKS)/xcheck_tile_$(XCHECK_STAGE) -simulator $(CHECK_SIMULATOR)

check-reset-unit-netlist: $(UNIT)/$(XCHECK_STAGE).v $(TILE)/$(XCHECK_STAGE).v
	scripts/reset_xcheck -top lra_unit -netlist $(UNIT)/$(XCHECK_STAGE).v $(TILE)/$(XCHECK_STAGE).v \
	  -macros rtl/macros -work $(CHECKS)/xcheck_unit_$(XCHECK_STAGE) -simulator $(CHECK_SIMULATOR)

# Scan shift through every chain of the stitched netlists. The chain lengths
# are those that the stitch wrote into the placement log.
CHECK_STAGE ?= place

check-scan-tile: $(TILE)/$(CHECK_STAGE).odb
	scripts/scan_shift -top lra_tile -netlist $(TILE)/$(CHECK_STAGE).v -record $(TILE)/place.log \
	  -work $(CHECKS)/scan_tile -simulator $(CHECK_SIMULATOR)

check-scan-unit: $(UNIT)/$(CHECK_STAGE).odb $(TILE)/$(CHECK_STAGE).odb
	scripts/scan_shift -top lra_unit -netlist $(UNIT)/$(CHECK_STAGE).v -record $(UNIT)/place.log \
	  -block lra_tile $(TILE)/$(CHECK_STAGE).v $(TILE)/place.log -macros rtl/macros \
	  -work $(CHECKS)/scan_unit -simulator $(CHECK_SIMULATOR)

# SLVT share of each level, the top with the cells of all eight tiles
SLVT_LIMIT := 25

check-slvt-tile: $(TILE)/$(CHECK_STAGE).odb
	scripts/slvt_share -limit $(SLVT_LIMIT) $(TILE)/$(CHECK_STAGE).def

check-slvt-unit: $(UNIT)/$(CHECK_STAGE).odb $(TILE)/$(CHECK_STAGE).odb
	scripts/slvt_share -limit $(SLVT_LIMIT) -macro 'fakeram*' $(UNIT)/$(CHECK_STAGE).def \
	  lra_tile=$(TILE)/$(CHECK_STAGE).def
