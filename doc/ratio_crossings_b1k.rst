.. Copied by scripts/crossing_doc.py at commit 3137a4a from build/signoff-own-b1k/crossings.rst, which the
   crossing check wrote on the layouts of commit b253122. Do not edit. Regenerate after a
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
This copy comes from the crossing check among the own checks of rxa_top_b1k (make doc-crossings-b1k), run at commit 3137a4a on the layouts of commit b253122 in build/rxa_top_b1k. The check passed with 81 capturing register groups and 0 negative slacks.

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
     - 13.725
     - 0.246
     - -0.360 to -0.275
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/advance``
     - ``u_carrier*/u_farrow_interp/active``
     - 8
     - 13.254
     - 0.318
     - -0.360 to -0.270
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/below_count``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/underflow``
     - 64
     - 11.135
     - 0.367
     - -0.382 to -0.273
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/error``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/measure_tag``, ``u_carrier*/u_farrow_interp/measure_valid``
     - 96
     - 10.683
     - 0.261
     - -0.405 to -0.270
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/error_valid``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/measure_valid``
     - 4
     - 12.103
     - 0.279
     - -0.360 to -0.275
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/forced``
     - ``u_carrier*/u_farrow_interp/active``
     - 4
     - 11.177
     - 0.957
     - -0.359 to -0.274
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/forced_two``
     - ``u_carrier*/u_farrow_interp/active``
     - 4
     - 11.128
     - 0.973
     - -0.360 to -0.274
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/integrator``
     - ``u_carrier*/u_farrow_interp/active``
     - 144
     - 10.688
     - 0.499
     - -0.371 to -0.263
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/locked``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/underflow``
     - 4
     - 11.914
     - 0.375
     - -0.382 to -0.296
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/phase``
     - ``u_carrier*/u_farrow_interp/active``
     - 120
     - 12.870
     - 0.317
     - -0.381 to -0.274
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/rate``
     - ``u_carrier*/u_farrow_interp/active``
     - 128
     - 10.044
     - 0.627
     - -0.364 to -0.263
   * - clk_div2
     - clk_ref
     - ``u_align_ctrl/sample_frame``
     - ``u_carrier*/u_farrow_interp/smp_frame``
     - 4
     - 4.176
     - 0.458
     - -0.239 to -0.132
   * - clk_div2
     - clk_ref
     - ``u_align_ctrl/sample_valid``
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - 4
     - 4.031
     - 0.437
     - -0.264 to -0.132
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/count``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 12
     - 4.612
     - 0.472
     - -0.397 to -0.345
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.frame``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 12
     - 4.043
     - 0.649
     - -0.394 to -0.322
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.sample_i``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 192
     - 3.738
     - 0.525
     - -0.410 to -0.324
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.sample_q``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 192
     - 3.752
     - 0.564
     - -0.410 to -0.324
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.tag``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 168
     - 4.005
     - 0.639
     - -0.410 to -0.322
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.u_entry_gate/u_cell``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 16
     - 3.403
     - 0.580
     - -0.912 to -0.819
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/take_seen``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 4
     - 6.145
     - 0.275
     - -0.393 to -0.343
   * - clk_div2
     - clk_ref
     - ``u_store_c*/even_q``
     - ``u_carrier*/u_farrow_interp/smp_data``
     - 128
     - 5.203
     - 0.307
     - -0.382 to -0.246
   * - clk_div2
     - clk_ref
     - ``u_store_c*/odd_q``
     - ``u_carrier*/u_farrow_interp/smp_data``
     - 128
     - 5.210
     - 0.286
     - -0.367 to -0.215
   * - clk_div2
     - clk_ref
     - ``u_store_c*/write_enable``
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - 4
     - 3.547
     - 0.429
     - -0.207 to -0.122
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/active``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.176
     - 0.440
     - -0.242 to -0.154
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/count``
     - ``u_carrier*/u_rate_loop/advance``
     - 12
     - 12.767
     - 0.399
     - -0.237 to -0.148
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/exists_line``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.989
     - 0.512
     - -0.242 to -0.153
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/mark_line``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.396
     - 0.200
     - -0.242 to -0.153
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_tag``
     - ``u_carrier*/u_rate_loop/advance``
     - 56
     - 12.460
     - 0.185
     - -0.206 to -0.111
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_valid``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.989
     - 0.512
     - -0.242 to -0.153
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/mu_taken``
     - ``u_carrier*/u_rate_loop/phase``
     - 56
     - 14.389
     - 0.096
     - -0.205 to -0.109
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/smp_frame``
     - ``u_carrier*/u_rate_loop/locked``
     - 4
     - 14.348
     - 0.146
     - -0.234 to -0.145
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - ``u_carrier*/u_rate_loop/locked``
     - 4
     - 14.533
     - 0.094
     - -0.234 to -0.145
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_full``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.320
     - 0.191
     - -0.236 to -0.148
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.199
     - 0.439
     - -0.236 to -0.147
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/u_shift_gate/u_cell``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.669
     - 0.625
     - -0.828 to -0.739
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/underflow``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.540
     - 0.344
     - -0.236 to -0.148
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_frame``
     - ``u_carrier*/u_rate_loop/advance``
     - 8
     - 13.239
     - 0.263
     - -0.207 to -0.113
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_i``
     - ``u_carrier*/u_rate_loop/advance``
     - 320
     - 11.172
     - 0.259
     - -0.207 to -0.110
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_q``
     - ``u_carrier*/u_rate_loop/advance``
     - 320
     - 11.252
     - 0.256
     - -0.207 to -0.110
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/carrier``
     - ``u_cfg_port/carrier_enable``
     - 8
     - 4.624
     - 0.428
     - -0.413 to -0.294
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/clear_seen``
     - ``u_cfg_port/lost_clear``
     - 1
     - 6.355
     - 0.167
     - -0.401 to -0.401
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/fill_count``
     - ``u_cfg_port/enable``, ``u_cfg_port/read_delay``
     - 11
     - 4.102
     - 0.213
     - -0.404 to -0.317
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/lane_delay``
     - ``u_cfg_port/g_offset.lane_offset``, ``u_cfg_port/read_delay``
     - 44
     - 2.270
     - 0.179
     - -0.284 to -0.260
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/lost``
     - ``u_cfg_port/enable``, ``u_cfg_port/lost_clear``
     - 4
     - 5.157
     - 0.216
     - -0.435 to -0.396
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/recovered``
     - ``u_cfg_port/recovered_clear``
     - 1
     - 6.139
     - 0.256
     - -0.439 to -0.439
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/set_index``
     - ``u_cfg_port/read_delay``
     - 46
     - 0.542
     - 0.209
     - -0.336 to -0.316
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/state``
     - ``u_cfg_port/enable``
     - 2
     - 5.463
     - 0.321
     - -0.424 to -0.403
   * - clk_div4
     - clk_ref
     - ``u_carrier*/u_sample_feeder/flushing``
     - ``u_carrier*/u_carrier_regs/enable``
     - 4
     - 6.399
     - 0.188
     - -0.352 to -0.259
   * - clk_div4
     - clk_ref
     - ``u_store_c*/write_enable``
     - ``u_cfg_port/carrier_enable``
     - 4
     - 5.309
     - 0.387
     - -0.365 to -0.291
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/active``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.360
     - 0.196
     - -0.166 to -0.121
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/count``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 12
     - 4.990
     - 0.156
     - -0.162 to -0.115
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/exists_line``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.185
     - 0.269
     - -0.166 to -0.121
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_tag``
     - ``u_carrier*/u_sample_feeder/g_entry.tag``
     - 56
     - 6.202
     - 0.125
     - -0.156 to -0.067
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_valid``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.185
     - 0.269
     - -0.166 to -0.121
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_frame``
     - ``u_carrier*/u_sample_feeder/g_entry.frame``
     - 4
     - 6.361
     - 0.155
     - -0.149 to -0.103
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_full``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.506
     - 0.160
     - -0.161 to -0.115
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_i``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_i``
     - 64
     - 6.123
     - 0.136
     - -0.143 to -0.060
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_q``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_q``
     - 64
     - 6.112
     - 0.145
     - -0.146 to -0.058
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_tag``
     - ``u_carrier*/u_sample_feeder/g_entry.tag``
     - 56
     - 6.080
     - 0.135
     - -0.149 to -0.058
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.600
     - 0.203
     - -0.161 to -0.115
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/u_shift_gate/u_cell``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 4.932
     - 0.514
     - -0.758 to -0.712
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/underflow``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.767
     - 0.183
     - -0.161 to -0.115
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_frame``
     - ``u_carrier*/u_sample_feeder/g_entry.frame``
     - 4
     - 6.284
     - 0.164
     - -0.157 to -0.111
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_i``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_i``
     - 64
     - 6.173
     - 0.150
     - -0.152 to -0.062
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_q``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_q``
     - 64
     - 6.207
     - 0.154
     - -0.152 to -0.062
   * - clk_ref
     - clk_div2
     - ``u_reset_gen/u_div2_sync/stage1``
     - ``u_reset_gen/u_ref_sync/stage2``
     - 1
     - 4.960
     - 0.621
     - -0.219 to -0.219
   * - clk_ref
     - clk_div4
     - ``u_carrier*/u_carrier_regs/cfg_rdata``
     - ``u_carrier*/u_capture_buffer/fill``
     - 36
     - 5.255
     - 0.198
     - -0.207 to -0.114
   * - clk_ref
     - clk_div4
     - ``u_carrier*/u_rate_loop/error``
     - ``u_carrier*/u_rate_loop/expected``
     - 64
     - 2.959
     - 0.187
     - -0.228 to -0.129
   * - clk_ref
     - clk_div4
     - ``u_cfg_port/frame_time_high``
     - ``u_ref_timer/frame_time``
     - 16
     - 5.868
     - 0.199
     - -0.201 to -0.182
   * - clk_ref
     - clk_div4
     - ``u_cfg_port/reply_data``
     - ``u_align_ctrl/carrier``, ``u_align_ctrl/lost``, ``u_align_ctrl/recovered``, and 3 more
     - 32
     - 3.200
     - 0.185
     - -0.277 to -0.162
   * - clk_ref
     - clk_div4
     - ``u_out_stage/drops``
     - ``u_align_ctrl/state``
     - 1
     - 4.660
     - 0.472
     - -0.213 to -0.213
   * - clk_ref
     - clk_div4
     - ``u_out_stage/main_index``
     - ``u_align_ctrl/set_index``
     - 46
     - 4.991
     - 0.169
     - -0.184 to -0.118
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_data``
     - ``u_store_c*/sample``
     - 128
     - 5.204
     - 0.158
     - -0.258 to -0.085
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_frame``
     - ``u_align_ctrl/set_index``, ``u_ref_timer/frame_seen``
     - 1
     - 3.697
     - 0.237
     - -0.158 to -0.158
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_valid``
     - ``u_align_ctrl/state``
     - 1
     - 5.558
     - 0.251
     - -0.169 to -0.169
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_data``
     - ``u_store_c*/sample``
     - 128
     - 5.506
     - 0.177
     - -0.249 to -0.085
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_frame``
     - ``u_align_ctrl/set_index``, ``u_ref_timer/frame_seen``
     - 1
     - 3.739
     - 0.227
     - -0.157 to -0.157
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_index``
     - ``u_align_ctrl/set_index``
     - 46
     - 5.618
     - 0.181
     - -0.258 to -0.173
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_valid``
     - ``u_align_ctrl/state``
     - 1
     - 5.452
     - 0.234
     - -0.169 to -0.169
   * - clk_ref
     - clk_div4
     - ``u_out_stage/u_drops_gate/u_cell``
     - ``u_align_ctrl/state``
     - 1
     - 4.249
     - 0.736
     - -0.956 to -0.956
   * - clk_ref
     - clk_div4
     - ``u_reset_gen/u_div4_sync/stage1``
     - ``u_reset_gen/u_ref_sync/stage2``
     - 1
     - 4.471
     - 0.636
     - -0.218 to -0.218
