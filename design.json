{
  "top": "tfw",
  "files": [
    "rtl/tfw_pkg.sv",
    "rtl/tfw_clock_gate.sv",
    "rtl/tfw_sram_128x64.sv",
    "rtl/tfw_sram_64x64.sv",
    "rtl/tfw_intake.sv",
    "rtl/tfw_assembly.sv",
    "rtl/tfw_config.sv",
    "rtl/tfw_replay.sv",
    "rtl/tfw_pack_fit.sv",
    "rtl/tfw_pack_tracker.sv",
    "rtl/tfw_pack_members.sv",
    "rtl/tfw_pack_lanes.sv",
    "rtl/tfw_pack_compact_select.sv",
    "rtl/tfw_pack_compact_shift.sv",
    "rtl/tfw_pack_compact.sv",
    "rtl/tfw_pack.sv",
    "rtl/tfw_queue.sv",
    "rtl/tfw_writeout.sv",
    "rtl/tfw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gpu_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "gpu_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tfw_tb",
    "files": [
      "tb/tfw_model.sv",
      "tb/tfw_agents.sv",
      "tb/tfw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rates +seed=2",
      "+test=stalls +seed=3",
      "+test=topologies +seed=4",
      "+test=random +seed=5",
      "+test=overflow +seed=6",
      "+test=replay +seed=7",
      "+test=captures +seed=8",
      "+test=reset +seed=9",
      "+test=latency +seed=10",
      "+test=pressure +seed=11",
      "+test=wrap +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tfw_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tfw.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triangle_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
