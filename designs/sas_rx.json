{
  "top": "sas_rx",
  "files": [
    "rtl/sas_rx.v",
    "rtl/top_axil_slave.v",
    "rtl/top_bank_arbiter.v",
    "rtl/top_bank_selector.v",
    "rtl/top_burst_queue.v",
    "rtl/top_completion_queue.v",
    "rtl/top_completion_release.v",
    "rtl/top_context_entry.v",
    "rtl/top_error_marks.v",
    "rtl/top_event_counter.v",
    "rtl/top_event_counters.v",
    "rtl/top_registers.v",
    "rtl/top_reset.v",
    "rtl/top_response_match.v",
    "rtl/top_timestamp.v",
    "rtl/top_write_channel.v",
    "rtl/top_write_fifo.v",
    "rtl/top_write_merger.v",
    "rtl/top_write_request.v",
    "rtl/lane_ingress.v",
    "rtl/ingress_buffer.v",
    "rtl/ingress_crc32.v",
    "rtl/ingress_descriptors.v",
    "rtl/ingress_frame.v",
    "rtl/ingress_lane.v",
    "rtl/ingress_nd_arbiter.v",
    "rtl/ingress_send.v",
    "rtl/ctx_bank.v",
    "rtl/bank_aligner.v",
    "rtl/bank_beat_queue.v",
    "rtl/bank_burst.v",
    "rtl/bank_completion.v",
    "rtl/bank_fetch.v",
    "rtl/bank_frame_queue.v",
    "rtl/bank_init.v",
    "rtl/bank_input.v",
    "rtl/bank_rmw.v",
    "rtl/bank_staging.v",
    "rtl/bank_write_back.v",
    "rtl/sram_sp_256x128.v",
    "rtl/sram_sp_256x64.v",
    "rtl/sram_2p_128x64.v",
    "rtl/clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "m_axi_aresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sas_rx_tb",
    "files": [
      "tb/sas_rx_model.sv",
      "tb/sas_rx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_bank",
      "+test=drain",
      "+test=same_tag",
      "+test=errors",
      "+test=context",
      "+test=throttle",
      "+test=events",
      "+test=resets",
      "+test=tag_range",
      "+test=reset_aw"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sas_rx_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "lane_ingress",
    "ctx_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sas_rx/setup.tcl",
    "sdc": [
      "constraints/sas_rx.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
