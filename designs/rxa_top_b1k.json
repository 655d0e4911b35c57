{
  "top": "rxa_top",
  "files": [
    "rtl/lib/rxa_clock_gate.sv",
    "rtl/lib/rxa_clock_mux.sv",
    "rtl/lib/rxa_reset_sync.sv",
    "rtl/lib/rxa_sram_2p_256x32.sv",
    "rtl/lib/rxa_sync.sv",
    "rtl/carrier/capture_buffer.sv",
    "rtl/carrier/carrier_regs.sv",
    "rtl/carrier/farrow_interp.sv",
    "rtl/carrier/rate_loop.sv",
    "rtl/carrier/rx_capture.sv",
    "rtl/carrier/rxa_carrier.sv",
    "rtl/carrier/sample_feeder.sv",
    "rtl/top/align_ctrl.sv",
    "rtl/top/cfg_port.sv",
    "rtl/top/clock_gen.sv",
    "rtl/top/out_stage.sv",
    "rtl/top/ref_timer.sv",
    "rtl/top/reset_gen.sv",
    "rtl/top/rxa_top.sv",
    "rtl/top_b1k/rxa_sram_1p_1024x64.sv",
    "rtl/top_b1k/frame_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ref",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "rx0_clk",
      "period_ns": 16.274,
      "target_ns": 16.274
    },
    {
      "port": "rx1_clk",
      "period_ns": 16.274,
      "target_ns": 16.274
    },
    {
      "port": "rx2_clk",
      "period_ns": 16.274,
      "target_ns": 16.274
    },
    {
      "port": "rx3_clk",
      "period_ns": 16.274,
      "target_ns": 16.274
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxa_tb",
    "files": [
      "tb/rxa_tb_pkg.sv",
      "tb/rxa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ppm +seed=2",
      "+test=advance +seed=3",
      "+test=resets +seed=4",
      "+test=minreset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=backpressure +seed=6",
      "+test=frame +seed=7",
      "+test=phases +seed=8",
      "+test=cfg +seed=9",
      "+test=lanes +seed=10",
      "+test=rate +seed=11",
      "+test=scan +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rxa_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rxa_carrier"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rxa_top_b1k/setup.tcl",
    "sdc": [
      "constraints/rxa_top_b1k.func.sdc",
      "constraints/rxa_top_b1k.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_sets_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "FRAME_BANK_1K"
  ]
}
