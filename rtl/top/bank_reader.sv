// Bank reader of one bank pair

module bank_reader #(
  parameter int PAIR = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [12:0]     ref_time,
  input  logic            active,
  input  logic [10:0]     lane_delay,
  input  logic            lane_on,
  input  logic [1:0][63:0] bank_data,
  input  logic [31:0]     lower_sample,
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

  // Lane index of the set that the next launch reads
  assign lane_next = ref_time[12:2] - lane_delay;

  // Launch reads at ref_time 1 mod 4, so slot 3 or 7 by the lane index parity.
  // Only an even index reads, and the odd one after it uses the same word.
  assign launch = ref_time[1:0] == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        read_enable[b] <= launch & active & ~lane_next[0] & (lane_next[10:9] == 2'(2 * PAIR + b));
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= lane_next[8:1];
  end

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
    always_ff @(posedge clk) begin
      sample <= pair_word;
    end
  end else begin : g_upper
    logic lane_load;

    assign lane_load = ref_time[1:0] == 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample <= 32'd0;
      end else if (lane_load) begin
        if (!lane_on) begin
          sample <= 32'd0;
        end else if (select_index[2]) begin
          sample <= pair_word;
        end else begin
          sample <= lower_sample;
        end
      end
    end
  end

endmodule
