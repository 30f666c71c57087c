{
  "top": "isonzo",
  "files": [
    "build/isonzo-eco/rtl/isonzo_pkg.sv",
    "build/isonzo-eco/rtl/pss_ref_pkg.sv",
    "build/isonzo-eco/rtl/ssb_tables_pkg.sv",
    "build/isonzo-eco/rtl/clock_gate.sv",
    "build/isonzo-eco/rtl/sync_2ff.sv",
    "build/isonzo-eco/rtl/reset_sync.sv",
    "build/isonzo-eco/rtl/sram_512x32.sv",
    "build/isonzo-eco/rtl/sram_256x32.sv",
    "build/isonzo-eco/rtl/pipelined_multiplier.sv",
    "build/isonzo-eco/rtl/fe_decim.sv",
    "build/isonzo-eco/rtl/pss_corr.sv",
    "build/isonzo-eco/rtl/freq_comb.sv",
    "build/isonzo-eco/rtl/track_filter.sv",
    "build/isonzo-eco/rtl/bin_comb.sv",
    "build/isonzo-eco/rtl/acq_ctrl.sv",
    "build/isonzo-eco/rtl/fft_engine.sv",
    "build/isonzo-eco/rtl/sss_search.sv",
    "build/isonzo-eco/rtl/dmrs_search.sv",
    "build/isonzo-eco/rtl/ssb_capture.sv",
    "build/isonzo-eco/rtl/async_fifo.sv",
    "build/isonzo-eco/rtl/link_reset.sv",
    "build/isonzo-eco/rtl/pkt_framer_in.sv",
    "build/isonzo-eco/rtl/pkt_framer_out.sv",
    "build/isonzo-eco/rtl/cmd_decoder.sv",
    "build/isonzo-eco/rtl/report_encoder.sv",
    "build/isonzo-eco/rtl/pkt_if.sv",
    "build/isonzo-eco/rtl/isonzo.sv"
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
      "build/isonzo-eco/tb/isonzo_tb.sv"
    ],
    "inc": [
      "build/isonzo-eco/tb"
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
      "+test=leak",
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
