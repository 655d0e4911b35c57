// Invariants of the window advance mutant

module m01_invariants (
  input logic        rst_ref_n,
  input logic        sync_stage1,
  input logic        sync_stage2,
  input logic        started,
  input logic [47:0] ref_time,
  input logic        phase_toggle,
  input logic        active,
  input logic [1:0]  advance_gold,
  input logic [1:0]  advance_mutant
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

    // Let the advances differ only where no active boundary can read them before the next clk_div4 edge
    if (advance_gold != advance_mutant) begin
      assert (!active || !phase_toggle);
    end
  end

endmodule
