// Invariants of the frame flag mutant before the reference time wraps

module m25_invariants (
  input logic        rst_ref_n,
  input logic        sync_stage1,
  input logic        sync_stage2,
  input logic [47:0] ref_time,
  input logic        frame_seen_gold,
  input logic        frame_seen_mutant,
  input logic [47:0] frame_time,
  input logic        out_valid,
  input logic        skid_valid,
  input logic        out_frame_gold,
  input logic        out_frame_mutant,
  input logic        skid_frame_gold,
  input logic        skid_frame_mutant,
  input logic [1:0]  state,
  input logic [10:0] fill_count,
  input logic [10:0] read_delay,
  input logic [45:0] set_index,
  input logic        enable,
  input logic        cfg_in_ready,
  input logic        top_write,
  input logic [2:0]  phase,
  input logic [31:0] header
);

  logic [47:0] before;

  assign before = ref_time - 48'd1;

  // Keep to the first 2^47 clk_ref cycles after a reset. The specification does not bound the
  // reference time, so this assumption is the proof's own.
  always @* begin
    assume (!ref_time[47]);
  end

  always @* begin
    // Hold the clk_div4 reset synchronizer to its release at reference time 7
    if (sync_stage2) begin
      assert (sync_stage1 && ref_time >= 48'd7);
    end
    if (sync_stage1) begin
      assert (rst_ref_n && ref_time >= 48'd3);
    end

    // Take a packet no earlier than one clk_div4 cycle after the release
    if (cfg_in_ready) begin
      assert (sync_stage2 && ref_time >= 48'd11);
    end
    if (phase != 3'd0) begin
      assert (ref_time >= 48'd15);
    end
    if (top_write) begin
      assert (ref_time >= 48'd19);
    end
    if (enable) begin
      assert (ref_time >= 48'd23);
    end

    // Write a locked register only while disabled, and leave fill and run within a cycle of it
    if (top_write && header[3:0] >= 4'h1 && header[3:0] <= 4'h5) begin
      assert (!enable);
    end
    if (!enable && phase != 3'd4) begin
      assert (state == 2'd0);
    end

    // Count the fill from a start at index 6 or later, so that a run reads index 1 or later
    if (state == 2'd1) begin
      assert (48'(ref_time[47:2]) + 48'(fill_count) >= 48'(read_delay) + 48'd4);
    end
    if (state == 2'd2) begin
      assert (48'(ref_time[47:2]) >= 48'(read_delay) + 48'd3);
    end
    if (state != 2'd0) begin
      assert (set_index == 46'(before[47:2] - 46'(read_delay) - 46'd1));
    end

    // Let the flags differ only before the first capture after a reset, and the marks only
    // where no set is offered
    if (frame_seen_gold != frame_seen_mutant) begin
      assert (!frame_seen_gold && frame_time == 48'd0);
    end
    if (out_frame_gold != out_frame_mutant) begin
      assert (!out_valid);
    end
    if (skid_frame_gold != skid_frame_mutant) begin
      assert (!skid_valid);
    end
  end

endmodule
