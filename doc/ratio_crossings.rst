.. Copied by scripts/crossing_doc.py at commit 88c4ce7 from build/signoff-own/crossings.rst, which the
   crossing check wrote on the layouts of commit f21e7bf. Do not edit. Regenerate after a
   rebuild with make doc-crossings, and add LAYOUT_COMMIT=COMMIT if the layouts were built at
   another commit than the checkout's.

Ratio crossings of rxa_top
==========================

Every path between clk_ref, clk_div2 and clk_div4 in the flat design (both levels, mode func),
grouped by the registers that capture them. Setup slack is at the slow corner and hold
slack is the worst of the corners slow, fast. The clock-arrival difference is the
capture clock's arrival minus the launch clock's at the register pins of the setup paths,
derated as the check takes them and after common-path removal. Scan inputs are left out.
A clock gate's enable is listed as the gate's group (a name that ends in ``_gate/u_cell``). A
gate's clock pin leads its registers by the gate and its own tree, so its arrival difference
is larger by design and is not held to the skew limit, which applies at registers.
The table is written by scripts/signoff/crossing_table.tcl (make crossing-table).
This copy comes from the crossing check among the own checks of rxa_top (make doc-crossings), run at commit 88c4ce7 on the layouts of commit f21e7bf in build/rxa_top/. The check passed with 81 capturing register groups and 0 negative slacks.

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
     - 13.770
     - 0.185
     - -0.316 to -0.208
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/advance``
     - ``u_carrier*/u_farrow_interp/active``
     - 8
     - 13.298
     - 0.257
     - -0.316 to -0.203
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/below_count``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/underflow``
     - 64
     - 11.180
     - 0.306
     - -0.338 to -0.206
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/error``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/measure_tag``, ``u_carrier*/u_farrow_interp/measure_valid``
     - 96
     - 10.728
     - 0.200
     - -0.361 to -0.203
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/error_valid``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/measure_valid``
     - 4
     - 12.148
     - 0.218
     - -0.315 to -0.208
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/forced``
     - ``u_carrier*/u_farrow_interp/active``
     - 4
     - 11.221
     - 0.896
     - -0.315 to -0.207
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/forced_two``
     - ``u_carrier*/u_farrow_interp/active``
     - 4
     - 11.173
     - 0.912
     - -0.315 to -0.207
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/integrator``
     - ``u_carrier*/u_farrow_interp/active``
     - 144
     - 10.733
     - 0.439
     - -0.326 to -0.196
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/locked``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/underflow``
     - 4
     - 11.958
     - 0.314
     - -0.337 to -0.229
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/phase``
     - ``u_carrier*/u_farrow_interp/active``
     - 120
     - 12.914
     - 0.256
     - -0.336 to -0.207
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/rate``
     - ``u_carrier*/u_farrow_interp/active``
     - 128
     - 10.088
     - 0.567
     - -0.319 to -0.196
   * - clk_div2
     - clk_ref
     - ``u_align_ctrl/sample_frame``
     - ``u_carrier*/u_farrow_interp/smp_frame``
     - 4
     - 4.088
     - 0.669
     - -0.217 to 0.087
   * - clk_div2
     - clk_ref
     - ``u_align_ctrl/sample_valid``
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - 4
     - 3.436
     - 0.719
     - -0.218 to 0.007
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/even_q``
     - ``u_carrier*/u_farrow_interp/smp_data``
     - 256
     - 3.677
     - 0.397
     - -0.380 to -0.093
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/odd_q``
     - ``u_carrier*/u_farrow_interp/smp_data``
     - 256
     - 4.856
     - 0.184
     - -0.331 to -0.067
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/write_enable``
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - 16
     - 1.986
     - 0.742
     - -0.215 to 0.052
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/count``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 12
     - 4.749
     - 0.383
     - -0.260 to -0.120
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.frame``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 12
     - 4.180
     - 0.559
     - -0.257 to -0.097
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.sample_i``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 192
     - 3.876
     - 0.436
     - -0.273 to -0.099
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.sample_q``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 192
     - 3.889
     - 0.475
     - -0.272 to -0.099
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.tag``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 168
     - 4.143
     - 0.549
     - -0.273 to -0.097
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.u_entry_gate/u_cell``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 16
     - 3.541
     - 0.491
     - -0.774 to -0.594
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/take_seen``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 4
     - 6.283
     - 0.186
     - -0.256 to -0.118
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/active``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.073
     - 0.471
     - -0.345 to -0.240
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/count``
     - ``u_carrier*/u_rate_loop/advance``
     - 12
     - 12.664
     - 0.430
     - -0.340 to -0.234
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/exists_line``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.886
     - 0.543
     - -0.345 to -0.240
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/mark_line``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.293
     - 0.231
     - -0.345 to -0.240
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_tag``
     - ``u_carrier*/u_rate_loop/advance``
     - 56
     - 12.357
     - 0.216
     - -0.309 to -0.197
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_valid``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.886
     - 0.543
     - -0.345 to -0.240
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/mu_taken``
     - ``u_carrier*/u_rate_loop/phase``
     - 56
     - 14.286
     - 0.128
     - -0.308 to -0.195
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/smp_frame``
     - ``u_carrier*/u_rate_loop/locked``
     - 4
     - 14.245
     - 0.177
     - -0.337 to -0.231
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - ``u_carrier*/u_rate_loop/locked``
     - 4
     - 14.430
     - 0.125
     - -0.337 to -0.231
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_full``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.217
     - 0.222
     - -0.340 to -0.234
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.096
     - 0.470
     - -0.339 to -0.234
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/u_shift_gate/u_cell``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.565
     - 0.656
     - -0.931 to -0.826
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/underflow``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.437
     - 0.375
     - -0.340 to -0.234
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_frame``
     - ``u_carrier*/u_rate_loop/advance``
     - 8
     - 13.136
     - 0.294
     - -0.310 to -0.199
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_i``
     - ``u_carrier*/u_rate_loop/advance``
     - 320
     - 11.069
     - 0.290
     - -0.310 to -0.197
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_q``
     - ``u_carrier*/u_rate_loop/advance``
     - 320
     - 11.149
     - 0.287
     - -0.310 to -0.197
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/carrier``
     - ``u_cfg_port/carrier_enable``
     - 8
     - 4.142
     - 0.396
     - -0.376 to -0.143
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/clear_seen``
     - ``u_cfg_port/lost_clear``, ``u_cfg_port/recovered_clear``
     - 1
     - 6.269
     - 0.131
     - -0.322 to -0.322
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/fill_count``
     - ``u_cfg_port/enable``, ``u_cfg_port/read_delay``
     - 11
     - 3.542
     - 0.116
     - -0.159 to -0.151
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/lane_delay``
     - ``u_cfg_port/g_offset.lane_offset``, ``u_cfg_port/read_delay``
     - 44
     - 2.951
     - 0.178
     - -0.310 to -0.255
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/lost``
     - ``u_cfg_port/enable``, ``u_cfg_port/lost_clear``
     - 4
     - 5.436
     - 0.132
     - -0.410 to -0.371
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/recovered``
     - ``u_cfg_port/recovered_clear``
     - 1
     - 6.291
     - 0.136
     - -0.283 to -0.283
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/set_index``
     - ``u_cfg_port/read_delay``
     - 46
     - 1.112
     - 0.184
     - -0.315 to -0.293
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/state``
     - ``u_cfg_port/enable``
     - 2
     - 5.200
     - 0.270
     - -0.402 to -0.402
   * - clk_div4
     - clk_ref
     - ``u_bank_writer_c*_*/write_enable``
     - ``u_cfg_port/carrier_enable``
     - 16
     - 2.452
     - 0.336
     - -0.352 to -0.157
   * - clk_div4
     - clk_ref
     - ``u_carrier*/u_sample_feeder/flushing``
     - ``u_carrier*/u_carrier_regs/enable``
     - 4
     - 6.499
     - 0.149
     - -0.253 to -0.182
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/active``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.083
     - 0.247
     - -0.444 to -0.306
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/count``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 12
     - 4.713
     - 0.207
     - -0.439 to -0.300
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/exists_line``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 4.908
     - 0.320
     - -0.444 to -0.306
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_tag``
     - ``u_carrier*/u_sample_feeder/g_entry.tag``
     - 56
     - 5.924
     - 0.176
     - -0.433 to -0.252
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_valid``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 4.908
     - 0.320
     - -0.444 to -0.306
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_frame``
     - ``u_carrier*/u_sample_feeder/g_entry.frame``
     - 4
     - 6.084
     - 0.206
     - -0.426 to -0.288
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_full``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.228
     - 0.211
     - -0.438 to -0.300
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_i``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_i``
     - 64
     - 5.846
     - 0.187
     - -0.420 to -0.245
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_q``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_q``
     - 64
     - 5.834
     - 0.196
     - -0.423 to -0.243
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_tag``
     - ``u_carrier*/u_sample_feeder/g_entry.tag``
     - 56
     - 5.803
     - 0.186
     - -0.426 to -0.242
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.323
     - 0.254
     - -0.438 to -0.300
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/u_shift_gate/u_cell``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 4.655
     - 0.565
     - -1.035 to -0.897
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/underflow``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.490
     - 0.234
     - -0.438 to -0.300
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_frame``
     - ``u_carrier*/u_sample_feeder/g_entry.frame``
     - 4
     - 6.007
     - 0.215
     - -0.434 to -0.296
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_i``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_i``
     - 64
     - 5.896
     - 0.201
     - -0.429 to -0.246
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_q``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_q``
     - 64
     - 5.930
     - 0.205
     - -0.429 to -0.247
   * - clk_ref
     - clk_div2
     - ``u_reset_gen/u_div2_sync/stage1``
     - ``u_reset_gen/u_ref_sync/stage2``
     - 1
     - 5.423
     - 0.553
     - -0.221 to -0.221
   * - clk_ref
     - clk_div4
     - ``u_carrier*/u_carrier_regs/cfg_rdata``
     - ``u_carrier*/u_capture_buffer/fill``
     - 36
     - 5.110
     - 0.208
     - -0.353 to -0.273
   * - clk_ref
     - clk_div4
     - ``u_carrier*/u_rate_loop/error``
     - ``u_carrier*/u_rate_loop/expected``
     - 64
     - 2.814
     - 0.197
     - -0.373 to -0.288
   * - clk_ref
     - clk_div4
     - ``u_cfg_port/frame_time_high``
     - ``u_ref_timer/frame_time``
     - 16
     - 5.449
     - 0.328
     - -0.207 to -0.204
   * - clk_ref
     - clk_div4
     - ``u_cfg_port/reply_data``
     - ``u_align_ctrl/carrier``, ``u_align_ctrl/lost``, ``u_align_ctrl/recovered``, and 3 more
     - 32
     - 2.645
     - 0.218
     - -0.535 to -0.232
   * - clk_ref
     - clk_div4
     - ``u_out_stage/drops``
     - ``u_align_ctrl/state``
     - 1
     - 4.726
     - 0.374
     - -0.245 to -0.245
   * - clk_ref
     - clk_div4
     - ``u_out_stage/main_index``
     - ``u_align_ctrl/set_index``
     - 46
     - 4.958
     - 0.219
     - -0.245 to -0.186
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_data``
     - ``u_bank_reader_c*_*/sample``
     - 128
     - 5.091
     - 0.215
     - -0.543 to -0.156
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_frame``
     - ``u_align_ctrl/set_index``, ``u_ref_timer/frame_time``
     - 1
     - 3.943
     - 0.358
     - -0.205 to -0.205
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_valid``
     - ``u_align_ctrl/state``
     - 1
     - 5.548
     - 0.236
     - -0.205 to -0.205
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_data``
     - ``u_bank_reader_c*_*/sample``
     - 128
     - 5.189
     - 0.226
     - -0.539 to -0.153
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_frame``
     - ``u_align_ctrl/set_index``, ``u_ref_timer/frame_time``
     - 1
     - 3.989
     - 0.339
     - -0.192 to -0.192
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_index``
     - ``u_align_ctrl/set_index``
     - 46
     - 5.167
     - 0.245
     - -0.262 to -0.207
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_valid``
     - ``u_align_ctrl/state``
     - 1
     - 5.295
     - 0.292
     - -0.205 to -0.205
   * - clk_ref
     - clk_div4
     - ``u_out_stage/u_drops_gate/u_cell``
     - ``u_align_ctrl/state``
     - 1
     - 4.099
     - 0.750
     - -0.911 to -0.911
   * - clk_ref
     - clk_div4
     - ``u_reset_gen/u_div4_sync/stage1``
     - ``u_reset_gen/u_ref_sync/stage2``
     - 1
     - 4.962
     - 0.532
     - -0.197 to -0.197
