// Bank reader of one bank pair

module bank_reader #(
  parameter int PAIR = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [12:0]     ref_time,
  input  logic            active,
  input  logic [10:0]     lane_delay,
  input  logic            lane_on,
  input  logic [1:0][63:0] bank_data,
  input  logic [31:0]     lower_sample,
  output logic [1:0]      read_next,
  output logic [1:0]      read_enable,
  output logic [7:0]      read_addr,
  output logic [31:0]     sample
);

  logic        launch;
  logic        select;
  logic [10:0] lane_next;
  logic [2:0]  select_index;
  logic [63:0] word;
  logic [31:0] pair_word;
  logic        index_step;
  logic        index_clk;

  // Lane index of the set that the next launch reads
  assign lane_next = ref_time[12:2] - lane_delay;

  // Launch reads at ref_time 1 mod 4, so slot 3 or 7 by the lane index parity.
  // Only an even index reads, and the odd one after it uses the same word.
  assign launch = ref_time[1:0] == 2'd1;

  for (genvar b = 0; b < 2; b++) begin : g_read_next
    assign read_next[b] = launch & active & ~lane_next[0] & (lane_next[10:9] == 2'(2 * PAIR + b));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      read_enable <= read_next;
    end
  end

  // Load the address after each step of the lane index, and while the aligner
  // is idle, where lane_delay may change. ref_time is 0 in reset.
  assign index_step = (ref_time[1:0] == 2'd0) | ~active;

  rxa_clock_gate u_index_gate (
    .clk        (clk),
    .enable     (index_step),
    .test_enable(scan_en),
    .clk_out    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    read_addr <= lane_next[8:1];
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
    !index_step |-> (read_addr === lane_next[8:1]))
    else $error("bank reader: read address changed while held");
`endif

  // Hold the pair, bank and half of the index from ref_time 3 mod 4, one
  // edge after the read, until the next set
  assign select = ref_time[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (select) begin
      select_index <= {lane_next[10:9], lane_next[0]};
    end
  end

  // Select bank, then half
  assign word      = bank_data[select_index[1]];
  assign pair_word = select_index[0] ? word[63:32] : word[31:0];

  // The lower pair registers its sample in its own channel, valid from the
  // edge with ref_time 0 mod 4. The upper pair takes the lane's sample from
  // either pair at ref_time 1 mod 4 and zeroes a lane that is not live.
  // Loading at that edge alone keeps the register still across the clk_div4
  // edge that reads it, also in a zero-delay simulation. The reset clears the
  // lane at once, as a dropped carrier does.
  if (PAIR == 0) begin : g_lower
    // Read data and bank select move only at edges with ref_time 3 mod 4, so
    // the sample takes the address's clock
    always_ff @(posedge index_clk) begin
      sample <= pair_word;
    end

`ifndef SYNTHESIS
    // Check that the sample holds what it would load on a held edge
    assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_seen)
      !index_step |-> (sample === pair_word))
      else $error("bank reader: lower sample changed while held");
`endif
  end else begin : g_upper
    logic lane_load;
    logic lane_gate_enable;
    logic lane_clk;

    assign lane_load = ref_time[1:0] == 2'd1;

    // Open the gate in reset too. A simulation applies the asynchronous clear
    // at a clock edge or a falling reset, and a reset low from the start has
    // no falling edge.
    assign lane_gate_enable = lane_load | ~rst_n;

    rxa_clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (lane_gate_enable),
      .test_enable(scan_en),
      .clk_out    (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample <= 32'd0;
      end else if (!lane_on) begin
        sample <= 32'd0;
      end else if (select_index[2]) begin
        sample <= pair_word;
      end else begin
        sample <= lower_sample;
      end
    end
  end

endmodule
