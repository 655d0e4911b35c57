// Bank reader and set assembly

module bank_reader (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [47:0]          ref_time,
  input  logic                 active,
  input  logic [10:0]          read_delay,
  input  logic [3:0][10:0]     offset,
  input  logic [3:0][3:0][63:0] bank_data,
  input  logic [3:0]           lane_on,
  output logic [3:0][3:0]      read_enable,
  output logic [3:0][7:0]      read_addr,
  output logic [3:0][10:0]     lane_index,
  output logic [127:0]         set_data,
  output logic [45:0]          set_index
);

  logic             launch;
  logic             select;
  logic [3:0][10:0] lane_delay;
  logic [3:0][10:0] lane_next;
  logic [3:0][63:0] word;
  logic [3:0][31:0] sample;

  // Common read index of the set that out_stage takes at the next clk_div4 edge
  always_ff @(posedge clk) begin
    set_index <= ref_time[47:2] - {35'd0, read_delay} - 46'd1;
  end

  // Lane distance behind the writers
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      lane_delay[c] <= read_delay + offset[c];
    end
  end

  // Lane index of the next set, valid from the edge with ref_time 1 mod 4 to the next 0 mod 4
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lane_next[c] = ref_time[12:2] - lane_delay[c];
    end
  end

  // Launch reads at ref_time 1 mod 4, so slot 3 or 7 by the lane index parity.
  // Only an even index reads, and the odd one after it uses the same word.
  assign launch = ref_time[1:0] == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int b = 0; b < 4; b++) begin
          read_enable[c][b] <= launch & active & ~lane_next[c][0] & (lane_next[c][10:9] == 2'(b));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      read_addr[c] <= lane_next[c][8:1];
    end
  end

  // Hold the lane index from ref_time 3 mod 4 until the set is taken
  assign select = ref_time[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (select) begin
      lane_index <= lane_next;
    end
  end

  // Select bank, then half, then zero the lanes that are not live
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      word[c]   = bank_data[c][lane_index[c][10:9]];
      sample[c] = lane_index[c][0] ? word[c][63:32] : word[c][31:0];
      set_data[32*c +: 32] = lane_on[c] ? sample[c] : 32'd0;
    end
  end

endmodule
