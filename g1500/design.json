{
  "top": "lopperon_spu",
  "files": [
    "build/eco1/src/rtl/spu_sync.v",
    "build/eco1/src/rtl/spu_clock_gate.v",
    "build/eco1/src/rtl/spu_sram_64x256.v",
    "build/eco1/src/rtl/spu_hypothesis.v",
    "build/eco1/src/rtl/spu_window_buffer.v",
    "build/eco1/src/rtl/spu_lane.v",
    "build/eco1/src/rtl/spu_cost.v",
    "build/eco1/src/rtl/spu_sorter.v",
    "build/eco1/src/rtl/spu_ring.v",
    "build/eco1/src/rtl/lopperon_spu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.666,
      "target_ns": 0.666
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
      "build/g1500/src/tb/lopperon_spu_tb.sv"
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
      "+test=sequence"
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
    "config": "flow/g1500/config.mk",
    "sdc": [
      "constraints/speed_1500.sdc",
      "constraints/lopperon_spu.sdc",
      "eco/eco1.sdc",
      "constraints/budgets_1500.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_interval_cycles",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
