Ratio crossings
===============

Every path between clk_ref, clk_div2 and clk_div4 in the flat design (both levels, mode func),
grouped by the registers that capture them. Setup slack is at the slow corner and hold
slack is the worst of the corners slow, fast. The clock-arrival difference is the
capture clock's arrival minus the launch clock's at the register pins of the setup paths,
derated as the check takes them and after common-path removal. Scan inputs are left out.
The table is written by scripts/signoff/crossing_table.tcl (make crossing-table) and
this copy comes from the routed layouts of commit 312c5fa (top-route-46).

.. list-table::
   :header-rows: 1

   * - Launch clock
     - Capture clock
     - Capture registers
     - Launch registers
     - Endpoints
     - Worst setup slack (ns)
     - Worst hold slack (ns)
     - Clock-arrival difference (ns)
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_carrier_regs/underflow_sticky``
     - ``u_carrier*/u_farrow_interp/underflow``
     - 4
     - 13.737
     - 0.178
     - -0.264 to -0.133
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/advance``
     - ``u_carrier*/u_farrow_interp/active``
     - 8
     - 13.008
     - 0.292
     - -0.265 to -0.135
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/below_count``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/underflow``
     - 64
     - 9.288
     - 0.306
     - -0.272 to -0.132
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/error``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/measure_tag``, ``u_carrier*/u_farrow_interp/measure_valid``
     - 96
     - 10.504
     - 0.192
     - -0.266 to -0.129
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/error_valid``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/measure_valid``
     - 4
     - 11.410
     - 0.201
     - -0.265 to -0.135
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/forced``
     - ``u_carrier*/u_farrow_interp/active``
     - 4
     - 10.677
     - 1.121
     - -0.266 to -0.136
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/forced_two``
     - ``u_carrier*/u_farrow_interp/active``
     - 4
     - 10.603
     - 1.123
     - -0.266 to -0.136
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/integrator``
     - ``u_carrier*/u_farrow_interp/active``
     - 144
     - 10.470
     - 0.777
     - -0.288 to -0.133
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/locked``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/underflow``
     - 4
     - 9.389
     - 0.386
     - -0.272 to -0.141
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/phase``
     - ``u_carrier*/u_farrow_interp/active``
     - 120
     - 12.436
     - 0.145
     - -0.270 to -0.132
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/rate``
     - ``u_carrier*/u_farrow_interp/active``
     - 128
     - 9.184
     - 0.580
     - -0.288 to -0.129
   * - clk_div2
     - clk_ref
     - ``u_align_ctrl/sample_frame``
     - ``u_carrier*/u_farrow_interp/smp_frame``
     - 4
     - 5.050
     - 0.474
     - -0.342 to 0.013
   * - clk_div2
     - clk_ref
     - ``u_align_ctrl/sample_valid``
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - 4
     - 4.347
     - 0.554
     - -0.343 to 0.012
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/even_q``
     - ``u_carrier*/u_farrow_interp/smp_data``
     - 256
     - 3.977
     - 0.324
     - -0.453 to -0.115
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/odd_q``
     - ``u_carrier*/u_farrow_interp/smp_data``
     - 256
     - 4.219
     - 0.296
     - -0.421 to -0.113
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/write_enable``
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - 16
     - 4.520
     - 0.350
     - -0.352 to -0.117
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/count``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 12
     - 4.917
     - 0.352
     - -0.478 to -0.349
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/entry_frame``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 16
     - 3.024
     - 0.487
     - -0.446 to -0.342
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/entry_i``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 256
     - 2.693
     - 0.419
     - -0.477 to -0.338
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/entry_q``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 256
     - 2.709
     - 0.424
     - -0.465 to -0.338
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/entry_tag``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 224
     - 2.986
     - 0.507
     - -0.466 to -0.338
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/take_seen``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 4
     - 6.372
     - 0.209
     - -0.478 to -0.388
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/active``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.327
     - 0.653
     - -0.412 to -0.288
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/count``
     - ``u_carrier*/u_rate_loop/advance``
     - 12
     - 12.242
     - 0.659
     - -0.417 to -0.293
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/exists_line``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.068
     - 0.727
     - -0.412 to -0.289
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/mark_line``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.312
     - 0.239
     - -0.409 to -0.286
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_tag``
     - ``u_carrier*/u_rate_loop/advance``
     - 56
     - 11.700
     - 0.441
     - -0.418 to -0.286
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_valid``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.064
     - 0.728
     - -0.412 to -0.289
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/mu_taken``
     - ``u_carrier*/u_rate_loop/phase``
     - 56
     - 14.241
     - 0.165
     - -0.425 to -0.287
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/smp_frame``
     - ``u_carrier*/u_rate_loop/locked``
     - 4
     - 14.121
     - 0.217
     - -0.411 to -0.288
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - ``u_carrier*/u_rate_loop/locked``
     - 4
     - 14.317
     - 0.164
     - -0.410 to -0.287
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_full``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.615
     - 0.282
     - -0.417 to -0.294
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.715
     - 0.556
     - -0.417 to -0.293
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/underflow``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.767
     - 0.528
     - -0.417 to -0.294
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_frame``
     - ``u_carrier*/u_rate_loop/advance``
     - 8
     - 12.239
     - 0.535
     - -0.417 to -0.294
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_i``
     - ``u_carrier*/u_rate_loop/advance``
     - 320
     - 11.758
     - 0.323
     - -0.423 to -0.284
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_q``
     - ``u_carrier*/u_rate_loop/advance``
     - 320
     - 11.750
     - 0.437
     - -0.423 to -0.284
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/carrier``
     - ``u_cfg_port/carrier_enable``
     - 8
     - 3.076
     - 0.381
     - -0.380 to -0.004
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/fill_count``
     - ``u_cfg_port/enable``, ``u_cfg_port/read_delay``
     - 11
     - 4.767
     - 0.297
     - -0.222 to -0.175
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/lane_delay``
     - ``u_cfg_port/offset``, ``u_cfg_port/read_delay``
     - 44
     - 3.317
     - 0.197
     - -0.365 to 0.009
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/recovered``
     - ``u_cfg_port/recovered_clear``
     - 1
     - 6.027
     - 0.303
     - -0.393 to -0.393
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/set_index``
     - ``u_cfg_port/read_delay``
     - 46
     - 0.487
     - 0.262
     - -0.396 to -0.055
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/state``
     - ``u_cfg_port/enable``
     - 2
     - 5.404
     - 0.291
     - -0.247 to -0.211
   * - clk_div4
     - clk_ref
     - ``u_bank_writer_c*_*/write_enable``
     - ``u_cfg_port/carrier_enable``
     - 16
     - 2.207
     - 0.486
     - -0.447 to -0.137
   * - clk_div4
     - clk_ref
     - ``u_carrier*/u_sample_feeder/flushing``
     - ``u_carrier*/u_carrier_regs/enable``
     - 4
     - 6.164
     - 0.287
     - -0.537 to -0.451
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/active``
     - ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.518
     - 0.138
     - -0.150 to -0.069
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/count``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 12
     - 5.282
     - 0.144
     - -0.155 to -0.074
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/exists_line``
     - ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.260
     - 0.213
     - -0.150 to -0.069
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_tag``
     - ``u_carrier*/u_sample_feeder/entry_tag``
     - 56
     - 6.051
     - 0.122
     - -0.211 to -0.084
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_valid``
     - ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.256
     - 0.214
     - -0.150 to -0.069
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_full``
     - ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.806
     - 0.090
     - -0.155 to -0.074
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - ``u_carrier*/u_sample_feeder/count``
     - 4
     - 5.386
     - 0.178
     - -0.155 to -0.075
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/underflow``
     - ``u_carrier*/u_sample_feeder/count``
     - 4
     - 5.951
     - 0.181
     - -0.156 to -0.075
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_frame``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/entry_frame``, ``u_carrier*/u_sample_feeder/flushing``
     - 12
     - 4.710
     - 0.090
     - -0.205 to -0.075
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_i``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/entry_i``, ``u_carrier*/u_sample_feeder/flushing``
     - 384
     - 4.732
     - 0.073
     - -0.203 to -0.065
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_q``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/entry_q``, ``u_carrier*/u_sample_feeder/flushing``
     - 384
     - 4.695
     - 0.079
     - -0.205 to -0.066
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_tag``
     - ``u_carrier*/u_sample_feeder/entry_tag``
     - 56
     - 6.286
     - 0.077
     - -0.211 to -0.085
   * - clk_ref
     - clk_div2
     - ``u_reset_gen/u_div2_sync/stage1``
     - ``u_reset_gen/u_ref_sync/stage2``
     - 1
     - 5.401
     - 0.501
     - -0.391 to -0.391
   * - clk_ref
     - clk_div4
     - ``u_carrier*/u_carrier_regs/cfg_rdata``
     - ``u_carrier*/u_capture_buffer/fill``
     - 36
     - 5.368
     - 0.102
     - -0.154 to -0.020
   * - clk_ref
     - clk_div4
     - ``u_carrier*/u_rate_loop/error``
     - ``u_carrier*/u_rate_loop/expected``
     - 64
     - 3.097
     - 0.127
     - -0.124 to -0.028
   * - clk_ref
     - clk_div4
     - ``u_cfg_port/frame_time_high``
     - ``u_ref_timer/frame_time``
     - 16
     - 5.449
     - 0.120
     - -0.200 to -0.153
   * - clk_ref
     - clk_div4
     - ``u_cfg_port/reply_data``
     - ``u_align_ctrl/carrier``, ``u_align_ctrl/recovered``, ``u_align_ctrl/sample_valid``, and 2 more
     - 32
     - 3.707
     - 0.229
     - -0.610 to -0.172
   * - clk_ref
     - clk_div4
     - ``u_out_stage/drops``
     - ``u_align_ctrl/state``
     - 32
     - 3.453
     - 0.390
     - -0.349 to -0.313
   * - clk_ref
     - clk_div4
     - ``u_out_stage/main_index``
     - ``u_align_ctrl/set_index``
     - 46
     - 4.545
     - 0.209
     - -0.554 to -0.164
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_data``
     - ``u_bank_reader_c*_*/sample``
     - 128
     - 4.481
     - 0.267
     - -0.435 to -0.131
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_frame``
     - ``u_ref_timer/frame_seen``, ``u_ref_timer/frame_time``
     - 1
     - 3.418
     - 0.361
     - -0.213 to -0.213
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_valid``
     - ``u_align_ctrl/state``
     - 1
     - 5.337
     - 0.297
     - -0.344 to -0.344
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_data``
     - ``u_bank_reader_c*_*/sample``
     - 128
     - 4.863
     - 0.166
     - -0.435 to -0.130
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_frame``
     - ``u_ref_timer/frame_seen``, ``u_ref_timer/frame_time``
     - 1
     - 3.379
     - 0.363
     - -0.213 to -0.213
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_index``
     - ``u_align_ctrl/set_index``
     - 46
     - 4.846
     - 0.166
     - -0.555 to -0.155
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_valid``
     - ``u_align_ctrl/state``
     - 1
     - 5.158
     - 0.322
     - -0.319 to -0.319
   * - clk_ref
     - clk_div4
     - ``u_reset_gen/u_div4_sync/stage1``
     - ``u_reset_gen/u_ref_sync/stage2``
     - 1
     - 4.856
     - 0.504
     - -0.453 to -0.453
