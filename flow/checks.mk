CHECKS := $(BUILD)/checks
CHECK_SIMULATOR := tools/checks/simulate
CHECK_TIMER := tools/checks/timer
CHECK_ACTIVITY := tools/checks/activity

.PHONY: checks check-reset-tile check-reset-unit check-reset-tile-netlist check-reset-unit-netlist \
  check-scan-tile check-scan-unit check-slvt-tile check-slvt-unit \
  check-flat-timing check-flat-timing-tile check-clock-flat check-clock-tile check-idle-power

checks: check-reset-tile check-reset-unit check-reset-tile-netlist check-reset-unit-netlist \
  check-scan-tile check-scan-unit check-slvt-tile check-slvt-unit \
  check-flat-timing check-clock-flat check-idle-power \
  check-spares-tile check-spares-unit check-spares-fault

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

# Flat timing across the hierarchy: the top's final netlist with every tile
# instance as the tile's own, each with its extracted parasitics.
FLAT_UNIT_NETLIST ?= $(UNIT)/final.v
FLAT_UNIT_SPEF ?= $(UNIT)/final.spef
FLAT_TILE_NETLIST ?= $(TILE)/final.v
FLAT_TILE_SPEF ?= $(TILE)/final.spef
FLAT_UNIT := -top lra_unit -netlist $(FLAT_UNIT_NETLIST) -spef $(FLAT_UNIT_SPEF) \
  -block lra_tile $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(addprefix -macro_lib ,$(UNIT_SRAM_LIBS))
FLAT_TILE := -top lra_tile -netlist $(FLAT_TILE_NETLIST) -spef $(FLAT_TILE_SPEF)

check-flat-timing:
	scripts/flat_timing $(FLAT_UNIT) -mode func=sdc/lra_unit_func.sdc -mode shift=sdc/lra_unit_shift.sdc \
	  -work $(CHECKS)/flat_timing_unit -timer $(CHECK_TIMER)

check-flat-timing-tile:
	scripts/flat_timing $(FLAT_TILE) -mode func=sdc/lra_tile_func.sdc -mode shift=sdc/lra_tile_shift.sdc \
	  -work $(CHECKS)/flat_timing_tile -timer $(CHECK_TIMER)

# Clock insertion and skew over the registers of both levels at SS, TT and
# FF, and the stream outputs timed from the clock port.
CLOCK_INSERTION_LIMIT := 595
CLOCK_SKEW_LIMIT := 100
SETUP_UNCERTAINTY := $(shell sed -n 's/^set_clock_uncertainty -setup \([0-9.]*\).*/\1/p' sdc/lra_unit_common.sdc)

# The spare flops stand behind spare gates that functional mode holds shut,
# so they get no clock edge and are left out of insertion and skew.
CLOCK_GATED_OFF := *spare_c*_sdfh
CLOCK_LIMITS := -clock core_clk -insertion $(CLOCK_INSERTION_LIMIT) -skew $(CLOCK_SKEW_LIMIT) \
  -uncertainty $(SETUP_UNCERTAINTY) -gated_off '$(CLOCK_GATED_OFF)'

check-clock-flat:
	scripts/clock_flat $(FLAT_UNIT) -sdc sdc/lra_unit_func.sdc $(CLOCK_LIMITS) \
	  -output 'result=555=res_valid,res_last,res_data[*]' -output 'fill=500=fill_ready' \
	  -work $(CHECKS)/clock_unit -timer $(CHECK_TIMER)

# the tile alone, its outputs at the 60% of the period that the top takes
check-clock-tile:
	scripts/clock_flat $(FLAT_TILE) -sdc sdc/lra_tile_func.sdc $(CLOCK_LIMITS) \
	  -output 'out=666.6=out_*' -work $(CHECKS)/clock_tile -timer $(CHECK_TIMER)

