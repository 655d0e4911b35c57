Ratio crossings
===============

Every path between clk_ref, clk_div2 and clk_div4 in the flat design (both levels, mode func),
grouped by the registers that capture them. Setup slack is at the slow corner and hold
slack is the worst of the corners slow, fast. The clock-arrival difference is the
capture clock's arrival minus the launch clock's at the register pins of the setup paths,
derated as the check takes them and after common-path removal. Scan inputs are left out.
The table is written by scripts/signoff/crossing_table.tcl (make crossing-table) and
this copy comes from the routed layouts of commit 09a3edd.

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
     - 13.570
     - 0.261
     - -0.430 to -0.398
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/advance``
     - ``u_carrier*/u_farrow_interp/active``
     - 8
     - 12.842
     - 0.374
     - -0.432 to -0.399
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/below_count``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/underflow``
     - 64
     - 9.122
     - 0.389
     - -0.439 to -0.396
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/error``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/measure_tag``, ``u_carrier*/u_farrow_interp/measure_valid``
     - 96
     - 10.338
     - 0.275
     - -0.433 to -0.394
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/error_valid``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/measure_valid``
     - 4
     - 11.243
     - 0.284
     - -0.432 to -0.399
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/forced``
     - ``u_carrier*/u_farrow_interp/active``
     - 4
     - 10.510
     - 1.204
     - -0.433 to -0.400
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/forced_two``
     - ``u_carrier*/u_farrow_interp/active``
     - 4
     - 10.437
     - 1.206
     - -0.433 to -0.400
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/integrator``
     - ``u_carrier*/u_farrow_interp/active``
     - 144
     - 10.303
     - 0.860
     - -0.454 to -0.398
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/locked``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/underflow``
     - 4
     - 9.223
     - 0.469
     - -0.438 to -0.406
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/phase``
     - ``u_carrier*/u_farrow_interp/active``
     - 120
     - 12.270
     - 0.228
     - -0.437 to -0.396
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/rate``
     - ``u_carrier*/u_farrow_interp/active``
     - 128
     - 9.017
     - 0.663
     - -0.454 to -0.394
   * - clk_div2
     - clk_ref
     - ``u_align_ctrl/sample_frame``
     - ``u_carrier*/u_farrow_interp/smp_frame``
     - 4
     - 5.099
     - 0.560
     - -0.357 to -0.128
   * - clk_div2
     - clk_ref
     - ``u_align_ctrl/sample_valid``
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - 4
     - 4.294
     - 0.738
     - -0.393 to -0.130
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/even_q``
     - ``u_carrier*/u_farrow_interp/smp_data``
     - 256
     - 3.971
     - 0.322
     - -0.372 to -0.151
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/odd_q``
     - ``u_carrier*/u_farrow_interp/smp_data``
     - 256
     - 4.351
     - 0.293
     - -0.404 to -0.127
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/write_enable``
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - 16
     - 4.565
     - 0.426
     - -0.389 to -0.149
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/count``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 12
     - 4.939
     - 0.290
     - -0.456 to -0.215
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/entry_frame``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 16
     - 3.046
     - 0.425
     - -0.423 to -0.207
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/entry_i``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 256
     - 2.715
     - 0.357
     - -0.455 to -0.203
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/entry_q``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 256
     - 2.731
     - 0.362
     - -0.443 to -0.204
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/entry_tag``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 224
     - 3.009
     - 0.445
     - -0.444 to -0.203
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/take_seen``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 4
     - 6.394
     - 0.147
     - -0.456 to -0.253
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/active``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.530
     - 0.568
     - -0.208 to -0.171
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/count``
     - ``u_carrier*/u_rate_loop/advance``
     - 12
     - 12.446
     - 0.574
     - -0.213 to -0.176
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/exists_line``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.272
     - 0.643
     - -0.208 to -0.171
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/mark_line``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.516
     - 0.154
     - -0.205 to -0.169
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_tag``
     - ``u_carrier*/u_rate_loop/advance``
     - 56
     - 11.904
     - 0.356
     - -0.214 to -0.169
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_valid``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.268
     - 0.644
     - -0.208 to -0.171
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/mu_taken``
     - ``u_carrier*/u_rate_loop/phase``
     - 56
     - 14.445
     - 0.080
     - -0.221 to -0.170
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/smp_frame``
     - ``u_carrier*/u_rate_loop/locked``
     - 4
     - 14.325
     - 0.132
     - -0.207 to -0.171
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - ``u_carrier*/u_rate_loop/locked``
     - 4
     - 14.521
     - 0.079
     - -0.206 to -0.170
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_full``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.818
     - 0.197
     - -0.213 to -0.176
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.919
     - 0.471
     - -0.213 to -0.176
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/underflow``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.971
     - 0.443
     - -0.213 to -0.177
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_frame``
     - ``u_carrier*/u_rate_loop/advance``
     - 8
     - 12.443
     - 0.451
     - -0.213 to -0.177
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_i``
     - ``u_carrier*/u_rate_loop/advance``
     - 320
     - 11.962
     - 0.238
     - -0.219 to -0.167
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_q``
     - ``u_carrier*/u_rate_loop/advance``
     - 320
     - 11.954
     - 0.352
     - -0.219 to -0.167
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/carrier``
     - ``u_cfg_port/carrier_enable``
     - 8
     - 3.612
     - 0.456
     - -0.508 to -0.372
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/fill_count``
     - ``u_cfg_port/enable``, ``u_cfg_port/read_delay``
     - 11
     - 4.537
     - 0.313
     - -0.398 to -0.395
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/lane_delay``
     - ``u_cfg_port/offset``, ``u_cfg_port/read_delay``
     - 44
     - 3.158
     - 0.275
     - -0.560 to -0.501
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/recovered``
     - ``u_cfg_port/recovered_clear``
     - 1
     - 6.002
     - 0.300
     - -0.418 to -0.418
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/set_index``
     - ``u_cfg_port/read_delay``
     - 46
     - 0.488
     - 0.325
     - -0.557 to -0.431
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/state``
     - ``u_cfg_port/enable``
     - 2
     - 5.155
     - 0.319
     - -0.430 to -0.395
   * - clk_div4
     - clk_ref
     - ``u_bank_writer_c*_*/write_enable``
     - ``u_cfg_port/carrier_enable``
     - 16
     - 2.675
     - 0.448
     - -0.566 to -0.245
   * - clk_div4
     - clk_ref
     - ``u_carrier*/u_sample_feeder/flushing``
     - ``u_carrier*/u_carrier_regs/enable``
     - 4
     - 6.388
     - 0.139
     - -0.314 to -0.118
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/active``
     - ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.328
     - 0.124
     - -0.340 to -0.144
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/count``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 12
     - 5.091
     - 0.130
     - -0.346 to -0.150
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/exists_line``
     - ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.069
     - 0.198
     - -0.340 to -0.145
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_tag``
     - ``u_carrier*/u_sample_feeder/entry_tag``
     - 56
     - 5.860
     - 0.108
     - -0.401 to -0.159
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_valid``
     - ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.065
     - 0.199
     - -0.340 to -0.145
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_full``
     - ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.616
     - 0.075
     - -0.345 to -0.150
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - ``u_carrier*/u_sample_feeder/count``
     - 4
     - 5.196
     - 0.164
     - -0.346 to -0.150
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/underflow``
     - ``u_carrier*/u_sample_feeder/count``
     - 4
     - 5.761
     - 0.167
     - -0.346 to -0.150
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_frame``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/entry_frame``, ``u_carrier*/u_sample_feeder/flushing``
     - 12
     - 4.519
     - 0.076
     - -0.395 to -0.151
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_i``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/entry_i``, ``u_carrier*/u_sample_feeder/flushing``
     - 384
     - 4.541
     - 0.059
     - -0.393 to -0.141
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_q``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/entry_q``, ``u_carrier*/u_sample_feeder/flushing``
     - 384
     - 4.504
     - 0.065
     - -0.396 to -0.141
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_tag``
     - ``u_carrier*/u_sample_feeder/entry_tag``
     - 56
     - 6.096
     - 0.063
     - -0.401 to -0.160
   * - clk_ref
     - clk_div2
     - ``u_reset_gen/u_div2_sync/stage1``
     - ``u_reset_gen/u_ref_sync/stage2``
     - 1
     - 4.278
     - 0.849
     - -0.343 to -0.343
   * - clk_ref
     - clk_div4
     - ``u_carrier*/u_carrier_regs/cfg_rdata``
     - ``u_carrier*/u_capture_buffer/fill``
     - 36
     - 5.034
     - 0.188
     - -0.487 to -0.255
   * - clk_ref
     - clk_div4
     - ``u_carrier*/u_rate_loop/error``
     - ``u_carrier*/u_rate_loop/expected``
     - 64
     - 2.763
     - 0.214
     - -0.458 to -0.263
   * - clk_ref
     - clk_div4
     - ``u_cfg_port/frame_time_high``
     - ``u_ref_timer/frame_time``
     - 16
     - 5.009
     - 0.284
     - -0.295 to -0.184
   * - clk_ref
     - clk_div4
     - ``u_cfg_port/reply_data``
     - ``u_align_ctrl/carrier``, ``u_align_ctrl/recovered``, ``u_align_ctrl/sample_valid``, and 2 more
     - 32
     - 3.754
     - 0.275
     - -0.248 to -0.084
   * - clk_ref
     - clk_div4
     - ``u_out_stage/drops``
     - ``u_align_ctrl/state``
     - 32
     - 3.653
     - 0.307
     - -0.191 to -0.114
   * - clk_ref
     - clk_div4
     - ``u_out_stage/main_index``
     - ``u_align_ctrl/set_index``
     - 46
     - 4.725
     - 0.287
     - -0.273 to -0.087
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_data``
     - ``u_bank_reader_c*_*/sample``
     - 128
     - 4.415
     - 0.243
     - -0.381 to -0.089
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_frame``
     - ``u_ref_timer/frame_seen``, ``u_ref_timer/frame_time``
     - 1
     - 3.661
     - 0.362
     - -0.288 to -0.288
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_valid``
     - ``u_align_ctrl/state``
     - 1
     - 5.262
     - 0.329
     - -0.130 to -0.130
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_data``
     - ``u_bank_reader_c*_*/sample``
     - 128
     - 4.746
     - 0.228
     - -0.378 to -0.109
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_frame``
     - ``u_ref_timer/frame_seen``, ``u_ref_timer/frame_time``
     - 1
     - 3.671
     - 0.355
     - -0.288 to -0.288
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_index``
     - ``u_align_ctrl/set_index``
     - 46
     - 5.033
     - 0.278
     - -0.284 to -0.087
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_valid``
     - ``u_align_ctrl/state``
     - 1
     - 5.135
     - 0.341
     - -0.164 to -0.164
   * - clk_ref
     - clk_div4
     - ``u_reset_gen/u_div4_sync/stage1``
     - ``u_reset_gen/u_ref_sync/stage2``
     - 1
     - 3.862
     - 0.844
     - -0.277 to -0.277
