// Bank writer of one bank pair

module bank_writer #(
  parameter int PAIR = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [12:0] ref_time,
  input  logic        enable,
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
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

  // Take each output one clk_ref period after its clk_div2 launch. Those
  // edges see ref_time 3 mod 4, and ref_time[2] is the parity of the index.
  // Only samples for this pair's banks, with s[10] = ref_time[12] equal to
  // PAIR, are taken.
  assign accept      = (ref_time[1:0] == 2'd3) & (ref_time[12] == 1'(PAIR));
  assign accept_even = accept & ~ref_time[2];
  assign accept_odd  = accept & ref_time[2];

  // Pack two samples per word, odd sample high
  always_ff @(posedge clk) begin
    if (accept_even) begin
      even_q <= smp_data;
    end
    if (accept_odd) begin
      odd_q <= smp_data;
    end
  end

  assign write_data = {odd_q, even_q};

  // Write the word in slot 5, the slot that the odd sample's edge starts.
  // Bank s[9] and word s[8:1] come from ref_time[11] and ref_time[10:3].
  assign bank_select = {ref_time[11], ~ref_time[11]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= {2{accept_odd & smp_valid & enable}} & bank_select;
    end
  end

  // The address may move one edge after the request, because the wrapper
  // takes it on the falling edge inside the request slot
  always_ff @(posedge clk) begin
    write_addr <= ref_time[10:3];
  end

endmodule
