// Frame bank with its read register

module frame_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        write_next,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_next,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_data
);

  logic [7:0]  addr;
  logic        launch_enable;
  logic [63:0] sram_data;
  logic        read_load;
  logic        read_clk;

  // Writes come in slot 1 or 5 and reads in slot 3 or 7, so one request at most
  assign addr = write_enable ? write_addr : read_addr;

  // Open the launch gate for the cycle of a request, so that its falling edge loads it,
  // and for the cycle after, so that the next one clears it. The gate is open in reset,
  // where the registers clear from power-up, and in scan mode, where they load at the
  // rising edge after the request.
  assign launch_enable = write_next | read_next | write_enable | read_enable | ~rst_n | scan_mode;

  rxa_sram_1p_256x64 u_sram (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .launch_enable(launch_enable),
    .enable       (write_enable | read_enable),
    .write        (write_enable),
    .addr         (addr),
    .wdata        (write_data),
    .rdata        (sram_data)
  );

  // Load the read register at the end of the cycle after each read request,
  // when the macro output is new in both modes. The macro holds its output
  // between reads. The enable is set in reset, where the register takes the
  // output that the macro holds from power-up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_load <= 1'b1;
    end else begin
      read_load <= read_enable;
    end
  end

  rxa_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_load),
    .test_enable(scan_en),
    .clk_out    (read_clk)
  );

  // Register the macro output at its pins
  always_ff @(posedge read_clk) begin
    read_data <= sram_data;
  end

  // Check one request per cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(write_enable && read_enable))
    else $error("frame bank: read and write requested in one cycle");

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

  // Check that the read register holds what it would load on a held edge
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_seen)
    !read_load |-> (read_data === sram_data))
    else $error("frame bank: macro output changed while the read register was held");
`endif

endmodule
