// Frame bank with its read register

module frame_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_data
);

  logic [7:0]  addr;
  logic [63:0] sram_data;

  // Writes come in slot 1 or 5 and reads in slot 3 or 7, so one request at most
  assign addr = write_enable ? write_addr : read_addr;

  rxa_sram_1p_256x64 u_sram (
    .clk      (clk),
    .scan_mode(scan_mode),
    .enable(write_enable | read_enable),
    .write (write_enable),
    .addr  (addr),
    .wdata (write_data),
    .rdata (sram_data)
  );

  // Register the macro output at its pins. The macro holds its output between
  // reads, so the register loads on every edge and needs no enable.
  always_ff @(posedge clk) begin
    read_data <= sram_data;
  end

  // Check one request per cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(write_enable && read_enable))
    else $error("frame bank: read and write requested in one cycle");

endmodule
