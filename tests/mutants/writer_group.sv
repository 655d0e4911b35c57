// Bank writer of the upper pair

module writer_group (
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

  bank_writer #(.PAIR(1)) u_bank_writer (.*);

endmodule
