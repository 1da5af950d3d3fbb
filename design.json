{
  "top": "lra_unit",
  "files": [
    "rtl/lra_clock_gate.v",
    "rtl/lra_sync2.v",
    "rtl/lra_reset_sync.v",
    "rtl/lra_sram_256x128.v",
    "rtl/lra_sram_256x32.v",
    "rtl/lra_sram_256x256.v",
    "rtl/lra_sram_128x64.v",
    "rtl/lra_sram_256x64.v",
    "rtl/lra_ring_node.v",
    "rtl/lra_job_ctrl.v",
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
    "rtl/lra_tile.v",
    "rtl/lra_unit_acts.v",
    "rtl/lra_unit_adapter.v",
    "rtl/lra_unit_bcast.v",
    "rtl/lra_unit_drain.v",
    "rtl/lra_unit_fill.v",
    "rtl/lra_unit_hold.v",
    "rtl/lra_unit_seq.v",
    "rtl/lra_unit_weights.v",
    "rtl/lra_unit.v"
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
    "data": ["tests/cases/unit"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=small +case=small",
      "+test=single +case=single",
      "+test=extremes +case=extremes",
      "+test=adapter_fp +case=adapter_fp",
      "+test=pressure +case=pressure +seed=1",
      "+test=core_reset +case=reset",
      "+test=ring_reset +case=reset",
      "+test=both_reset +case=reset",
      "+test=ring +case=small",
      "+test=gaps +case=single +seed=2",
      "+test=long +case=long"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lra_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_256x256", "fakeram7_128x64", "fakeram_256x64", "lra_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/unit.mk", "sdc": ["sdc/lra_unit.sdc"]},
  "goal": {"figure": "products_per_lane_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
