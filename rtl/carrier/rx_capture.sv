// Receive capture and tagging

module rx_capture (
  input  logic        clk,
  input  logic        rst_n,

  // reference time, Gray code on clk_ref
  input  logic [15:0] ref_time_gray,

  // receive pins
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_frame,

  // read side of the capture buffer in reset
  input  logic        flush,

  // capture word {frame, iq, tag, sample}
  output logic        word_valid,
  output logic [31:0] word,
  output logic        frame_seen
);

  logic [15:0] data_q;
  logic        valid_q;
  logic        frame_q;
  logic [15:0] time_gray;
  logic [13:0] time_binary;
  logic        capturing;
  logic        iq;
  logic        start;
  logic        accept;
  logic        word_iq;

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      frame_q <= 1'b0;
    end else begin
      valid_q <= rx_valid;
      frame_q <= rx_frame & rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= rx_data;
  end

  // Synchronize the reference time bit by bit. The synchronizers take no reset, so that they
  // follow the time through a receive reset and the first word taken after it gets a fresh tag.
  for (genvar b = 0; b < 16; b++) begin : g_time_sync
    rxa_sync u_sync (
      .clk     (clk),
      .rst_n   (1'b1),
      .data_in (ref_time_gray[b]),
      .data_out(time_gray[b])
    );
  end

  // Decode the Gray time
  always_comb begin
    for (int b = 0; b < 14; b++) begin
      time_binary[b] = ^(time_gray >> b);
    end
  end

  // Start at a frame word and restart the I/Q alternation there
  assign start  = valid_q & frame_q & ~flush;
  assign accept = valid_q & (capturing | frame_q) & ~flush;
  assign word_iq = ~frame_q & iq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing  <= 1'b0;
      iq         <= 1'b0;
      word_valid <= 1'b0;
      frame_seen <= 1'b0;
    end else if (flush) begin
      capturing  <= 1'b0;
      iq         <= 1'b0;
      word_valid <= 1'b0;
      frame_seen <= 1'b0;
    end else begin
      word_valid <= accept;
      if (start) begin
        capturing  <= 1'b1;
        frame_seen <= 1'b1;
      end
      if (accept) begin
        iq <= ~word_iq;
      end
    end
  end

  // Build the capture word
  always_ff @(posedge clk) begin
    if (accept) begin
      word <= {frame_q, word_iq, time_binary[13:0], data_q};
    end
  end

endmodule
