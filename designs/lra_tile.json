{
  "top": "lra_tile",
  "files": [
    "rtl/lra_clock_gate.v",
    "rtl/lra_tile_accumulator.v",
    "rtl/lra_tile_adapter.v",
    "rtl/lra_tile_align.v",
    "rtl/lra_tile_bf16_mul.v",
    "rtl/lra_tile_fp32_add.v",
    "rtl/lra_tile_input.v",
    "rtl/lra_tile_lane.v",
    "rtl/lra_tile_output.v",
    "rtl/lra_tile_queue.v",
    "rtl/lra_tile_scale.v",
    "rtl/lra_tile_tree.v",
    "rtl/lra_tile.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lra_tile_tb",
    "files": ["tb/lra_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile"],
    "seconds": 40,
    "plusargs": [
      "+case=tile_batch",
      "+case=tile_single",
      "+case=tile_pairs",
      "+case=tile_window",
      "+case=tile_fp",
      "+case=tile_batch +gaps=1 +seed=3",
      "+case=tile_single +gaps=1 +seed=4",
      "+case=tile_fp +gaps=1 +seed=5",
      "+case=tile_fp_nan",
      "+case=tile_round",
      "+case=tile_high",
      "+case=tile_overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lra_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile.mk", "sdc": ["sdc/lra_tile.sdc"]},
  "goal": {"figure": "products_per_lane_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
