{
  "top": "mtt",
  "files": [
    "build/eco/src/rtl/mtt_pkg.sv",
    "build/eco/src/rtl/mtt_clock_gate.sv",
    "build/eco/src/rtl/mtt_sram_256x128.sv",
    "build/eco/src/rtl/mtt_sram_32x46.sv",
    "build/eco/src/rtl/mtt_sram_64x256.sv",
    "build/eco/src/rtl/mtt_sync.sv",
    "build/eco/src/rtl/bank/mtt_bank.sv",
    "build/eco/src/rtl/bank/mtt_bank_cache.sv",
    "build/eco/src/rtl/bank/mtt_bank_mshr.sv",
    "build/eco/src/rtl/bank/mtt_bank_rsp_fifo.sv",
    "build/eco/src/rtl/walker/mtt_walker.sv",
    "build/eco/src/rtl/walker/mtt_walker_front.sv",
    "build/eco/src/rtl/walker/mtt_walker_issue.sv",
    "build/eco/src/rtl/walker/mtt_walker_merge.sv",
    "build/eco/src/rtl/walker/mtt_walker_onehot_mux.sv",
    "build/eco/src/rtl/walker/mtt_walker_out_queue.sv",
    "build/eco/src/rtl/walker/mtt_walker_pick.sv",
    "build/eco/src/rtl/walker/mtt_walker_regs.sv",
    "build/eco/src/rtl/walker/mtt_walker_request_queue.sv",
    "build/eco/src/rtl/walker/mtt_walker_response.sv",
    "build/eco/src/rtl/walker/mtt_walker_response_lanes.sv",
    "build/eco/src/rtl/walker/mtt_walker_response_port.sv",
    "build/eco/src/rtl/walker/mtt_walker_slots.sv",
    "build/eco/src/rtl/walker/mtt_walker_split.sv",
    "build/eco/src/rtl/top/mtt.sv",
    "build/eco/src/rtl/top/mtt_axi_port.sv",
    "build/eco/src/rtl/top/mtt_req_arbiter.sv",
    "build/eco/src/rtl/top/mtt_ring_station.sv",
    "build/eco/src/rtl/top/mtt_rsp_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "m_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mtt_tb",
    "files": [
      "build/eco/src/tb/mtt_tb_pkg.sv",
      "build/eco/src/tb/mtt_tb.sv",
      "build/eco/src/tb/mtt_tb_axi_memory.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random_hits",
      "+test=misses",
      "+test=faults",
      "+test=invalidate",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=idle_reset",
      "+test=retry_storm",
      "+test=arbitration",
      "+test=write_protect"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/mtt_model.py",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "build/eco/src/sim/models/fakeram7_64x256.v"
    },
    {
      "name": "fakeram_32x46",
      "model": "build/eco/src/sim/models/fakeram_32x46.v"
    },
    {
      "name": "fakeram_256x128",
      "model": "build/eco/src/sim/models/fakeram_256x128.v"
    },
    {
      "name": "mtt_bank",
      "model": "build/eco/src/rtl/bank/mtt_bank.sv"
    },
    {
      "name": "mtt_walker",
      "model": "build/eco/src/rtl/walker/mtt_walker.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/orfs/mtt/config.mk",
    "sdc": [
      "flow/sdc/mtt.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pages_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
