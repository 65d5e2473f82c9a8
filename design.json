{
  "top": "honeydew_art",
  "files": [
    "rtl/art_pkg.sv",
    "rtl/art_sync.sv",
    "rtl/art_reset_sync.sv",
    "rtl/art_clock_gate.sv",
    "rtl/art_sram_64x64.sv",
    "rtl/art_host_in.sv",
    "rtl/art_range_table.sv",
    "rtl/art_tracker.sv",
    "rtl/art_write_path.sv",
    "rtl/art_issue.sv",
    "rtl/art_reply.sv",
    "rtl/art_reply_order.sv",
    "rtl/art_event_record.sv",
    "rtl/art_regs.sv",
    "rtl/art_ring_node.sv",
    "rtl/honeydew_art.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    }
  ],
  "bench": {
    "top": "honeydew_art_tb",
    "files": [
      "tb/art_ref_model.sv",
      "tb/art_fabric_model.sv",
      "tb/art_host_model.sv",
      "tb/honeydew_art_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=credits",
      "+test=select",
      "+test=atomics",
      "+test=errors",
      "+test=link",
      "+test=ring",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=tag_recurrence,ring_reset_write,one_flit_starvation,round_robin_starvation,error_epochs,reissue_order,reissue_turn,tag_record"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/art_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_atomics_per_round_trip",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}