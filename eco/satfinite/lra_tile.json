{
  "top": "lra_tile",
  "files": [
    "build/satfinite/src/rtl/lra_clock_gate.v",
    "build/satfinite/src/rtl/lra_tile_accumulator.v",
    "build/satfinite/src/rtl/lra_tile_adapter.v",
    "build/satfinite/src/rtl/lra_tile_align.v",
    "build/satfinite/src/rtl/lra_tile_bf16_mul.v",
    "build/satfinite/src/rtl/lra_tile_fp32_add.v",
    "build/satfinite/src/rtl/lra_tile_input.v",
    "build/satfinite/src/rtl/lra_tile_lane.v",
    "build/satfinite/src/rtl/lra_tile_output.v",
    "build/satfinite/src/rtl/lra_tile_queue.v",
    "build/satfinite/src/rtl/lra_tile_scale.v",
    "build/satfinite/src/rtl/lra_tile_tree.v",
    "build/satfinite/src/rtl/lra_tile.v"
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
    "data": ["build/satfinite/cases/tile"],
    "seconds": 40,
    "plusargs": [
      "+case=../../../build/satfinite/cases/tile/tile_batch",
      "+case=../../../build/satfinite/cases/tile/tile_single",
      "+case=../../../build/satfinite/cases/tile/tile_pairs",
      "+case=../../../build/satfinite/cases/tile/tile_window",
      "+case=../../../build/satfinite/cases/tile/tile_fp",
      "+case=../../../build/satfinite/cases/tile/tile_batch +gaps=1 +seed=3",
      "+case=../../../build/satfinite/cases/tile/tile_single +gaps=1 +seed=4",
      "+case=../../../build/satfinite/cases/tile/tile_fp +gaps=1 +seed=5",
      "+case=../../../build/satfinite/cases/tile/tile_fp_nan",
      "+case=../../../build/satfinite/cases/tile/tile_round",
      "+case=../../../build/satfinite/cases/tile/tile_high",
      "+case=../../../build/satfinite/cases/tile/tile_overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/satfinite/src/model/lra_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile.mk", "sdc": ["sdc/lra_tile.sdc"]},
  "goal": {"figure": "products_per_lane_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
