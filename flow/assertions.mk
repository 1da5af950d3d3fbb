# The benches once more, with the assertions that tb/*_props.sv and
# tests/props/*.sv bind into the design, in Verilator and in the simulator.
# The sign-off bench reaches the design at its ports only, so these runs are
# separate.
.PHONY: check-assertions check-assertions-tile check-assertions-tile16 check-assertions-unit

check-assertions: check-assertions-tile check-assertions-tile16 check-assertions-unit

check-assertions-tile:
	scripts/bench_assertions -design designs/lra_tile.json -props tb/lra_tile_props.sv -cells $(CELL_MODELS) \
	  -work $(CHECKS)/assertions_tile -simulator $(CHECK_SIMULATOR) -threads $(THREADS)

# The tile at the smallest accepted width, with a copy of the tile bench
# written at each run, since the bench itself is locked at 32 lanes.
TILE16_BENCH := $(CHECKS)/assertions_tile16/lra_tile_tb.sv

check-assertions-tile16:
	tests/lanes/tile_bench -bench tb/lra_tile_tb.sv -lanes 16 -output $(TILE16_BENCH)
	scripts/bench_assertions -design designs/lra_tile.json -bench $(TILE16_BENCH) -props tb/lra_tile_props.sv \
	  -cells $(CELL_MODELS) -work $(CHECKS)/assertions_tile16 -simulator $(CHECK_SIMULATOR) -threads $(THREADS)

check-assertions-unit:
	scripts/bench_assertions -design design.json -props tb/lra_unit_props.sv tb/lra_tile_props.sv tests/props/lra_unit_gate_props.sv \
	  tests/props/lra_unit_status_props.sv tests/props/lra_unit_spacing_props.sv \
	  -cells $(CELL_MODELS) -macros rtl/macros \
	  -work $(CHECKS)/assertions_unit -simulator $(CHECK_SIMULATOR) -threads $(THREADS)
