// Invariants of the phase error flag mutant

module m22_invariants (
  input logic        rst_ref_n,
  input logic        sync_stage1,
  input logic        sync_stage2,
  input logic        started,
  input logic [47:0] ref_time,
  input logic        phase_toggle,
  input logic        active,
  input logic [2:0]  count,
  input logic        enable,
  input logic        error_valid_gold,
  input logic        error_valid_mutant
);

  always @* begin
    // Hold the clk_div2 reset synchronizer to its release, which ends at reference time 5
    if (sync_stage2) begin
      assert (sync_stage1);
    end
    if (sync_stage1) begin
      assert (rst_ref_n && started);
    end
    if (sync_stage1 && !sync_stage2) begin
      assert (ref_time[1:0] == 2'd3 || ref_time[1:0] == 2'd0);
    end
    if (rst_ref_n && !sync_stage1) begin
      assert (!started && ref_time < 48'd3);
    end

    // Hold the window's toggle in step with the reference time once clk_div2 runs
    if (sync_stage2) begin
      assert (phase_toggle == (ref_time[1:0] == 2'd3 || ref_time[1:0] == 2'd0));
    end

    // Let the flags differ only while disabled, or while the window refills after the flush that
    // the disable caused, so that no clk_div4 edge reads them
    if (error_valid_gold != error_valid_mutant) begin
      assert (!enable || (!active && count <= 3'd1));
    end
  end

endmodule
