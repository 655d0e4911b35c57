Ratio crossings
===============

Every path between clk_ref, clk_div2 and clk_div4 in the flat design (both levels, mode func),
grouped by the registers that capture them. Setup slack is at the slow corner and hold
slack is the worst of the corners slow, fast. The clock-arrival difference is the
capture clock's arrival minus the launch clock's at the register pins of the setup paths,
derated as the check takes them and after common-path removal. Scan inputs are left out.
The table is written by scripts/signoff/crossing_table.tcl (make crossing-table) and
this copy comes from the routed layouts of commit 2e03047 (top-route-41).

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
     - 13.748
     - 0.191
     - -0.252 to -0.154
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/advance``
     - ``u_carrier*/u_farrow_interp/active``
     - 8
     - 13.020
     - 0.305
     - -0.253 to -0.156
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/below_count``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/underflow``
     - 64
     - 9.300
     - 0.320
     - -0.260 to -0.153
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/error``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/measure_tag``, ``u_carrier*/u_farrow_interp/measure_valid``
     - 96
     - 10.516
     - 0.206
     - -0.254 to -0.151
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/error_valid``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/measure_valid``
     - 4
     - 11.421
     - 0.215
     - -0.254 to -0.156
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/forced``
     - ``u_carrier*/u_farrow_interp/active``
     - 4
     - 10.689
     - 1.135
     - -0.254 to -0.157
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/forced_two``
     - ``u_carrier*/u_farrow_interp/active``
     - 4
     - 10.615
     - 1.137
     - -0.255 to -0.157
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/integrator``
     - ``u_carrier*/u_farrow_interp/active``
     - 144
     - 10.481
     - 0.791
     - -0.276 to -0.154
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/locked``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/underflow``
     - 4
     - 9.401
     - 0.400
     - -0.260 to -0.162
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/phase``
     - ``u_carrier*/u_farrow_interp/active``
     - 120
     - 12.448
     - 0.159
     - -0.259 to -0.153
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/rate``
     - ``u_carrier*/u_farrow_interp/active``
     - 128
     - 9.195
     - 0.594
     - -0.276 to -0.150
   * - clk_div2
     - clk_ref
     - ``u_align_ctrl/sample_frame``
     - ``u_carrier*/u_farrow_interp/smp_frame``
     - 4
     - 5.200
     - 0.428
     - -0.304 to 0.004
   * - clk_div2
     - clk_ref
     - ``u_align_ctrl/sample_valid``
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - 4
     - 3.562
     - 0.726
     - -0.306 to 0.003
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/even_q``
     - ``u_carrier*/u_farrow_interp/smp_data``
     - 256
     - 4.087
     - 0.347
     - -0.452 to -0.101
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/odd_q``
     - ``u_carrier*/u_farrow_interp/smp_data``
     - 256
     - 4.396
     - 0.285
     - -0.422 to -0.084
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/write_enable``
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - 16
     - 4.276
     - 0.349
     - -0.330 to -0.105
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/count``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 12
     - 4.950
     - 0.350
     - -0.445 to -0.342
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/entry_frame``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 16
     - 3.057
     - 0.485
     - -0.413 to -0.335
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/entry_i``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 256
     - 2.726
     - 0.416
     - -0.445 to -0.331
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/entry_q``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 256
     - 2.742
     - 0.422
     - -0.433 to -0.331
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/entry_tag``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 224
     - 3.019
     - 0.504
     - -0.433 to -0.331
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/take_seen``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 4
     - 6.404
     - 0.206
     - -0.445 to -0.380
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/active``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.343
     - 0.653
     - -0.395 to -0.306
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/count``
     - ``u_carrier*/u_rate_loop/advance``
     - 12
     - 12.259
     - 0.659
     - -0.400 to -0.311
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/exists_line``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.085
     - 0.727
     - -0.395 to -0.306
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/mark_line``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.329
     - 0.238
     - -0.392 to -0.304
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_tag``
     - ``u_carrier*/u_rate_loop/advance``
     - 56
     - 11.717
     - 0.440
     - -0.401 to -0.303
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_valid``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.081
     - 0.728
     - -0.395 to -0.306
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/mu_taken``
     - ``u_carrier*/u_rate_loop/phase``
     - 56
     - 14.258
     - 0.164
     - -0.408 to -0.304
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/smp_frame``
     - ``u_carrier*/u_rate_loop/locked``
     - 4
     - 14.138
     - 0.217
     - -0.394 to -0.305
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - ``u_carrier*/u_rate_loop/locked``
     - 4
     - 14.334
     - 0.164
     - -0.393 to -0.304
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_full``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.631
     - 0.281
     - -0.400 to -0.311
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.732
     - 0.555
     - -0.400 to -0.311
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/underflow``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.784
     - 0.528
     - -0.400 to -0.311
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_frame``
     - ``u_carrier*/u_rate_loop/advance``
     - 8
     - 12.256
     - 0.535
     - -0.400 to -0.312
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_i``
     - ``u_carrier*/u_rate_loop/advance``
     - 320
     - 11.775
     - 0.322
     - -0.406 to -0.302
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_q``
     - ``u_carrier*/u_rate_loop/advance``
     - 320
     - 11.767
     - 0.436
     - -0.406 to -0.302
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/carrier``
     - ``u_cfg_port/carrier_enable``
     - 8
     - 3.652
     - 0.383
     - -0.379 to -0.056
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/fill_count``
     - ``u_cfg_port/enable``, ``u_cfg_port/read_delay``
     - 11
     - 4.862
     - 0.256
     - -0.232 to -0.186
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/lane_delay``
     - ``u_cfg_port/offset``, ``u_cfg_port/read_delay``
     - 44
     - 2.824
     - 0.205
     - -0.359 to -0.049
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/recovered``
     - ``u_cfg_port/recovered_clear``
     - 1
     - 6.013
     - 0.292
     - -0.388 to -0.388
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/set_index``
     - ``u_cfg_port/read_delay``
     - 46
     - 0.645
     - 0.284
     - -0.406 to -0.103
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/state``
     - ``u_cfg_port/enable``
     - 2
     - 5.482
     - 0.278
     - -0.272 to -0.230
   * - clk_div4
     - clk_ref
     - ``u_bank_writer_c*_*/write_enable``
     - ``u_cfg_port/carrier_enable``
     - 16
     - 2.721
     - 0.527
     - -0.436 to -0.167
   * - clk_div4
     - clk_ref
     - ``u_carrier*/u_sample_feeder/flushing``
     - ``u_carrier*/u_carrier_regs/enable``
     - 4
     - 6.191
     - 0.272
     - -0.510 to -0.440
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/active``
     - ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.504
     - 0.157
     - -0.164 to -0.108
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/count``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 12
     - 5.268
     - 0.163
     - -0.169 to -0.113
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/exists_line``
     - ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.246
     - 0.231
     - -0.164 to -0.108
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_tag``
     - ``u_carrier*/u_sample_feeder/entry_tag``
     - 56
     - 6.037
     - 0.141
     - -0.225 to -0.123
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_valid``
     - ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.242
     - 0.232
     - -0.164 to -0.108
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_full``
     - ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.792
     - 0.108
     - -0.169 to -0.113
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - ``u_carrier*/u_sample_feeder/count``
     - 4
     - 5.372
     - 0.197
     - -0.169 to -0.114
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/underflow``
     - ``u_carrier*/u_sample_feeder/count``
     - 4
     - 5.937
     - 0.200
     - -0.170 to -0.114
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_frame``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/entry_frame``, ``u_carrier*/u_sample_feeder/flushing``
     - 12
     - 4.695
     - 0.109
     - -0.219 to -0.114
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_i``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/entry_i``, ``u_carrier*/u_sample_feeder/flushing``
     - 384
     - 4.718
     - 0.092
     - -0.217 to -0.104
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_q``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/entry_q``, ``u_carrier*/u_sample_feeder/flushing``
     - 384
     - 4.681
     - 0.098
     - -0.220 to -0.105
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_tag``
     - ``u_carrier*/u_sample_feeder/entry_tag``
     - 56
     - 6.272
     - 0.096
     - -0.225 to -0.124
   * - clk_ref
     - clk_div2
     - ``u_reset_gen/u_div2_sync/stage1``
     - ``u_reset_gen/u_ref_sync/stage2``
     - 1
     - 5.144
     - 0.600
     - -0.406 to -0.406
   * - clk_ref
     - clk_div4
     - ``u_carrier*/u_carrier_regs/cfg_rdata``
     - ``u_carrier*/u_capture_buffer/fill``
     - 36
     - 5.348
     - 0.109
     - -0.173 to -0.053
   * - clk_ref
     - clk_div4
     - ``u_carrier*/u_rate_loop/error``
     - ``u_carrier*/u_rate_loop/expected``
     - 64
     - 3.077
     - 0.135
     - -0.143 to -0.060
   * - clk_ref
     - clk_div4
     - ``u_cfg_port/frame_time_high``
     - ``u_ref_timer/frame_time``
     - 16
     - 5.433
     - 0.131
     - -0.210 to -0.149
   * - clk_ref
     - clk_div4
     - ``u_cfg_port/reply_data``
     - ``u_align_ctrl/carrier``, ``u_align_ctrl/recovered``, ``u_align_ctrl/sample_valid``, and 2 more
     - 32
     - 3.851
     - 0.238
     - -0.564 to -0.193
   * - clk_ref
     - clk_div4
     - ``u_out_stage/drops``
     - ``u_align_ctrl/state``
     - 32
     - 3.662
     - 0.361
     - -0.376 to -0.344
   * - clk_ref
     - clk_div4
     - ``u_out_stage/main_index``
     - ``u_align_ctrl/set_index``
     - 46
     - 4.760
     - 0.174
     - -0.507 to -0.175
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_data``
     - ``u_bank_reader_c*_*/sample``
     - 128
     - 4.327
     - 0.284
     - -0.421 to -0.150
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_frame``
     - ``u_align_ctrl/set_index``, ``u_ref_timer/frame_seen``
     - 1
     - 3.572
     - 0.379
     - -0.511 to -0.511
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_valid``
     - ``u_align_ctrl/state``
     - 1
     - 5.432
     - 0.279
     - -0.368 to -0.368
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_data``
     - ``u_bank_reader_c*_*/sample``
     - 128
     - 4.698
     - 0.180
     - -0.421 to -0.150
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_frame``
     - ``u_align_ctrl/set_index``, ``u_ref_timer/frame_seen``
     - 1
     - 3.555
     - 0.377
     - -0.511 to -0.511
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_index``
     - ``u_align_ctrl/set_index``
     - 46
     - 5.061
     - 0.166
     - -0.507 to -0.157
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_valid``
     - ``u_align_ctrl/state``
     - 1
     - 5.370
     - 0.264
     - -0.343 to -0.343
   * - clk_ref
     - clk_div4
     - ``u_reset_gen/u_div4_sync/stage1``
     - ``u_reset_gen/u_ref_sync/stage2``
     - 1
     - 4.642
     - 0.593
     - -0.428 to -0.428
