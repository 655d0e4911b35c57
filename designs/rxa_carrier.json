{
  "top": "rxa_carrier",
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
    "rtl/carrier/sample_feeder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ref",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_div2",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "clk_div4",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "rx_clk",
      "period_ns": 16.274,
      "target_ns": 16.274
    }
  ],
  "reset": {
    "port": "rst_ref_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_div2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_div4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxa_tb",
    "files": [
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
      "rtl/lib/rxa_clock_gate.sv",
      "rtl/lib/rxa_clock_mux.sv",
      "rtl/lib/rxa_reset_sync.sv",
      "rtl/lib/rxa_sram_1p_256x64.sv",
      "rtl/lib/rxa_sram_2p_256x32.sv",
      "rtl/lib/rxa_sync.sv",
      "rtl/top/align_ctrl.sv",
      "rtl/top/bank_reader.sv",
      "rtl/top/bank_writer.sv",
      "rtl/top/cfg_port.sv",
      "rtl/top/clock_gen.sv",
      "rtl/top/frame_bank.sv",
      "rtl/top/out_stage.sv",
      "rtl/top/ref_timer.sv",
      "rtl/top/reset_gen.sv",
      "rtl/top/rxa_top.sv",
      "tb/rxa_tb_pkg.sv",
      "tb/rxa_tb.sv"
    ],
    "inc": [
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    ],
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
      "+test=overflow +seed=13"
    ],
    "instance": "dut.u_carrier0"
  },
  "spec": "doc/interface.rst",
  "model": "model/rxa_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rxa_carrier/setup.tcl",
    "sdc": [
      "constraints/rxa_carrier.func.sdc",
      "constraints/rxa_carrier.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_sets_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}