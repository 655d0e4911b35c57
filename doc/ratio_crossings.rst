.. Copied by scripts/crossing_doc.py at commit a77ec93-dirty from build/signoff-own/crossings.rst, which the
   crossing check wrote on the layouts of commit e331236. Do not edit. Regenerate after a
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
This copy comes from the crossing check among the own checks of rxa_top (make doc-crossings), run at commit a77ec93-dirty on the layouts of commit e331236 in build/rxa_top/. The check passed with 82 capturing register groups and 0 negative slacks.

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
     - 13.721
     - 0.198
     - -0.260 to -0.152
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/advance``
     - ``u_carrier*/u_farrow_interp/active``
     - 8
     - 12.965
     - 0.186
     - -0.277 to -0.165
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/below_count``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/underflow``
     - 64
     - 8.726
     - 0.317
     - -0.297 to -0.164
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/error``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/measure_tag``, ``u_carrier*/u_farrow_interp/measure_valid``
     - 96
     - 8.924
     - 0.181
     - -0.306 to -0.164
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/error_valid``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/measure_valid``
     - 4
     - 9.238
     - 0.334
     - -0.283 to -0.174
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/forced``
     - ``u_carrier*/u_farrow_interp/active``
     - 4
     - 10.327
     - 1.257
     - -0.277 to -0.168
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/forced_two``
     - ``u_carrier*/u_farrow_interp/active``
     - 4
     - 10.265
     - 1.272
     - -0.277 to -0.168
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/integrator``
     - ``u_carrier*/u_farrow_interp/active``
     - 144
     - 9.992
     - 0.903
     - -0.298 to -0.152
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/locked``
     - ``u_carrier*/u_farrow_interp/active``, ``u_carrier*/u_farrow_interp/underflow``
     - 4
     - 8.764
     - 0.303
     - -0.273 to -0.165
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/phase``
     - ``u_carrier*/u_farrow_interp/active``
     - 120
     - 12.874
     - 0.184
     - -0.309 to -0.151
   * - clk_div2
     - clk_div4
     - ``u_carrier*/u_rate_loop/rate``
     - ``u_carrier*/u_farrow_interp/active``
     - 128
     - 9.316
     - 0.641
     - -0.310 to -0.151
   * - clk_div2
     - clk_ref
     - ``u_align_ctrl/sample_frame``
     - ``u_carrier*/u_farrow_interp/smp_frame``
     - 4
     - 3.881
     - 0.521
     - -0.219 to -0.059
   * - clk_div2
     - clk_ref
     - ``u_align_ctrl/sample_valid``
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - 4
     - 3.196
     - 0.437
     - -0.182 to -0.083
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/even_q``
     - ``u_carrier*/u_farrow_interp/smp_data``
     - 256
     - 4.380
     - 0.320
     - -0.292 to -0.104
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/odd_q``
     - ``u_carrier*/u_farrow_interp/smp_data``
     - 256
     - 5.296
     - 0.112
     - -0.305 to -0.043
   * - clk_div2
     - clk_ref
     - ``u_bank_writer_c*_*/write_enable``
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - 16
     - 1.437
     - 0.446
     - -0.200 to 0.013
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/count``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 12
     - 5.025
     - 0.337
     - -0.343 to -0.281
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.frame``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 12
     - 4.074
     - 0.595
     - -0.308 to -0.241
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.sample_i``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 192
     - 3.759
     - 0.401
     - -0.315 to -0.237
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.sample_q``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 192
     - 3.721
     - 0.393
     - -0.315 to -0.238
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.tag``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 168
     - 3.751
     - 0.509
     - -0.308 to -0.240
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/g_entry.u_entry_gate/u_cell``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 16
     - 4.644
     - 0.434
     - -0.830 to -0.757
   * - clk_div2
     - clk_ref
     - ``u_carrier*/u_sample_feeder/take_seen``
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - 4
     - 6.510
     - 0.169
     - -0.341 to -0.282
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/active``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 11.792
     - 0.854
     - -0.347 to -0.243
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/count``
     - ``u_carrier*/u_rate_loop/advance``
     - 12
     - 11.872
     - 0.818
     - -0.347 to -0.243
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/exists_line``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 11.457
     - 0.982
     - -0.354 to -0.250
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/mark_line``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.645
     - 0.273
     - -0.344 to -0.240
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_tag``
     - ``u_carrier*/u_rate_loop/advance``
     - 56
     - 11.897
     - 0.250
     - -0.326 to -0.221
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_valid``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 11.461
     - 0.981
     - -0.354 to -0.250
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/mu_taken``
     - ``u_carrier*/u_rate_loop/phase``
     - 56
     - 14.054
     - 0.179
     - -0.334 to -0.212
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/smp_frame``
     - ``u_carrier*/u_rate_loop/locked``
     - 4
     - 14.174
     - 0.192
     - -0.341 to -0.238
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/smp_valid``
     - ``u_carrier*/u_rate_loop/locked``
     - 4
     - 14.292
     - 0.171
     - -0.341 to -0.237
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_full``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 11.672
     - 0.292
     - -0.349 to -0.245
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 12.110
     - 0.705
     - -0.347 to -0.243
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/u_shift_gate/u_cell``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 11.726
     - 0.701
     - -0.954 to -0.850
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/underflow``
     - ``u_carrier*/u_rate_loop/advance``
     - 4
     - 11.971
     - 0.726
     - -0.347 to -0.243
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_frame``
     - ``u_carrier*/u_rate_loop/advance``
     - 8
     - 12.141
     - 0.522
     - -0.324 to -0.216
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_i``
     - ``u_carrier*/u_rate_loop/advance``
     - 320
     - 11.781
     - 0.308
     - -0.327 to -0.212
   * - clk_div4
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_q``
     - ``u_carrier*/u_rate_loop/advance``
     - 320
     - 11.760
     - 0.310
     - -0.327 to -0.213
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/carrier``
     - ``u_cfg_port/carrier_enable``
     - 8
     - 5.106
     - 0.201
     - -0.258 to -0.207
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/clear_seen``
     - ``u_cfg_port/lost_clear``, ``u_cfg_port/recovered_clear``
     - 1
     - 6.180
     - 0.149
     - -0.205 to -0.205
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/fill_count``
     - ``u_cfg_port/enable``, ``u_cfg_port/read_delay``
     - 11
     - 3.983
     - 0.133
     - -0.301 to -0.276
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/lane_delay``
     - ``u_cfg_port/g_offset.lane_offset``, ``u_cfg_port/read_delay``
     - 44
     - 3.155
     - 0.147
     - -0.265 to -0.217
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/lost``
     - ``u_cfg_port/carrier_enable``, ``u_cfg_port/enable``, ``u_cfg_port/lost_clear``
     - 4
     - 5.578
     - 0.175
     - -0.258 to -0.224
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/recovered``
     - ``u_cfg_port/recovered_clear``
     - 1
     - 6.188
     - 0.203
     - -0.252 to -0.252
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/set_index``
     - ``u_cfg_port/read_delay``
     - 46
     - 0.770
     - 0.158
     - -0.246 to -0.218
   * - clk_div4
     - clk_ref
     - ``u_align_ctrl/state``
     - ``u_cfg_port/enable``
     - 2
     - 5.640
     - 0.283
     - -0.226 to -0.226
   * - clk_div4
     - clk_ref
     - ``u_bank_writer_c*_*/write_enable``
     - ``u_cfg_port/carrier_enable``
     - 16
     - 4.425
     - 0.424
     - -0.278 to -0.119
   * - clk_div4
     - clk_ref
     - ``u_carrier*/u_sample_feeder/flushing``
     - ``u_carrier*/u_carrier_regs/enable``
     - 4
     - 6.367
     - 0.189
     - -0.373 to -0.275
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/active``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.716
     - 0.175
     - -0.244 to -0.197
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/count``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 12
     - 5.419
     - 0.189
     - -0.244 to -0.197
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/exists_line``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.295
     - 0.271
     - -0.250 to -0.204
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_tag``
     - ``u_carrier*/u_sample_feeder/g_entry.tag``
     - 56
     - 6.147
     - 0.171
     - -0.262 to -0.211
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/measure_valid``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.302
     - 0.269
     - -0.250 to -0.204
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_frame``
     - ``u_carrier*/u_sample_feeder/g_entry.frame``
     - 4
     - 6.294
     - 0.163
     - -0.226 to -0.180
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_full``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.243
     - 0.312
     - -0.243 to -0.196
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_i``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_i``
     - 64
     - 6.004
     - 0.174
     - -0.241 to -0.175
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_q``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_q``
     - 64
     - 6.025
     - 0.172
     - -0.242 to -0.175
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/spare_tag``
     - ``u_carrier*/u_sample_feeder/g_entry.tag``
     - 56
     - 6.010
     - 0.172
     - -0.230 to -0.180
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/take_toggle``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.057
     - 0.194
     - -0.241 to -0.194
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/u_shift_gate/u_cell``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 4.988
     - 0.492
     - -0.848 to -0.801
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/u_spare_gate/u_cell``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.095
     - 0.400
     - -0.705 to -0.658
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/underflow``
     - ``u_carrier*/u_sample_feeder/count``, ``u_carrier*/u_sample_feeder/flushing``
     - 4
     - 5.931
     - 0.204
     - -0.241 to -0.194
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_frame``
     - ``u_carrier*/u_sample_feeder/g_entry.frame``
     - 4
     - 6.247
     - 0.187
     - -0.257 to -0.210
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_i``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_i``
     - 64
     - 6.075
     - 0.179
     - -0.269 to -0.199
   * - clk_ref
     - clk_div2
     - ``u_carrier*/u_farrow_interp/window_q``
     - ``u_carrier*/u_sample_feeder/g_entry.sample_q``
     - 64
     - 6.120
     - 0.181
     - -0.266 to -0.199
   * - clk_ref
     - clk_div2
     - ``u_reset_gen/u_div2_sync/stage1``
     - ``u_reset_gen/u_ref_sync/stage2``
     - 1
     - 5.347
     - 0.589
     - -0.307 to -0.307
   * - clk_ref
     - clk_div4
     - ``u_carrier*/u_carrier_regs/cfg_rdata``
     - ``u_carrier*/u_capture_buffer/fill``
     - 36
     - 5.217
     - 0.203
     - -0.236 to -0.128
   * - clk_ref
     - clk_div4
     - ``u_carrier*/u_rate_loop/error``
     - ``u_carrier*/u_rate_loop/expected``
     - 64
     - 2.802
     - 0.186
     - -0.304 to -0.168
   * - clk_ref
     - clk_div4
     - ``u_cfg_port/frame_time_high``
     - ``u_ref_timer/frame_time``
     - 16
     - 5.880
     - 0.124
     - -0.331 to -0.311
   * - clk_ref
     - clk_div4
     - ``u_cfg_port/reply_data``
     - ``u_align_ctrl/carrier``, ``u_align_ctrl/lost``, ``u_align_ctrl/recovered``, and 3 more
     - 32
     - 3.958
     - 0.196
     - -0.364 to -0.275
   * - clk_ref
     - clk_div4
     - ``u_out_stage/drops``
     - ``u_align_ctrl/state``
     - 1
     - 4.768
     - 0.354
     - -0.307 to -0.307
   * - clk_ref
     - clk_div4
     - ``u_out_stage/main_index``
     - ``u_align_ctrl/set_index``
     - 46
     - 5.137
     - 0.214
     - -0.340 to -0.223
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_data``
     - ``u_bank_reader_c*_*/sample``
     - 128
     - 5.496
     - 0.130
     - -0.374 to -0.201
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_frame``
     - ``u_align_ctrl/set_index``, ``u_ref_timer/frame_seen``
     - 1
     - 4.236
     - 0.317
     - -0.315 to -0.315
   * - clk_ref
     - clk_div4
     - ``u_out_stage/out_valid``
     - ``u_align_ctrl/state``
     - 1
     - 5.276
     - 0.268
     - -0.334 to -0.334
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_data``
     - ``u_bank_reader_c*_*/sample``
     - 128
     - 5.440
     - 0.124
     - -0.328 to -0.199
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_frame``
     - ``u_align_ctrl/set_index``, ``u_ref_timer/frame_seen``
     - 1
     - 4.234
     - 0.311
     - -0.314 to -0.314
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_index``
     - ``u_align_ctrl/set_index``
     - 46
     - 5.386
     - 0.099
     - -0.346 to -0.298
   * - clk_ref
     - clk_div4
     - ``u_out_stage/skid_valid``
     - ``u_align_ctrl/state``
     - 1
     - 5.170
     - 0.270
     - -0.333 to -0.333
   * - clk_ref
     - clk_div4
     - ``u_out_stage/u_drops_gate/u_cell``
     - ``u_align_ctrl/state``
     - 1
     - 4.445
     - 0.589
     - -0.904 to -0.904
   * - clk_ref
     - clk_div4
     - ``u_reset_gen/u_div4_sync/stage1``
     - ``u_reset_gen/u_ref_sync/stage2``
     - 1
     - 4.824
     - 0.571
     - -0.345 to -0.345
