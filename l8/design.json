{
  "top": "lopperon_spu_l8",
  "files": [
    "build/l8/src/rtl/spu_sync.v",
    "build/l8/src/rtl/spu_clock_gate.v",
    "build/l8/src/rtl/spu_sram_64x256.v",
    "build/l8/src/rtl/spu_hypothesis.v",
    "build/l8/src/rtl/spu_window_buffer.v",
    "build/l8/src/rtl/spu_lane.v",
    "build/l8/src/rtl/spu_cost.v",
    "build/l8/src/rtl/spu_sorter.v",
    "build/l8/src/rtl/spu_ring.v",
    "build/l8/src/rtl/lopperon_spu_l8.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lopperon_spu_tb",
    "files": [
      "build/l8/src/tb/lopperon_spu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset_sweep",
      "+test=partial",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=collide",
      "+test=sequence +then=lanes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/spu_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l8/config.mk",
    "sdc": [
      "constraints/lopperon_spu.sdc",
      "eco/eco1.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_interval_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
