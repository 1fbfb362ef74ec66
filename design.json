{
  "top": "clapboard",
  "files": [
    "rtl/clapboard_sram_64x64.sv",
    "rtl/clapboard_clock_gate.sv",
    "rtl/clapboard_reset.sv",
    "rtl/clapboard_slot_state.sv",
    "rtl/clapboard_ingress.sv",
    "rtl/clapboard_valid_owner.sv",
    "rtl/clapboard_lane_resolve.sv",
    "rtl/clapboard_scoreboard.sv",
    "rtl/clapboard_age_matrix.sv",
    "rtl/clapboard_pool_allocator.sv",
    "rtl/clapboard_pool_entry.sv",
    "rtl/clapboard_wait_pool.sv",
    "rtl/clapboard_dispatch.sv",
    "rtl/clapboard_retire.sv",
    "rtl/clapboard.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "clapboard_tb",
    "files": [
      "model/clapboard_model.sv",
      "tb/clapboard_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=banks +seed=2",
      "+test=config +seed=3",
      "+test=stalls +seed=4",
      "+test=wakeups +seed=5",
      "+test=onelane +seed=6",
      "+test=wrap +seed=7",
      "+test=completions +seed=8",
      "+test=reset +seed=9",
      "+test=workload +seed=10",
      "+test=directed +seed=11",
      "+test=mixed +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/clapboard_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/clapboard_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
