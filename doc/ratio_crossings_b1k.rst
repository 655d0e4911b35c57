.. Copied by scripts/crossing_doc.py at commit 88c4ce7 from build/signoff-own-b1k/crossings.rst, which the
   crossing check wrote on the layouts of commit f21e7bf. Do not edit. Regenerate after a
   rebuild with make doc-crossings-b1k, and add LAYOUT_COMMIT=COMMIT if the layouts were built at
   another commit than the checkout's.

Ratio crossings of rxa_top_b1k
==============================

Every path between clk_ref, clk_div2 and clk_div4 in the flat design (both levels, mode func),
grouped by the registers that capture them. Setup slack is at the slow corner and hold
slack is the worst of the corners slow, fast. The clock-arrival difference is the
capture clock's arrival minus the launch clock's at the register pins of the setup paths,
derated as the check takes them and after common-path removal. Scan inputs are left out.
A clock gate's enable is listed as the gate's group (a name that ends in ``_gate/u_cell``). A
gate's clock pin leads its registers by the gate and its own tree, so its arrival difference
is larger by design and is not held to the skew limit, which applies at registers.
The table is written by scripts/signoff/crossing_table.tcl (make crossing-table).
This copy comes from the crossing check among the own checks of rxa_top_b1k (make doc-crossings-b1k), run at commit 88c4ce7 on the layouts of commit f21e7bf in build/rxa_top_b1k. The check passed with 81 capturing register groups and 0 negative slacks.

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
     - 13.724
     - 0.228
     - -0.362 to -0.258
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/advance``
     - ``u_carrier*/u_farrow_interp/active``
     - 8
     - 13.252
     - 0.300
     - -0.362 to -0.254
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/below_count``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/underflow``
     - 64
     - 11.134
     - 0.349
     - -0.384 to -0.257
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/error``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/measure_tag``, ``u_carrier*/u_farrow_interp/measure_valid``
     - 96
     - 10.681
     - 0.244
     - -0.407 to -0.253
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/error_valid``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/measure_valid``
     - 4
     - 12.102
     - 0.261
     - -0.362 to -0.258
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/forced``
     - ``u_carrier*/u_farrow_interp/active``
     - 4
     - 11.175
     - 0.939
     - -0.361 to -0.257
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/forced_two``
     - ``u_carrier*/u_farrow_interp/active``
     - 4
     - 11.127
     - 0.955
     - -0.361 to -0.258
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/integrator``
     - ``u_carrier*/u_farrow_interp/active``
     - 144
     - 10.687
     - 0.482
     - -0.372 to -0.246
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/locked``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/underflow``
     - 4
     - 11.912
     - 0.357
     - -0.383 to -0.280
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/phase``
     - ``u_carrier*/u_farrow_interp/active``
     - 120
     - 12.868
     - 0.300
     - -0.382 to -0.257
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/rate``
     - ``u_carrier*/u_farrow_interp/active``
     - 128
     - 10.042
     - 0.610
     - -0.365 to -0.246
   * - clk_div2
     - clk_ref
     - ``u_align_ctrl/sample_frame``
     - ``u_carrier*/u_farrow_interp/smp_frame``
     - 4
     - 4.239
     - 0.461
     - -0.205 to -0.128
   * - clk_div2
     - clk_ref
     - ``u_align_ctrl/sample_valid``
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - 4
     - 3.840
     - 0.441
     - -0.229 to -0.131
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/count``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 12
     - 4.621
     - 0.474
     - -0.389 to -0.351
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.frame``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 12
     - 4.052
     - 0.650
     - -0.386 to -0.328
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.sample_i``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 192
     - 3.747
     - 0.527
     - -0.401 to -0.330
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.sample_q``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 192
     - 3.761
     - 0.565
     - -0.401 to -0.330
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.tag``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 168
     - 4.014
     - 0.640
     - -0.402 to -0.328
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.u_entry_gate/u_cell``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 16
     - 3.412
     - 0.582
     - -0.903 to -0.825
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/take_seen``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 4
     - 6.154
     - 0.277
     - -0.384 to -0.349
   * - clk_div2
     - clk_ref
     - ``u_store_c*/even_q``
     - ``u_carrier*/u_farrow_interp/smp_data``
     - 128
     - 5.150
     - 0.309
     - -0.369 to -0.226
   * - clk_div2
     - clk_ref
     - ``u_store_c*/odd_q``
     - ``u_carrier*/u_farrow_interp/smp_data``
     - 128
     - 5.240
     - 0.273
     - -0.356 to -0.202
   * - clk_div2
     - clk_ref
     - ``u_store_c*/write_enable``
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - 4
     - 3.377
     - 0.433
     - -0.182 to -0.111
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/active``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.158
     - 0.444
     - -0.260 to -0.150
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/count``
     - ``u_carrier*/u_rate_loop/advance``
     - 12
     - 12.749
     - 0.403
     - -0.255 to -0.144
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/exists_line``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.971
     - 0.517
     - -0.260 to -0.150
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/mark_line``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.378
     - 0.204
     - -0.260 to -0.150
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_tag``
     - ``u_carrier*/u_rate_loop/advance``
     - 56
     - 12.442
     - 0.189
     - -0.223 to -0.107
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_valid``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.972
     - 0.516
     - -0.260 to -0.150
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/mu_taken``
     - ``u_carrier*/u_rate_loop/phase``
     - 56
     - 14.372
     - 0.101
     - -0.222 to -0.106
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/smp_frame``
     - ``u_carrier*/u_rate_loop/locked``
     - 4
     - 14.330
     - 0.150
     - -0.251 to -0.141
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - ``u_carrier*/u_rate_loop/locked``
     - 4
     - 14.515
     - 0.098
     - -0.251 to -0.141
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_full``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.302
     - 0.195
     - -0.254 to -0.144
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.181
     - 0.443
     - -0.254 to -0.144
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/u_shift_gate/u_cell``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.651
     - 0.629
     - -0.846 to -0.736
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/underflow``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.522
     - 0.348
     - -0.254 to -0.144
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_frame``
     - ``u_carrier*/u_rate_loop/advance``
     - 8
     - 13.221
     - 0.267
     - -0.224 to -0.109
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_i``
     - ``u_carrier*/u_rate_loop/advance``
     - 320
     - 11.154
     - 0.263
     - -0.225 to -0.107
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_q``
     - ``u_carrier*/u_rate_loop/advance``
     - 320
     - 11.234
     - 0.260
     - -0.225 to -0.107
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/carrier``
     - ``u_cfg_port/carrier_enable``
     - 8
     - 4.763
     - 0.432
     - -0.416 to -0.318
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/clear_seen``
     - ``u_cfg_port/lost_clear``
     - 1
     - 6.339
     - 0.179
     - -0.412 to -0.412
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/fill_count``
     - ``u_cfg_port/enable``, ``u_cfg_port/read_delay``
     - 11
     - 4.111
     - 0.188
     - -0.412 to -0.318
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/lane_delay``
     - ``u_cfg_port/g_offset.lane_offset``, ``u_cfg_port/read_delay``
     - 44
     - 2.339
     - 0.150
     - -0.250 to -0.233
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/lost``
     - ``u_cfg_port/enable``, ``u_cfg_port/lost_clear``
     - 4
     - 5.112
     - 0.227
     - -0.434 to -0.408
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/recovered``
     - ``u_cfg_port/recovered_clear``
     - 1
     - 6.136
     - 0.269
     - -0.438 to -0.438
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/set_index``
     - ``u_cfg_port/read_delay``
     - 46
     - 1.043
     - 0.199
     - -0.298 to -0.286
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/state``
     - ``u_cfg_port/enable``
     - 2
     - 5.468
     - 0.344
     - -0.426 to -0.409
   * - clk_div4
     - clk_ref
     - ``u_carrier*/u_sample_feeder/flushing``
     - ``u_carrier*/u_carrier_regs/enable``
     - 4
     - 6.399
     - 0.183
     - -0.353 to -0.243
   * - clk_div4
     - clk_ref
     - ``u_store_c*/write_enable``
     - ``u_cfg_port/carrier_enable``
     - 4
     - 5.342
     - 0.430
     - -0.377 to -0.285
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/active``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.367
     - 0.201
     - -0.159 to -0.122
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/count``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 12
     - 4.998
     - 0.160
     - -0.154 to -0.116
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/exists_line``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.193
     - 0.274
     - -0.159 to -0.122
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_tag``
     - ``u_carrier*/u_sample_feeder/g_entry.tag``
     - 56
     - 6.209
     - 0.129
     - -0.149 to -0.068
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_valid``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.193
     - 0.274
     - -0.159 to -0.122
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_frame``
     - ``u_carrier*/u_sample_feeder/g_entry.frame``
     - 4
     - 6.369
     - 0.160
     - -0.141 to -0.104
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_full``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.513
     - 0.165
     - -0.153 to -0.116
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_i``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_i``
     - 64
     - 6.130
     - 0.141
     - -0.136 to -0.061
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_q``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_q``
     - 64
     - 6.119
     - 0.150
     - -0.139 to -0.059
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_tag``
     - ``u_carrier*/u_sample_feeder/g_entry.tag``
     - 56
     - 6.088
     - 0.140
     - -0.141 to -0.058
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.608
     - 0.208
     - -0.153 to -0.116
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/u_shift_gate/u_cell``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 4.940
     - 0.519
     - -0.750 to -0.713
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/underflow``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.775
     - 0.188
     - -0.154 to -0.116
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_frame``
     - ``u_carrier*/u_sample_feeder/g_entry.frame``
     - 4
     - 6.291
     - 0.168
     - -0.149 to -0.112
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_i``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_i``
     - 64
     - 6.180
     - 0.155
     - -0.145 to -0.063
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_q``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_q``
     - 64
     - 6.214
     - 0.158
     - -0.145 to -0.063
   * - clk_ref
     - clk_div2
     - ``u_reset_gen/u_div2_sync/stage1``
     - ``u_reset_gen/u_ref_sync/stage2``
     - 1
     - 4.902
     - 0.653
     - -0.236 to -0.236
   * - clk_ref
     - clk_div4
     - ``u_carrier*/u_carrier_regs/cfg_rdata``
     - ``u_carrier*/u_capture_buffer/fill``
     - 36
     - 5.239
     - 0.190
     - -0.223 to -0.113
   * - clk_ref
     - clk_div4
     - ``u_carrier*/u_rate_loop/error``
     - ``u_carrier*/u_rate_loop/expected``
     - 64
     - 2.944
     - 0.179
     - -0.243 to -0.128
   * - clk_ref
     - clk_div4
     - ``u_cfg_port/frame_time_high``
     - ``u_ref_timer/frame_time``
     - 16
     - 6.051
     - 0.128
     - -0.223 to -0.201
   * - clk_ref
     - clk_div4
     - ``u_cfg_port/reply_data``
     - ``u_align_ctrl/carrier``, ``u_align_ctrl/lost``, ``u_align_ctrl/recovered``, and 3 more
     - 32
     - 3.339
     - 0.197
     - -0.289 to -0.205
   * - clk_ref
     - clk_div4
     - ``u_out_stage/drops``
     - ``u_align_ctrl/state``
     - 1
     - 4.813
     - 0.395
     - -0.213 to -0.213
   * - clk_ref
     - clk_div4
     - ``u_out_stage/main_index``
     - ``u_align_ctrl/set_index``
     - 46
     - 4.900
     - 0.132
     - -0.191 to -0.102
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_data``
     - ``u_store_c*/sample``
     - 128
     - 5.012
     - 0.279
     - -0.601 to -0.528
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_frame``
     - ``u_align_ctrl/set_index``, ``u_ref_timer/frame_seen``
     - 1
     - 3.637
     - 0.230
     - -0.144 to -0.144
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_valid``
     - ``u_align_ctrl/state``
     - 1
     - 5.529
     - 0.238
     - -0.153 to -0.153
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_data``
     - ``u_store_c*/sample``
     - 128
     - 5.458
     - 0.126
     - -0.538 to -0.477
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_frame``
     - ``u_align_ctrl/set_index``, ``u_ref_timer/frame_seen``
     - 1
     - 3.689
     - 0.216
     - -0.143 to -0.143
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_index``
     - ``u_align_ctrl/set_index``
     - 46
     - 5.564
     - 0.128
     - -0.252 to -0.136
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_valid``
     - ``u_align_ctrl/state``
     - 1
     - 5.425
     - 0.220
     - -0.153 to -0.153
   * - clk_ref
     - clk_div4
     - ``u_out_stage/u_drops_gate/u_cell``
     - ``u_align_ctrl/state``
     - 1
     - 4.175
     - 0.756
     - -0.965 to -0.965
   * - clk_ref
     - clk_div4
     - ``u_reset_gen/u_div4_sync/stage1``
     - ``u_reset_gen/u_ref_sync/stage2``
     - 1
     - 4.448
     - 0.632
     - -0.202 to -0.202
