{
  "top": "mtt_walker",
  "files": [
    "build/eco/src/rtl/mtt_pkg.sv",
    "build/eco/src/rtl/mtt_clock_gate.sv",
    "build/eco/src/rtl/mtt_sram_256x128.sv",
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
    "build/eco/src/rtl/walker/mtt_walker_split.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mtt_tb",
    "files": [
      "build/eco/src/rtl/mtt_sram_32x46.sv",
      "build/eco/src/rtl/mtt_sram_64x256.sv",
      "build/eco/src/rtl/mtt_sync.sv",
      "build/eco/src/rtl/bank/mtt_bank.sv",
      "build/eco/src/rtl/bank/mtt_bank_cache.sv",
      "build/eco/src/rtl/bank/mtt_bank_mshr.sv",
      "build/eco/src/rtl/bank/mtt_bank_rsp_fifo.sv",
      "build/eco/src/rtl/top/mtt.sv",
      "build/eco/src/rtl/top/mtt_axi_port.sv",
      "build/eco/src/rtl/top/mtt_req_arbiter.sv",
      "build/eco/src/rtl/top/mtt_ring_station.sv",
      "build/eco/src/rtl/top/mtt_rsp_arbiter.sv",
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
    ],
    "instance": "dut.u_walker"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/mtt_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "build/eco/src/sim/models/fakeram_256x128.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/orfs/mtt_walker/config.mk",
    "sdc": [
      "flow/sdc/mtt_walker.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
