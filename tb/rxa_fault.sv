// Fault injector of the recovery run

module rxa_fault_injector (
  input  logic        clk_ref,
  input  logic        clk_div4,
  input  int          target,
  input  logic [2:0]  code,
  input  int          request,
  output logic [31:0] served,
  output logic [2:0]  after,
  output logic        bound
);

  localparam int ALIGNER   = 0;
  localparam int ADMISSION = 1;
  localparam int PHASE     = 5;

  initial begin
    bound  = 1'b1;
    served = '0;
    after  = '0;
  end

  // Deposit the code at once, as an upset between two edges would leave it, then read the
  // register back 1 ns after its next clock edge
  always @(request) begin
    case (target)
      ALIGNER: dut.u_align_ctrl.state = code[1:0];
      PHASE:   dut.u_cfg_port.phase = code;
      default: dut.u_align_ctrl.carrier[target - ADMISSION] = code[1:0];
    endcase
    if (target == PHASE) @(posedge clk_div4);
    else @(posedge clk_ref);
    #1;
    case (target)
      ALIGNER: after = {1'b0, dut.u_align_ctrl.state};
      PHASE:   after = dut.u_cfg_port.phase;
      default: after = {1'b0, dut.u_align_ctrl.carrier[target - ADMISSION]};
    endcase
    served = 32'(request);
  end

endmodule

bind rxa_tb rxa_fault_injector u_fault_injector (
  .clk_ref (clk_ref),
  .clk_div4(clk_div4_out),
  .target  (fault_target),
  .code    (fault_code),
  .request (fault_request),
  .served  (fault_served),
  .after   (fault_after),
  .bound   (fault_bound)
);
