// Bank writer of one bank pair

module bank_writer #(
  parameter int PAIR = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [12:0] ref_time,
  input  logic        enable,
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  output logic [1:0]  write_next,
  output logic [1:0]  write_enable,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data
);

  logic        accept;
  logic        accept_even;
  logic        accept_odd;
  logic [31:0] even_q;
  logic [31:0] odd_q;
  logic [1:0]  bank_select;
  logic        even_clk;
  logic        odd_clk;
  logic        address_step;
  logic        address_clk;

  // Take each output one clk_ref period after its clk_div2 launch. Those
  // edges see ref_time 3 mod 4, and ref_time[2] is the parity of the index.
  // Only samples for this pair's banks, with s[10] = ref_time[12] equal to
  // PAIR, are taken.
  assign accept      = (ref_time[1:0] == 2'd3) & (ref_time[12] == 1'(PAIR));
  assign accept_even = accept & ~ref_time[2];
  assign accept_odd  = accept & ref_time[2];

  // Pack two samples per word, odd sample high
  rxa_clock_gate u_even_gate (
    .clk        (clk),
    .enable     (accept_even),
    .test_enable(scan_en),
    .clk_out    (even_clk)
  );

  rxa_clock_gate u_odd_gate (
    .clk        (clk),
    .enable     (accept_odd),
    .test_enable(scan_en),
    .clk_out    (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_q <= smp_data;
  end

  always_ff @(posedge odd_clk) begin
    odd_q <= smp_data;
  end

  assign write_data = {odd_q, even_q};

  // Write the word in slot 5, the slot that the odd sample's edge starts.
  // Bank s[9] and word s[8:1] come from ref_time[11] and ref_time[10:3].
  assign bank_select = {ref_time[11], ~ref_time[11]};

  // Mark the bank's write slot for its launch gate from the schedule alone. smp_valid and
  // enable come from the divided clocks and are left out, because the gate's clock pin
  // leads the registers by the wrapper's inverter, mux and launch tree.
  assign write_next = {2{accept_odd}} & bank_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= write_next & {2{smp_valid & enable}};
    end
  end

  // The address may move one edge after the request, because the wrapper
  // takes it on the falling edge inside the request slot. It takes a new
  // value only after ref_time[10:3] steps, and ref_time is 0 in reset.
  assign address_step = ref_time[2:0] == 3'd0;

  rxa_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (address_step),
    .test_enable(scan_en),
    .clk_out    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_addr <= ref_time[10:3];
  end

`ifndef SYNTHESIS
  // Leave out the checks of gated registers from scan_en until the next reset. Every gate
  // passes the clock while scan_en is high, so those registers then hold any value.
  logic scan_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      scan_seen <= 1'b1;
    end else if (!rst_n) begin
      scan_seen <= 1'b0;
    end
  end

  // Check that the address holds what it would load on a held edge
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_seen)
    !address_step |-> (write_addr === ref_time[10:3]))
    else $error("bank writer: write address changed while held");
`endif

endmodule