# Activity of the testbench's workload run on the final netlists, over the
# full-load window and the idle window, for the idle check and the power
# reports. The idle window is the testbench's last 200 core cycles, which
# follow the job with the clock running.
ACTIVITY := $(CHECKS)/activity
ACTIVITY_FILES := $(ACTIVITY)/load.saif $(ACTIVITY)/idle.saif $(ACTIVITY)/windows.txt
IDLE_WINDOW_NS := 222
WORKLOAD := +test=workload +case=workload

$(ACTIVITY)/activity.sum: FORCE
	$(call content_sum,$(FLAT_UNIT_NETLIST) $(FLAT_TILE_NETLIST) tb/lra_unit_tb.sv \
	  $(wildcard tests/cases/unit/workload/*) $(UNIT_RTL) $(wildcard rtl/macros/*.v) \
	  scripts/workload_activity scripts/flat_common.tcl $(CHECK_ACTIVITY),$(IDLE_WINDOW_NS) $(WORKLOAD) $(PLATFORM_DIR))

$(ACTIVITY_FILES) &: $(ACTIVITY)/activity.sum
	scripts/workload_activity $(FLAT_UNIT) -bench tb/lra_unit_tb.sv -bench_top lra_unit_tb -instance dut \
	  $(addprefix -plusarg ,$(WORKLOAD)) -rtl rtl -macros rtl/macros -idle_ns $(IDLE_WINDOW_NS) \
	  -work $(ACTIVITY) -simulator $(CHECK_ACTIVITY)

# idle standard-cell power against full load at TT
IDLE_LIMIT := 15

check-idle-power: $(ACTIVITY_FILES)
	scripts/idle_power $(FLAT_UNIT) -sdc sdc/lra_unit_func.sdc -activity $(ACTIVITY) -limit $(IDLE_LIMIT) \
	  -work $(CHECKS)/idle_power -timer $(CHECK_TIMER)

# Power reports of both windows at TT, split by level, group and supply.
# The SRAMs count at the 3 mW a macro that the requirements assume.
POWER := $(BUILD)/power
SRAM_POWER_MW := 3
POWER_DEFS := $(UNIT)/final.def $(TILE)/final.def

.PHONY: power-reports
power-reports: $(POWER)/summary.txt

$(POWER)/reports.sum: FORCE | $(ACTIVITY_FILES)
	$(call content_sum,$(ACTIVITY_FILES) $(FLAT_UNIT_NETLIST) $(FLAT_UNIT_SPEF) $(FLAT_TILE_NETLIST) \
	  $(FLAT_TILE_SPEF) $(POWER_DEFS) $(UNIT_SRAM_LEFS) $(UNIT_SRAM_LIBS) sdc/lra_unit_func.sdc \
	  sdc/lra_unit_common.sdc scripts/power_report scripts/flat_common.tcl scripts/flat_session.tcl \
	  $(CHECK_TIMER),$(LIBS_TT) $(SRAM_POWER_MW) $(IDLE_LIMIT))

$(POWER)/summary.txt: $(POWER)/reports.sum
	scripts/power_report $(FLAT_UNIT) -sdc sdc/lra_unit_func.sdc -activity $(ACTIVITY) \
	  $(addprefix -def ,$(POWER_DEFS)) $(addprefix -sram_lef ,$(UNIT_SRAM_LEFS)) -sram_mw $(SRAM_POWER_MW) \
	  -limit $(IDLE_LIMIT) -work $(POWER) -timer $(CHECK_TIMER)

# Register groups of the top: the share of full-load cycles in which each
# group loads, from the RTL workload run over the power windows, and its
# register and clock-tree power in both windows.
GROUPS := $(BUILD)/register_groups

.PHONY: register-groups
register-groups: $(ACTIVITY_FILES)
	scripts/register_groups/register_groups -build $(BUILD) -output $(GROUPS)/groups.txt -work $(GROUPS) \
	  $(addprefix -macro_lib ,$(UNIT_SRAM_LIBS)) -sdc sdc/lra_unit_func.sdc \
	  -simulator $(CHECK_ACTIVITY) -timer $(CHECK_TIMER)
