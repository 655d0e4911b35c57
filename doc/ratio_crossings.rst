Ratio crossings
===============

Every path between clk_ref, clk_div2 and clk_div4 in the flat design (both levels, mode func),
grouped by the registers that capture them. Setup slack is at the slow corner and hold
slack is the worst of the corners slow, fast. The clock-arrival difference is the
capture clock's arrival minus the launch clock's at the register pins of the setup paths,
derated as the check takes them and after common-path removal. Scan inputs are left out.
The table is written by scripts/signoff/crossing_table.tcl (make crossing-table) and
this copy comes from the routed layouts of commit 0a29b6a (top-route-48).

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
     - 13.673
     - 0.221
     - -0.226 to -0.159
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/advance``
     - ``u_carrier*/u_farrow_interp/active``
     - 8
     - 13.046
     - 0.297
     - -0.228 to -0.160
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/below_count``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/underflow``
     - 64
     - 9.325
     - 0.311
     - -0.234 to -0.157
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/error``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/measure_tag``, ``u_carrier*/u_farrow_interp/measure_valid``
     - 96
     - 10.541
     - 0.198
     - -0.228 to -0.155
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/error_valid``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/measure_valid``
     - 4
     - 11.447
     - 0.207
     - -0.228 to -0.160
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/forced``
     - ``u_carrier*/u_farrow_interp/active``
     - 4
     - 10.714
     - 1.127
     - -0.228 to -0.161
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/forced_two``
     - ``u_carrier*/u_farrow_interp/active``
     - 4
     - 10.641
     - 1.129
     - -0.229 to -0.161
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/integrator``
     - ``u_carrier*/u_farrow_interp/active``
     - 144
     - 10.507
     - 0.782
     - -0.250 to -0.159
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/locked``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/underflow``
     - 4
     - 9.426
     - 0.390
     - -0.234 to -0.167
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/phase``
     - ``u_carrier*/u_farrow_interp/active``
     - 120
     - 12.464
     - 0.151
     - -0.233 to -0.157
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/rate``
     - ``u_carrier*/u_farrow_interp/active``
     - 128
     - 9.222
     - 0.586
     - -0.250 to -0.155
   * - clk_div2
     - clk_ref
     - ``u_align_ctrl/sample_frame``
     - ``u_carrier*/u_farrow_interp/smp_frame``
     - 4
     - 4.501
     - 0.495
     - -0.245 to -0.147
   * - clk_div2
     - clk_ref
     - ``u_align_ctrl/sample_valid``
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - 4
     - 1.162
     - 0.434
     - -0.232 to -0.095
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/even_q``
     - ``u_carrier*/u_farrow_interp/smp_data``
     - 256
     - 3.508
     - 0.249
     - -0.302 to 0.004
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/odd_q``
     - ``u_carrier*/u_farrow_interp/smp_data``
     - 256
     - 3.454
     - 0.239
     - -0.359 to -0.008
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/write_enable``
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - 16
     - 1.051
     - 0.355
     - -0.239 to 0.001
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/count``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 12
     - 4.942
     - 0.327
     - -0.452 to -0.317
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/entry_frame``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 16
     - 3.049
     - 0.463
     - -0.420 to -0.310
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/entry_i``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 256
     - 2.718
     - 0.394
     - -0.452 to -0.306
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/entry_q``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 256
     - 2.734
     - 0.399
     - -0.440 to -0.306
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/entry_tag``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 224
     - 3.012
     - 0.482
     - -0.440 to -0.306
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/take_seen``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 4
     - 6.397
     - 0.184
     - -0.452 to -0.355
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/active``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.337
     - 0.665
     - -0.401 to -0.335
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/count``
     - ``u_carrier*/u_rate_loop/advance``
     - 12
     - 12.252
     - 0.671
     - -0.406 to -0.339
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/exists_line``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.079
     - 0.740
     - -0.401 to -0.335
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/mark_line``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.317
     - 0.251
     - -0.399 to -0.332
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_tag``
     - ``u_carrier*/u_rate_loop/advance``
     - 56
     - 11.709
     - 0.455
     - -0.407 to -0.332
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_valid``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.075
     - 0.741
     - -0.401 to -0.335
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/mu_taken``
     - ``u_carrier*/u_rate_loop/phase``
     - 56
     - 14.252
     - 0.177
     - -0.414 to -0.333
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/smp_frame``
     - ``u_carrier*/u_rate_loop/locked``
     - 4
     - 14.116
     - 0.233
     - -0.400 to -0.334
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - ``u_carrier*/u_rate_loop/locked``
     - 4
     - 14.321
     - 0.178
     - -0.399 to -0.333
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_full``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.498
     - 0.340
     - -0.406 to -0.340
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.724
     - 0.568
     - -0.406 to -0.339
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/underflow``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.777
     - 0.541
     - -0.406 to -0.340
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_frame``
     - ``u_carrier*/u_rate_loop/advance``
     - 8
     - 12.231
     - 0.547
     - -0.406 to -0.340
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_i``
     - ``u_carrier*/u_rate_loop/advance``
     - 320
     - 11.769
     - 0.335
     - -0.412 to -0.330
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_q``
     - ``u_carrier*/u_rate_loop/advance``
     - 320
     - 11.761
     - 0.449
     - -0.412 to -0.331
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/carrier``
     - ``u_cfg_port/carrier_enable``
     - 8
     - 3.665
     - 0.336
     - -0.343 to -0.235
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/fill_count``
     - ``u_cfg_port/enable``, ``u_cfg_port/read_delay``
     - 11
     - 3.899
     - 0.242
     - -0.320 to -0.243
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/lane_delay``
     - ``u_cfg_port/offset``, ``u_cfg_port/read_delay``
     - 44
     - 2.929
     - 0.251
     - -0.343 to -0.245
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/recovered``
     - ``u_cfg_port/recovered_clear``
     - 1
     - 5.996
     - 0.276
     - -0.353 to -0.353
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/set_index``
     - ``u_cfg_port/read_delay``
     - 46
     - 0.855
     - 0.282
     - -0.354 to -0.250
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/state``
     - ``u_cfg_port/enable``
     - 2
     - 4.445
     - 0.335
     - -0.283 to -0.280
   * - clk_div4
     - clk_ref
     - ``u_bank_writer_c*_*/write_enable``
     - ``u_cfg_port/carrier_enable``
     - 16
     - 1.836
     - 0.540
     - -0.371 to -0.125
   * - clk_div4
     - clk_ref
     - ``u_carrier*/u_sample_feeder/flushing``
     - ``u_carrier*/u_carrier_regs/enable``
     - 4
     - 6.188
     - 0.255
     - -0.513 to -0.454
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/active``
     - ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.489
     - 0.194
     - -0.179 to -0.080
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/count``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 12
     - 5.253
     - 0.200
     - -0.184 to -0.085
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/exists_line``
     - ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.231
     - 0.269
     - -0.179 to -0.080
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_tag``
     - ``u_carrier*/u_sample_feeder/entry_tag``
     - 56
     - 6.021
     - 0.179
     - -0.240 to -0.095
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_valid``
     - ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.227
     - 0.270
     - -0.179 to -0.080
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_full``
     - ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.649
     - 0.184
     - -0.184 to -0.085
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - ``u_carrier*/u_sample_feeder/count``
     - 4
     - 5.357
     - 0.234
     - -0.184 to -0.085
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/underflow``
     - ``u_carrier*/u_sample_feeder/count``
     - 4
     - 5.922
     - 0.237
     - -0.185 to -0.086
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_frame``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/entry_frame``, ``u_carrier*/u_sample_feeder/flushing``
     - 12
     - 4.677
     - 0.189
     - -0.234 to -0.086
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_i``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/entry_i``, ``u_carrier*/u_sample_feeder/flushing``
     - 384
     - 4.644
     - 0.162
     - -0.232 to -0.076
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_q``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/entry_q``, ``u_carrier*/u_sample_feeder/flushing``
     - 384
     - 4.656
     - 0.165
     - -0.234 to -0.076
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_tag``
     - ``u_carrier*/u_sample_feeder/entry_tag``
     - 56
     - 6.257
     - 0.166
     - -0.240 to -0.095
   * - clk_ref
     - clk_div2
     - ``u_reset_gen/u_div2_sync/stage1``
     - ``u_reset_gen/u_ref_sync/stage2``
     - 1
     - 3.533
     - 1.153
     - -0.275 to -0.275
   * - clk_ref
     - clk_div4
     - ``u_carrier*/u_carrier_regs/cfg_rdata``
     - ``u_carrier*/u_capture_buffer/fill``
     - 36
     - 5.166
     - 0.157
     - -0.139 to -0.030
   * - clk_ref
     - clk_div4
     - ``u_carrier*/u_rate_loop/error``
     - ``u_carrier*/u_rate_loop/expected``
     - 64
     - 3.112
     - 0.168
     - -0.109 to -0.039
   * - clk_ref
     - clk_div4
     - ``u_cfg_port/frame_time_high``
     - ``u_ref_timer/frame_time``
     - 16
     - 5.757
     - 0.173
     - -0.294 to -0.207
   * - clk_ref
     - clk_div4
     - ``u_cfg_port/reply_data``
     - ``u_align_ctrl/carrier``, ``u_align_ctrl/recovered``, ``u_align_ctrl/sample_valid``, and 2 more
     - 32
     - 3.524
     - 0.291
     - -0.295 to -0.153
   * - clk_ref
     - clk_div4
     - ``u_out_stage/drops``
     - ``u_align_ctrl/state``
     - 32
     - 3.986
     - 0.336
     - -0.300 to -0.284
   * - clk_ref
     - clk_div4
     - ``u_out_stage/main_index``
     - ``u_align_ctrl/set_index``
     - 46
     - 4.950
     - 0.231
     - -0.318 to -0.180
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_data``
     - ``u_bank_reader_c*_*/sample``
     - 128
     - 3.826
     - 0.257
     - -0.317 to -0.150
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_frame``
     - ``u_align_ctrl/set_index``, ``u_ref_timer/frame_time``
     - 1
     - 3.330
     - 0.283
     - -0.229 to -0.229
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_valid``
     - ``u_align_ctrl/state``
     - 1
     - 5.130
     - 0.379
     - -0.241 to -0.241
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_data``
     - ``u_bank_reader_c*_*/sample``
     - 128
     - 4.468
     - 0.217
     - -0.313 to -0.147
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_frame``
     - ``u_align_ctrl/set_index``, ``u_ref_timer/frame_time``
     - 1
     - 3.362
     - 0.278
     - -0.230 to -0.230
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_index``
     - ``u_align_ctrl/set_index``
     - 46
     - 5.105
     - 0.167
     - -0.318 to -0.175
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_valid``
     - ``u_align_ctrl/state``
     - 1
     - 5.057
     - 0.371
     - -0.241 to -0.241
   * - clk_ref
     - clk_div4
     - ``u_reset_gen/u_div4_sync/stage1``
     - ``u_reset_gen/u_ref_sync/stage2``
     - 1
     - 3.115
     - 1.112
     - -0.207 to -0.207
