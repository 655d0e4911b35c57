Ratio crossings
===============

Every path between clk_ref, clk_div2 and clk_div4 in the flat design (both levels, mode func),
grouped by the registers that capture them. Setup slack is at the slow corner and hold
slack is the worst of the corners slow, fast. The clock-arrival difference is the
capture clock's arrival minus the launch clock's at the register pins of the setup paths,
derated as the check takes them and after common-path removal. Scan inputs are left out.
A clock gate's enable is listed as the gate's group (a name that ends in ``_gate/u_cell``). A
gate's clock pin leads its registers by the gate and its own tree, so its arrival difference
is larger by design and is not held to the skew limit, which applies at registers.
The table is written by scripts/signoff/crossing_table.tcl (make crossing-table). This
copy comes from the patched top of release 1.5 (ECO 2 on the base spares-6, with the
partition of spares-6), written by the own checks of the patched top on the layouts of
commit 69f60b4. Release 1.5 and its patched top are built from commit dac9d4d.
The row with capture register ``u_align_ctrl/clear_seen`` gains the launch register
``u_cfg_port/recovered_clear`` in this release.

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
     - 13.681
     - 0.248
     - -0.405 to -0.314
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/advance``
     - ``u_carrier*/u_farrow_interp/active``
     - 8
     - 13.209
     - 0.320
     - -0.405 to -0.309
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/below_count``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/underflow``
     - 64
     - 11.091
     - 0.369
     - -0.427 to -0.312
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/error``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/measure_tag``, ``u_carrier*/u_farrow_interp/measure_valid``
     - 96
     - 10.638
     - 0.263
     - -0.450 to -0.309
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/error_valid``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/measure_valid``
     - 4
     - 12.058
     - 0.281
     - -0.405 to -0.314
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/forced``
     - ``u_carrier*/u_farrow_interp/active``
     - 4
     - 11.132
     - 0.959
     - -0.404 to -0.313
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/forced_two``
     - ``u_carrier*/u_farrow_interp/active``
     - 4
     - 11.084
     - 0.975
     - -0.405 to -0.313
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/integrator``
     - ``u_carrier*/u_farrow_interp/active``
     - 144
     - 10.643
     - 0.502
     - -0.416 to -0.302
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/locked``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/underflow``
     - 4
     - 11.869
     - 0.377
     - -0.427 to -0.335
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/phase``
     - ``u_carrier*/u_farrow_interp/active``
     - 120
     - 12.825
     - 0.319
     - -0.426 to -0.313
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/rate``
     - ``u_carrier*/u_farrow_interp/active``
     - 128
     - 9.999
     - 0.630
     - -0.409 to -0.302
   * - clk_div2
     - clk_ref
     - ``u_align_ctrl/sample_frame``
     - ``u_carrier*/u_farrow_interp/smp_frame``
     - 4
     - 3.754
     - 0.658
     - -0.280 to -0.151
   * - clk_div2
     - clk_ref
     - ``u_align_ctrl/sample_valid``
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - 4
     - 1.937
     - 0.817
     - -0.280 to -0.138
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/even_q``
     - ``u_carrier*/u_farrow_interp/smp_data``
     - 256
     - 3.703
     - 0.350
     - -0.302 to -0.150
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/odd_q``
     - ``u_carrier*/u_farrow_interp/smp_data``
     - 256
     - 4.857
     - 0.181
     - -0.330 to -0.100
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/write_enable``
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - 16
     - 1.008
     - 0.793
     - -0.219 to -0.070
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/count``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 12
     - 4.580
     - 0.477
     - -0.429 to -0.312
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.frame``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 12
     - 4.011
     - 0.654
     - -0.426 to -0.289
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.sample_i``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 192
     - 3.707
     - 0.530
     - -0.442 to -0.291
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.sample_q``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 192
     - 3.720
     - 0.569
     - -0.441 to -0.291
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.tag``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 168
     - 3.974
     - 0.644
     - -0.442 to -0.289
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.u_entry_gate/u_cell``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 16
     - 3.372
     - 0.586
     - -0.943 to -0.786
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/take_seen``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 4
     - 6.114
     - 0.280
     - -0.425 to -0.310
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/active``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.189
     - 0.432
     - -0.229 to -0.144
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/count``
     - ``u_carrier*/u_rate_loop/advance``
     - 12
     - 12.780
     - 0.391
     - -0.224 to -0.138
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/exists_line``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.002
     - 0.505
     - -0.229 to -0.144
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/mark_line``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.409
     - 0.193
     - -0.229 to -0.144
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_tag``
     - ``u_carrier*/u_rate_loop/advance``
     - 56
     - 12.473
     - 0.178
     - -0.193 to -0.101
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_valid``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.002
     - 0.505
     - -0.229 to -0.144
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/mu_taken``
     - ``u_carrier*/u_rate_loop/phase``
     - 56
     - 14.402
     - 0.089
     - -0.192 to -0.100
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/smp_frame``
     - ``u_carrier*/u_rate_loop/locked``
     - 4
     - 14.361
     - 0.138
     - -0.221 to -0.135
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - ``u_carrier*/u_rate_loop/locked``
     - 4
     - 14.546
     - 0.087
     - -0.221 to -0.135
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_full``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.333
     - 0.183
     - -0.223 to -0.138
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.212
     - 0.431
     - -0.223 to -0.138
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/u_shift_gate/u_cell``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.681
     - 0.617
     - -0.815 to -0.730
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/underflow``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 13.553
     - 0.336
     - -0.223 to -0.138
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_frame``
     - ``u_carrier*/u_rate_loop/advance``
     - 8
     - 13.252
     - 0.255
     - -0.194 to -0.103
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_i``
     - ``u_carrier*/u_rate_loop/advance``
     - 320
     - 11.185
     - 0.252
     - -0.194 to -0.101
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_q``
     - ``u_carrier*/u_rate_loop/advance``
     - 320
     - 11.265
     - 0.248
     - -0.194 to -0.101
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/carrier``
     - ``u_cfg_port/carrier_enable``
     - 8
     - 4.242
     - 0.494
     - -0.349 to -0.291
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/clear_seen``
     - ``u_cfg_port/lost_clear``, ``u_cfg_port/recovered_clear``
     - 1
     - 6.031
     - 0.111
     - -0.280 to -0.280
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/fill_count``
     - ``u_cfg_port/enable``, ``u_cfg_port/read_delay``
     - 11
     - 3.767
     - 0.197
     - -0.278 to -0.249
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/lane_delay``
     - ``u_cfg_port/g_offset.lane_offset``, ``u_cfg_port/read_delay``
     - 44
     - 3.064
     - 0.051
     - -0.137 to -0.099
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/lost``
     - ``u_cfg_port/enable``, ``u_cfg_port/lost_clear``
     - 4
     - 4.872
     - 0.150
     - -0.304 to -0.291
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/recovered``
     - ``u_cfg_port/recovered_clear``
     - 1
     - 6.269
     - 0.231
     - -0.204 to -0.204
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/set_index``
     - ``u_cfg_port/read_delay``
     - 46
     - 1.090
     - 0.299
     - -0.284 to -0.257
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/state``
     - ``u_cfg_port/enable``
     - 2
     - 5.091
     - 0.368
     - -0.295 to -0.295
   * - clk_div4
     - clk_ref
     - ``u_bank_writer_c*_*/write_enable``
     - ``u_cfg_port/carrier_enable``
     - 16
     - 3.379
     - 0.494
     - -0.283 to -0.145
   * - clk_div4
     - clk_ref
     - ``u_carrier*/u_sample_feeder/flushing``
     - ``u_carrier*/u_carrier_regs/enable``
     - 4
     - 6.443
     - 0.188
     - -0.309 to -0.257
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/active``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.293
     - 0.191
     - -0.233 to -0.122
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/count``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 12
     - 4.924
     - 0.151
     - -0.228 to -0.116
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/exists_line``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.119
     - 0.264
     - -0.233 to -0.122
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_tag``
     - ``u_carrier*/u_sample_feeder/g_entry.tag``
     - 56
     - 6.135
     - 0.119
     - -0.223 to -0.068
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_valid``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.119
     - 0.264
     - -0.233 to -0.122
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_frame``
     - ``u_carrier*/u_sample_feeder/g_entry.frame``
     - 4
     - 6.295
     - 0.150
     - -0.215 to -0.104
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_full``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.439
     - 0.155
     - -0.227 to -0.116
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_i``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_i``
     - 64
     - 6.056
     - 0.131
     - -0.210 to -0.061
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_q``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_q``
     - 64
     - 6.045
     - 0.140
     - -0.213 to -0.059
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_tag``
     - ``u_carrier*/u_sample_feeder/g_entry.tag``
     - 56
     - 6.014
     - 0.130
     - -0.215 to -0.059
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.534
     - 0.198
     - -0.227 to -0.116
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/u_shift_gate/u_cell``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 4.866
     - 0.509
     - -0.824 to -0.713
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/underflow``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.701
     - 0.178
     - -0.228 to -0.116
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_frame``
     - ``u_carrier*/u_sample_feeder/g_entry.frame``
     - 4
     - 6.217
     - 0.159
     - -0.223 to -0.112
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_i``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_i``
     - 64
     - 6.107
     - 0.145
     - -0.219 to -0.063
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_q``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_q``
     - 64
     - 6.140
     - 0.149
     - -0.218 to -0.063
   * - clk_ref
     - clk_div2
     - ``u_reset_gen/u_div2_sync/stage1``
     - ``u_reset_gen/u_ref_sync/stage2``
     - 1
     - 5.416
     - 0.503
     - -0.208 to -0.208
   * - clk_ref
     - clk_div4
     - ``u_carrier*/u_carrier_regs/cfg_rdata``
     - ``u_carrier*/u_capture_buffer/fill``
     - 36
     - 5.215
     - 0.201
     - -0.247 to -0.186
   * - clk_ref
     - clk_div4
     - ``u_carrier*/u_rate_loop/error``
     - ``u_carrier*/u_rate_loop/expected``
     - 64
     - 2.919
     - 0.190
     - -0.268 to -0.200
   * - clk_ref
     - clk_div4
     - ``u_cfg_port/frame_time_high``
     - ``u_ref_timer/frame_time``
     - 16
     - 5.687
     - 0.175
     - -0.280 to -0.277
   * - clk_ref
     - clk_div4
     - ``u_cfg_port/reply_data``
     - ``u_align_ctrl/carrier``, ``u_align_ctrl/lost``, ``u_align_ctrl/recovered``, and 3 more
     - 32
     - 3.649
     - 0.187
     - -0.352 to -0.282
   * - clk_ref
     - clk_div4
     - ``u_out_stage/drops``
     - ``u_align_ctrl/state``
     - 1
     - 4.276
     - 0.473
     - -0.335 to -0.335
   * - clk_ref
     - clk_div4
     - ``u_out_stage/main_index``
     - ``u_align_ctrl/set_index``
     - 46
     - 5.355
     - 0.177
     - -0.363 to -0.246
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_data``
     - ``u_bank_reader_c*_*/sample``
     - 128
     - 4.733
     - 0.163
     - -0.436 to -0.250
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_frame``
     - ``u_align_ctrl/set_index``, ``u_ref_timer/frame_seen``
     - 1
     - 3.614
     - 0.256
     - -0.348 to -0.348
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_valid``
     - ``u_align_ctrl/state``
     - 1
     - 5.373
     - 0.263
     - -0.270 to -0.270
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_data``
     - ``u_bank_reader_c*_*/sample``
     - 128
     - 5.111
     - 0.121
     - -0.371 to -0.229
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_frame``
     - ``u_align_ctrl/set_index``, ``u_ref_timer/frame_seen``
     - 1
     - 3.621
     - 0.250
     - -0.352 to -0.352
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_index``
     - ``u_align_ctrl/set_index``
     - 46
     - 5.682
     - 0.131
     - -0.249 to -0.203
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_valid``
     - ``u_align_ctrl/state``
     - 1
     - 5.207
     - 0.308
     - -0.350 to -0.350
   * - clk_ref
     - clk_div4
     - ``u_out_stage/u_drops_gate/u_cell``
     - ``u_align_ctrl/state``
     - 1
     - 3.766
     - 0.780
     - -0.988 to -0.988
   * - clk_ref
     - clk_div4
     - ``u_reset_gen/u_div4_sync/stage1``
     - ``u_reset_gen/u_ref_sync/stage2``
     - 1
     - 4.807
     - 0.554
     - -0.334 to -0.334
