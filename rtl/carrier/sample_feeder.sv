// Sample feeder from the capture buffer to the window

module sample_feeder #(
  // Four entries cover the read latency at one word per clk_ref cycle, the rate that a pull-in
  // with an advance of 2 on every output needs. Three gave only three samples in four clk_div2 cycles.
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        div2_rising,

  // capture buffer read port
  output logic        read_request,
  input  logic [1:0]  read_pending,
  input  logic        read_valid,
  input  logic [31:0] read_data,

  // window, which flips take_toggle on clk_div2 for every sample it takes
  input  logic        take_toggle,
  output logic        head_valid,
  output logic        head_frame,
  output logic [13:0] head_tag,
  output logic [15:0] head_i,
  output logic [15:0] head_q,
  output logic        full,
  output logic        flushing
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int WORD_BITS  = $clog2(2 * DEPTH + 1);

  logic                  move;
  logic                  take_seen;
  logic                  pop;
  logic                  pair_done;
  logic                  push;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] kept;
  logic [WORD_BITS-1:0]  occupancy;
  logic                  held_valid;
  logic                  held_frame;
  logic [13:0]           held_tag;
  logic [15:0]           held_i;
  logic                  pair_valid;
  logic [15:0]           pair_q;
  logic [15:0]           push_q;
  logic                  word_frame;
  logic                  word_q;
  logic [13:0]           word_tag;
  logic [15:0]           word_sample;
  logic                  held_load;
  logic                  held_clk;
  logic                  pair_clk;

  // Entries of the queue, each held in its own registers below
  logic [DEPTH-1:0]       entry_frame;
  logic [DEPTH-1:0][13:0] entry_tag;
  logic [DEPTH-1:0][15:0] entry_i;
  logic [DEPTH-1:0][15:0] entry_q;

  assign word_frame  = read_data[31];
  assign word_q      = read_data[30];
  assign word_tag    = read_data[29:16];
  assign word_sample = read_data[15:0];

  // Count the words held here or on their way, and ask for more while there is room
  assign occupancy    = WORD_BITS'(2 * count) + WORD_BITS'(held_valid) + WORD_BITS'(2 * pair_valid)
                      + WORD_BITS'(read_pending);
  assign read_request = occupancy < WORD_BITS'(2 * DEPTH);

  // Move the queue and the window's flush only between clk_div2 edges, which read them.
  // A pair completed at a clk_div2 edge waits in pair_q for the next edge.
  assign move      = ~div2_rising;
  assign pop       = move & (take_toggle != take_seen);
  assign pair_done = read_valid & word_q & held_valid;
  assign push      = move & (pair_valid | pair_done);
  assign push_q    = pair_valid ? pair_q : word_sample;
  assign kept      = count - COUNT_BITS'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_seen  <= 1'b0;
      flushing   <= 1'b0;
      count      <= '0;
      held_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      if (move) begin
        take_seen <= take_toggle;
        flushing  <= flush;
      end
      if (flushing) begin
        held_valid <= 1'b0;
        pair_valid <= 1'b0;
        if (move) begin
          count <= '0;
        end
      end else begin
        if (move) begin
          count <= kept + COUNT_BITS'(push);
        end
        if (read_valid) begin
          held_valid <= ~word_q;
        end
        pair_valid <= pair_done & ~move;
      end
    end
  end

  // Hold an I word until its Q word arrives
  assign held_load = read_valid & ~word_q;

  rxa_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (held_load),
    .test_enable(scan_en),
    .clk_out    (held_clk)
  );

  rxa_clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (pair_done),
    .test_enable(scan_en),
    .clk_out    (pair_clk)
  );

  always_ff @(posedge held_clk) begin
    held_frame <= word_frame;
    held_tag   <= word_tag;
    held_i     <= word_sample;
  end

  always_ff @(posedge pair_clk) begin
    pair_q <= word_sample;
  end

  // Shift the queue towards the head on a pop and append each pair. Each entry has a clock gate
  // and registers of its own, since its loads differ from the others'.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        append;
    logic        entry_load;
    logic        entry_clk;
    logic        frame;
    logic [13:0] tag;
    logic [15:0] sample_i;
    logic [15:0] sample_q;

    assign append     = push && COUNT_BITS'(e) == kept;
    assign entry_load = append || (pop && e < DEPTH - 1);

    rxa_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_load),
      .test_enable(scan_en),
      .clk_out    (entry_clk)
    );

    if (e < DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        if (append) begin
          frame    <= held_frame;
          tag      <= held_tag;
          sample_i <= held_i;
          sample_q <= push_q;
        end else begin
          frame    <= entry_frame[e + 1];
          tag      <= entry_tag[e + 1];
          sample_i <= entry_i[e + 1];
          sample_q <= entry_q[e + 1];
        end
      end
    end else begin : g_append
      always_ff @(posedge entry_clk) begin
        frame    <= held_frame;
        tag      <= held_tag;
        sample_i <= held_i;
        sample_q <= push_q;
      end
    end

    assign entry_frame[e] = frame;
    assign entry_tag[e]   = tag;
    assign entry_i[e]     = sample_i;
    assign entry_q[e]     = sample_q;
  end

  assign head_valid = count != '0;
  assign head_frame = entry_frame[0];
  assign head_tag   = entry_tag[0];
  assign head_i     = entry_i[0];
  assign head_q     = entry_q[0];
  assign full       = count == COUNT_BITS'(DEPTH);

endmodule
