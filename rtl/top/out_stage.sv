// Output stage with skid buffer

module out_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         set_valid,
  input  logic [127:0] set_data,
  input  logic [45:0]  set_index,
  input  logic [45:0]  frame_index,
  input  logic         frame_seen,
  input  logic         drops_clear,
  input  logic         out_ready,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_frame,
  output logic [47:0]  out_timestamp,
  output logic [31:0]  drops
);

  logic         set_frame;
  logic         take;
  logic         main_free;
  logic         drop;
  logic         skid_valid;
  logic         skid_frame;
  logic [127:0] skid_data;
  logic [45:0]  skid_index;
  logic [45:0]  main_index;
  logic         skid_load;
  logic         skid_clk;
  logic         drops_load;
  logic         drops_clk;

  // Mark the set that holds the last frame sync
  assign set_frame = frame_seen & (set_index == frame_index);

  assign take      = out_valid & out_ready;
  assign main_free = take | ~out_valid;
  assign drop      = set_valid & out_valid & skid_valid & ~take;

  // Output place: refill from the skid place first, so sets leave in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_frame  <= 1'b0;
      skid_valid <= 1'b0;
      skid_frame <= 1'b0;
    end else if (main_free) begin
      if (skid_valid) begin
        out_valid  <= 1'b1;
        out_frame  <= skid_frame;
        skid_valid <= set_valid;
        skid_frame <= set_frame;
      end else begin
        out_valid  <= set_valid;
        out_frame  <= set_frame;
      end
    end else if (!skid_valid) begin
      skid_valid <= set_valid;
      skid_frame <= set_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        out_data   <= skid_data;
        main_index <= skid_index;
      end else begin
        out_data   <= set_data;
        main_index <= set_index;
      end
    end
  end

  // Skid place, which seldom loads while the output is taken
  assign skid_load = main_free ? skid_valid : ~skid_valid;

  rxa_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .clk_out    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data  <= set_data;
    skid_index <= set_index;
  end

  assign out_timestamp = {main_index, 2'b00};

  // Count whole sets dropped while both places are full, saturating. A clear
  // in the same cycle as a drop leaves 1, so no drop goes uncounted. The gate
  // opens in reset too, because a simulation applies the asynchronous clear at
  // a clock edge or a falling reset, and a reset low from the start has no
  // falling edge.
  assign drops_load = drops_clear | (drop & (drops != 32'hffff_ffff)) | ~rst_n;

  rxa_clock_gate u_drops_gate (
    .clk        (clk),
    .enable     (drops_load),
    .test_enable(scan_en),
    .clk_out    (drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else if (drops_clear) begin
      drops <= {31'd0, drop};
    end else begin
      drops <= drops + 32'd1;
    end
  end

endmodule
