{
  "top": "acq",
  "files": [
    "rtl/acq.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_buffer_sram.sv",
    "rtl/acq_table_sram.sv",
    "rtl/acq_cfg_port.sv",
    "rtl/acq_regfile.sv",
    "rtl/acq_channelizer.sv",
    "rtl/acq_polyphase.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_fft_stage.sv",
    "rtl/acq_fft_twiddle.sv",
    "rtl/acq_reorder.sv",
    "rtl/acq_buffers.sv",
    "rtl/acq_pass_control.sv",
    "rtl/acq_table.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_arbiter.sv",
    "rtl/acq_correlator.sv",
    "rtl/acq_report_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/acq_model_pkg.sv",
      "tb/acq_engine_pkg.sv",
      "tb/acq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=registers",
      "+test=contention",
      "+test=backpressure",
      "+test=limits",
      "+test=enables",
      "+test=reset_port",
      "+test=resets,channel_sets,passes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/acq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
