# The benches once more, with the assertions that tb/*_props.sv bind into the
# design, in Verilator and in the simulator. The sign-off bench reaches the
# design at its ports only, so these runs are separate.
.PHONY: check-assertions check-assertions-tile check-assertions-unit

check-assertions: check-assertions-tile check-assertions-unit

check-assertions-tile:
	scripts/bench_assertions -design designs/lra_tile.json -props tb/lra_tile_props.sv -cells $(CELL_MODELS) \
	  -work $(CHECKS)/assertions_tile -simulator $(CHECK_SIMULATOR) -threads $(THREADS)

check-assertions-unit:
	scripts/bench_assertions -design design.json -props tb/lra_unit_props.sv tb/lra_tile_props.sv tests/props/lra_unit_gate_props.sv \
	  -cells $(CELL_MODELS) -macros rtl/macros \
	  -work $(CHECKS)/assertions_unit -simulator $(CHECK_SIMULATOR) -threads $(THREADS)
