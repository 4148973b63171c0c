{
  "top": "mtt",
  "files": [
    "rtl/mtt_pkg.sv",
    "rtl/mtt_clock_gate.sv",
    "rtl/mtt_sram_256x128.sv",
    "rtl/mtt_sram_32x46.sv",
    "rtl/mtt_sram_64x256.sv",
    "rtl/mtt_sync.sv",
    "rtl/bank/mtt_bank.sv",
    "rtl/bank/mtt_bank_cache.sv",
    "rtl/bank/mtt_bank_mshr.sv",
    "rtl/bank/mtt_bank_rsp_fifo.sv",
    "rtl/walker/mtt_walker.sv",
    "rtl/walker/mtt_walker_front.sv",
    "rtl/walker/mtt_walker_issue.sv",
    "rtl/walker/mtt_walker_merge.sv",
    "rtl/walker/mtt_walker_onehot_mux.sv",
    "rtl/walker/mtt_walker_out_queue.sv",
    "rtl/walker/mtt_walker_pick.sv",
    "rtl/walker/mtt_walker_regs.sv",
    "rtl/walker/mtt_walker_request_queue.sv",
    "rtl/walker/mtt_walker_response.sv",
    "rtl/walker/mtt_walker_response_lanes.sv",
    "rtl/walker/mtt_walker_response_port.sv",
    "rtl/walker/mtt_walker_slots.sv",
    "rtl/walker/mtt_walker_split.sv",
    "rtl/top/mtt.sv",
    "rtl/top/mtt_axi_port.sv",
    "rtl/top/mtt_req_arbiter.sv",
    "rtl/top/mtt_ring_station.sv",
    "rtl/top/mtt_rsp_arbiter.sv"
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
      "tb/mtt_tb_pkg.sv",
      "tb/mtt_tb.sv",
      "tb/mtt_tb_axi_memory.sv"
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
      "+test=inval_drain",
      "+test=ring_pipelined"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mtt_model.py",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "sim/models/fakeram7_64x256.v"
    },
    {
      "name": "fakeram_32x46",
      "model": "sim/models/fakeram_32x46.v"
    },
    {
      "name": "fakeram_256x128",
      "model": "sim/models/fakeram_256x128.v"
    },
    {
      "name": "mtt_bank",
      "model": "rtl/bank/mtt_bank.sv"
    },
    {
      "name": "mtt_walker",
      "model": "rtl/walker/mtt_walker.sv"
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
