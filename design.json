{
  "top": "carabid_pcr",
  "files": [
    "rtl/pcr_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/lane_rx.sv",
    "rtl/elastic_fifo.sv",
    "rtl/deskew.sv",
    "rtl/symbol_timer.sv",
    "rtl/symbol_hist.sv",
    "rtl/sync_loop.sv",
    "rtl/saturating_increment.sv",
    "rtl/fold_hist.sv",
    "rtl/llr_unit.sv",
    "rtl/llr_buffer.sv",
    "rtl/csr.sv",
    "rtl/ahb_slave.sv",
    "rtl/carabid_pcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lane_clk0",
      "period_ns": 7.49925,
      "target_ns": 7.49925
    },
    {
      "port": "lane_clk1",
      "period_ns": 7.49925,
      "target_ns": 7.49925
    },
    {
      "port": "lane_clk2",
      "period_ns": 7.49925,
      "target_ns": 7.49925
    },
    {
      "port": "lane_clk3",
      "period_ns": 7.49925,
      "target_ns": 7.49925
    },
    {
      "port": "hclk",
      "period_ns": 15.0,
      "target_ns": 15.0
    },
    {
      "port": "test_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "carabid_pcr_tb",
    "files": [
      "tb/pcr_model.sv",
      "tb/pcr_ahb_master.sv",
      "tb/pcr_lanes.sv",
      "tb/pcr_llr_sink.sv",
      "tb/carabid_pcr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drift,track_low_signal,track_low_signal_loop_off",
      "+test=slip,slip_fast,window_end,enable_close",
      "+test=backpressure",
      "+test=resets,hreset_edge,test_mode,counter_clear_reset",
      "+test=reset_min,hreset_abandon",
      "+test=lane_stop,enable_dead,skip_pending",
      "+test=fold",
      "+test=late,depth_stop_burst,offset_step",
      "+test=regs,counter_clear",
      "+test=track_long",
      "+test=restart"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pcr_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}