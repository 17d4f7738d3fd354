{
  "top": "mvc_top",
  "files": [
    "rtl/common/mvc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux_glitchfree.sv",
    "rtl/common/clock_mux_test.sv",
    "rtl/common/pulse_sync.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/mem/desc_regfile.sv",
    "rtl/mem/font_ram.sv",
    "rtl/mem/label_ram.sv",
    "rtl/mem/lb_bank_ram.sv",
    "rtl/head/head_blend.sv",
    "rtl/head/head_clocks.sv",
    "rtl/head/head_core_front.sv",
    "rtl/head/head_ctrl.sv",
    "rtl/head/head_fetch.sv",
    "rtl/head/head_out_fifo.sv",
    "rtl/head/head_overlay.sv",
    "rtl/head/head_overlay_fill.sv",
    "rtl/head/head_overlay_font.sv",
    "rtl/head/head_overlay_store.sv",
    "rtl/head/head_pixel_back.sv",
    "rtl/head/head_raster.sv",
    "rtl/head/head_seq.sv",
    "rtl/head/head_walker.sv",
    "rtl/head/mvc_head.sv",
    "rtl/top/mvc_apb_hub.sv",
    "rtl/top/mvc_apb_hub_apb.sv",
    "rtl/top/mvc_apb_hub_core.sv",
    "rtl/top/mvc_font_server.sv",
    "rtl/top/mvc_font_server_arbiter.sv",
    "rtl/top/mvc_font_server_ecc_decode.sv",
    "rtl/top/mvc_font_server_ecc_encode.sv",
    "rtl/top/mvc_ingress.sv",
    "rtl/top/mvc_lb_xbar.sv",
    "rtl/top/mvc_lb_xbar_queue.sv",
    "rtl/top/mvc_list_builder.sv",
    "rtl/top/mvc_list_builder_sort.sv",
    "rtl/top/mvc_top.sv",
    "rtl/top/mvc_top_clocks.sv",
    "rtl/top/mvc_xbus_pass.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "vclk_uhd",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "vclk_hd",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "xbus_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "video_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvc_tb",
    "files": [
      "model/mvc_model_pkg.sv",
      "tb/mvc_bench_pkg.sv",
      "tb/mvc_bench_if.sv",
      "tb/mvc_tests_pkg.sv",
      "tb/mvc_scaler_model.sv",
      "tb/mvc_video_monitor.sv",
      "tb/mvc_announce_check.sv",
      "tb/mvc_xbus_check.sv",
      "tb/mvc_tb.sv",
      "sim/cells/AO22x2_ASAP7_75t_R.sv",
      "sim/cells/ICGx1_ASAP7_75t_R.sv",
      "sim/cells/INVx2_ASAP7_75t_R.sv",
      "sim/cells/OR2x2_ASAP7_75t_R.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=labels",
      "+test=mosaic",
      "+test=layout",
      "+test=columns",
      "+test=resets",
      "+test=modes",
      "+test=registers",
      "+test=commit +limit_us=400",
      "+test=faults +limit_us=1400",
      "+test=marks +limit_us=500"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mvc_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x128"
    },
    {
      "name": "fakeram7_2048x39"
    },
    {
      "name": "fakeram7_256x32"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "sim/macros/fakeregfile_128x64.sv"
    },
    {
      "name": "mvc_head"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mvc_top/settings.tcl",
    "sdc": [
      "constraints/mvc_top/uhd.sdc"
    ]
  },
  "goal": {
    "figure": "line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
