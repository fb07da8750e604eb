{
  "top": "dde_top",
  "files": [
    "rtl/common/dde_pkg.sv",
    "rtl/common/dde_clock_gate.sv",
    "rtl/common/dde_ring_node.sv",
    "rtl/common/dde_sram_256x128.sv",
    "rtl/common/dde_sram_256x64.sv",
    "rtl/common/dde_sync2.sv",
    "rtl/bank/dde_bank.sv",
    "rtl/bank/dde_bank_counter.sv",
    "rtl/bank/dde_bank_queue.sv",
    "rtl/bank/dde_bank_registers.sv",
    "rtl/bank/dde_bank_update.sv",
    "rtl/bank/dde_secded_decoder.sv",
    "rtl/bank/dde_secded_encoder.sv",
    "rtl/top/dde_dix_link.sv",
    "rtl/top/dde_front.sv",
    "rtl/top/dde_front_candidate_queue.sv",
    "rtl/top/dde_front_chunker.sv",
    "rtl/top/dde_front_descriptor_fifo.sv",
    "rtl/top/dde_front_ingress.sv",
    "rtl/top/dde_front_issue.sv",
    "rtl/top/dde_front_rabin.sv",
    "rtl/top/dde_front_sampler.sv",
    "rtl/top/dde_merge.sv",
    "rtl/top/dde_spine_pair.sv",
    "rtl/top/dde_top.sv",
    "rtl/top/dde_top_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dde_tb",
    "files": [
      "models/fakeram_256x128.v",
      "models/fakeram_256x64.v",
      "tb/dde_ring_master.sv",
      "tb/dde_dix_partner.sv",
      "tb/dde_match_monitor.sv",
      "tb/dde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=backpressure",
      "+test=hazards",
      "+test=window +buffers=64",
      "+test=chunks",
      "+test=ecc +buffers=255",
      "+test=periodic",
      "+test=latency",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dde_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "dde_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dde_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
