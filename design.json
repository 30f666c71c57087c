{
  "top": "isonzo",
  "files": [
    "rtl/isonzo_pkg.sv",
    "rtl/pss_ref_pkg.sv",
    "rtl/ssb_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/fe_decim.sv",
    "rtl/pss_corr.sv",
    "rtl/freq_comb.sv",
    "rtl/track_filter.sv",
    "rtl/bin_comb.sv",
    "rtl/acq_ctrl.sv",
    "rtl/fft_engine.sv",
    "rtl/sss_search.sv",
    "rtl/dmrs_search.sv",
    "rtl/ssb_capture.sv",
    "rtl/async_fifo.sv",
    "rtl/link_reset.sv",
    "rtl/pkt_framer_in.sv",
    "rtl/pkt_framer_out.sv",
    "rtl/cmd_decoder.sv",
    "rtl/report_encoder.sv",
    "rtl/pkt_if.sv",
    "rtl/isonzo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "pkt_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pkt_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "isonzo_tb",
    "files": [
      "tb/isonzo_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 32,
    "plusargs": [
      "+test=workload",
      "+test=acquire",
      "+test=drift",
      "+test=lane2",
      "+test=lowsnr",
      "+test=timing",
      "+test=reacquire",
      "+test=lanes",
      "+test=busy",
      "+test=packets",
      "+test=reset_framing",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/isonzo_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/isonzo_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
