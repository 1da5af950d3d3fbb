{
  "top": "lra_unit",
  "files": [
    "build/satfinite/src/rtl/lra_clock_gate.v",
    "build/satfinite/src/rtl/lra_sync2.v",
    "build/satfinite/src/rtl/lra_reset_sync.v",
    "build/satfinite/src/rtl/lra_sram_256x128.v",
    "build/satfinite/src/rtl/lra_sram_256x32.v",
    "build/satfinite/src/rtl/lra_sram_256x256.v",
    "build/satfinite/src/rtl/lra_sram_128x64.v",
    "build/satfinite/src/rtl/lra_sram_256x64.v",
    "build/satfinite/src/rtl/lra_ring_node.v",
    "build/satfinite/src/rtl/lra_job_ctrl.v",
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
    "build/satfinite/src/rtl/lra_tile.v",
    "build/satfinite/src/rtl/lra_unit_acts.v",
    "build/satfinite/src/rtl/lra_unit_adapter.v",
    "build/satfinite/src/rtl/lra_unit_bcast.v",
    "build/satfinite/src/rtl/lra_unit_drain.v",
    "build/satfinite/src/rtl/lra_unit_fill.v",
    "build/satfinite/src/rtl/lra_unit_hold.v",
    "build/satfinite/src/rtl/lra_unit_seq.v",
    "build/satfinite/src/rtl/lra_unit_weights.v",
    "build/satfinite/src/rtl/lra_unit.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lra_unit_tb",
    "files": ["tb/lra_unit_tb.sv"],
    "inc": [],
    "data": ["build/satfinite/cases/unit"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=../../../build/satfinite/cases/unit/workload",
      "+test=small +case=../../../build/satfinite/cases/unit/small",
      "+test=single +case=../../../build/satfinite/cases/unit/single",
      "+test=extremes +case=../../../build/satfinite/cases/unit/extremes",
      "+test=adapter_fp +case=../../../build/satfinite/cases/unit/adapter_fp",
      "+test=pressure +case=../../../build/satfinite/cases/unit/pressure +seed=1",
      "+test=core_reset +case=../../../build/satfinite/cases/unit/reset",
      "+test=ring_reset +case=../../../build/satfinite/cases/unit/reset",
      "+test=both_reset +case=../../../build/satfinite/cases/unit/reset",
      "+test=ring +case=../../../build/satfinite/cases/unit/small",
      "+test=gaps +case=../../../build/satfinite/cases/unit/single +seed=2",
      "+test=long +case=../../../build/satfinite/cases/unit/long"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/satfinite/src/model/lra_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_256x256", "fakeram7_128x64", "fakeram_256x64", "lra_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/unit.mk", "sdc": ["sdc/lra_unit.sdc"]},
  "goal": {"figure": "products_per_lane_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
