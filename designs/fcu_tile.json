{
  "top": "fcu_tile",
  "files": [
    "rtl/fcu_pkg.sv",
    "rtl/fcu_clock_gate.sv",
    "rtl/fcu_tile.sv",
    "rtl/fcu_tile_filter.sv",
    "rtl/fcu_tile_issue.sv",
    "rtl/fcu_tile_output.sv",
    "rtl/fcu_tile_response.sv",
    "rtl/fcu_tile_slots.sv",
    "rtl/fcu_tile_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fcu_tb",
    "files": [
      "rtl/fcu.sv",
      "rtl/fcu_bank.sv",
      "rtl/fcu_bank_arbiter.sv",
      "rtl/fcu_bank_group.sv",
      "rtl/fcu_bank_queue.sv",
      "rtl/fcu_bank_ram.sv",
      "rtl/fcu_event_counters.sv",
      "rtl/fcu_reg_file.sv",
      "rtl/fcu_reg_port.sv",
      "rtl/fcu_request_link.sv",
      "rtl/fcu_reset.sv",
      "rtl/fcu_sequencer.sv",
      "rtl/fcu_sync.sv",
      "sim/fakeregfile_128x64.sv",
      "tb/fcu_ref_model.sv",
      "tb/fcu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile_0",
    "seconds": 40,
    "plusargs": [
      "+test=smoke,filter",
      "+test=culled",
      "+test=latency,back_to_back,one_bank",
      "+test=workload",
      "+test=collisions",
      "+test=clear",
      "+test=resets",
      "+test=registers",
      "+test=backpressure",
      "+test=same_bank,answer_bound,catch_up",
      "+test=clear_race",
      "+test=reset_write"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fcu_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fcu_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
