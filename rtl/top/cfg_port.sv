// Configuration packet port and top registers

module cfg_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // packet port
  input  logic [31:0]      cfg_in_data,
  input  logic             cfg_in_valid,
  output logic             cfg_in_ready,
  output logic [31:0]      cfg_out_data,
  output logic             cfg_out_valid,
  input  logic             cfg_out_ready,

  // register bus to the partitions
  output logic [3:0]       bus_sel,
  output logic             bus_write,
  output logic [3:0]       bus_addr,
  output logic [31:0]      bus_wdata,
  input  logic [3:0][31:0] bus_rdata,

  // top registers
  output logic             enable,
  output logic [3:0]       carrier_enable,
  output logic [10:0]      read_delay,
  output logic [3:0][10:0] offset,
  output logic             recovered_clear,
  output logic [3:0]       lost_clear,
  output logic             drops_clear,
  input  logic [1:0]       align_state,
  input  logic             recovered,
  input  logic [3:0]       lost,
  input  logic [3:0]       live,
  input  logic [3:0]       pending,
  input  logic [3:0]       sample_valid,
  input  logic [31:0]      drops,
  input  logic [47:0]      frame_time
);

  localparam logic [2:0] HEADER     = 3'd0;
  localparam logic [2:0] DATA       = 3'd1;
  localparam logic [2:0] DECODE     = 3'd2;
  localparam logic [2:0] ACCESS     = 3'd3;
  localparam logic [2:0] WAIT       = 3'd4;
  localparam logic [2:0] REPLY      = 3'd5;
  localparam logic [2:0] REPLY_DATA = 3'd6;

  localparam logic [1:0] WRITE = 2'b01;
  localparam logic [1:0] READ  = 2'b10;
  localparam logic [2:0] TOP   = 3'd4;

  localparam logic [1:0] OK      = 2'd0;
  localparam logic [1:0] ILLEGAL = 2'd1;
  localparam logic [1:0] BUSY    = 2'd2;
  localparam logic [1:0] RANGE   = 2'd3;

  localparam logic [31:0] BLOCK_ID = 32'h5258_4103;

  logic [2:0]  phase;
  logic [2:0]  phase_next;
  logic [31:0] header;
  logic [31:0] wdata;
  logic [1:0]  status;
  logic [1:0]  status_next;
  logic        top_write;
  logic [31:0] reply_data;
  logic [15:0] frame_time_high;
  logic [31:0] top_rdata;

  logic [1:0]  opcode;
  logic [2:0]  unit;
  logic [3:0]  addr;
  logic        is_write;
  logic        is_read;
  logic        illegal;
  logic        locked_reg;
  logic        busy;
  logic        out_of_range;
  logic        in_take;
  logic        out_take;

  logic        header_load;
  logic        header_clk;
  logic        wdata_load;
  logic        wdata_clk;
  logic        reply_load;
  logic        reply_clk;
  logic        response_load;
  logic        response_clk;
  logic        frame_high_load;
  logic        frame_high_clk;
  logic        read_delay_load;
  logic        read_delay_clk;
  logic [3:0]  offset_load;
  logic [3:0]  offset_clk;

  assign opcode   = header[31:30];
  assign unit     = header[29:27];
  assign addr     = header[3:0];
  assign is_write = opcode == WRITE;
  assign is_read  = opcode == READ;
  assign in_take  = cfg_in_valid & cfg_in_ready;
  assign out_take = cfg_out_valid & cfg_out_ready;

  // Drive the bus from the packet registers. Only a legal opcode selects a
  // partition, and of the two legal ones only a write has bit 30 set.
  assign bus_write = header[30];
  assign bus_addr  = addr;
  assign bus_wdata = wdata;

  // Check the request
  assign illegal = ~(is_write | is_read)
                 | (unit > TOP)
                 | (header[26:24] != 3'd0)
                 | (header[15:4] != 12'd0)
                 | ((unit == TOP) ? (addr > 4'hA) : (addr > 4'h7));

  assign locked_reg   = (unit == TOP) & (addr >= 4'h1) & (addr <= 4'h5);
  assign busy         = is_write & locked_reg & enable;
  assign out_of_range = is_write & (unit == TOP)
                      & (((addr == 4'h1) & ((wdata < 32'd16) | (wdata > 32'd1008)))
                       | ((addr >= 4'h2) & (addr <= 4'h5) & (wdata > 32'd1023)));

  always_comb begin
    if (illegal) begin
      status_next = ILLEGAL;
    end else if (busy) begin
      status_next = BUSY;
    end else if (out_of_range) begin
      status_next = RANGE;
    end else begin
      status_next = OK;
    end
  end

  // Packet sequence
  always_comb begin
    phase_next = phase;
    case (phase)
      HEADER: begin
        if (in_take) begin
          phase_next = (cfg_in_data[31:30] == WRITE) ? DATA : DECODE;
        end
      end
      DATA: begin
        if (in_take) begin
          phase_next = DECODE;
        end
      end
      DECODE: phase_next = ACCESS;
      ACCESS: phase_next = WAIT;
      WAIT:   phase_next = REPLY;
      REPLY: begin
        if (out_take) begin
          phase_next = is_read ? REPLY_DATA : HEADER;
        end
      end
      REPLY_DATA: begin
        if (out_take) begin
          phase_next = HEADER;
        end
      end
      default: phase_next = HEADER;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= HEADER;
      cfg_in_ready  <= 1'b0;
      cfg_out_valid <= 1'b0;
    end else begin
      phase         <= phase_next;
      cfg_in_ready  <= (phase_next == HEADER) | (phase_next == DATA);
      cfg_out_valid <= (phase_next == REPLY) | (phase_next == REPLY_DATA);
    end
  end

  // Packet words
  assign header_load = in_take & (phase == HEADER);
  assign wdata_load  = in_take & (phase == DATA);

  rxa_clock_gate u_header_gate (
    .clk        (clk),
    .enable     (header_load),
    .test_enable(scan_en),
    .clk_out    (header_clk)
  );

  rxa_clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     (wdata_load),
    .test_enable(scan_en),
    .clk_out    (wdata_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= cfg_in_data;
  end

  always_ff @(posedge wdata_clk) begin
    wdata <= cfg_in_data;
  end

  // Access strobes, one cycle in ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status    <= OK;
      bus_sel   <= '0;
      top_write <= 1'b0;
    end else begin
      if (phase == DECODE) begin
        status <= status_next;
      end
      for (int c = 0; c < 4; c++) begin
        bus_sel[c] <= (phase == DECODE) & (status_next == OK) & (unit == 3'(c));
      end
      top_write <= (phase == DECODE) & (status_next == OK) & is_write & (unit == TOP);
    end
  end

  // Top registers, written at the end of ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable          <= 1'b0;
      carrier_enable  <= 4'hF;
      recovered_clear <= 1'b0;
      lost_clear      <= '0;
      drops_clear     <= 1'b0;
    end else begin
      recovered_clear <= top_write & (addr == 4'h6) & wdata[2];
      lost_clear      <= {4{top_write & (addr == 4'h6)}} & wdata[19:16];
      drops_clear     <= top_write & (addr == 4'h7);
      if (top_write && addr == 4'h0) begin
        enable         <= wdata[0];
        carrier_enable <= wdata[7:4];
      end
    end
  end

  // Read delay and offsets, each on a clock gated by its own write. Their
  // gates open in reset too, because a simulation applies the asynchronous
  // clear at a clock edge or a falling reset, and a reset low from the start
  // has no falling edge.
  assign read_delay_load = (top_write & (addr == 4'h1)) | ~rst_n;

  rxa_clock_gate u_read_delay_gate (
    .clk        (clk),
    .enable     (read_delay_load),
    .test_enable(scan_en),
    .clk_out    (read_delay_clk)
  );

  always_ff @(posedge read_delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= 11'd64;
    end else begin
      read_delay <= wdata[10:0];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_offset
    logic [10:0] lane_offset;

    assign offset_load[c] = (top_write & (addr == 4'(c + 2))) | ~rst_n;

    rxa_clock_gate u_offset_gate (
      .clk        (clk),
      .enable     (offset_load[c]),
      .test_enable(scan_en),
      .clk_out    (offset_clk[c])
    );

    always_ff @(posedge offset_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        lane_offset <= '0;
      end else begin
        lane_offset <= wdata[10:0];
      end
    end

    assign offset[c] = lane_offset;
  end

  // Top register read
  always_comb begin
    case (addr)
      4'h0:    top_rdata = {24'd0, carrier_enable, 3'd0, enable};
      4'h1:    top_rdata = {21'd0, read_delay};
      4'h2:    top_rdata = {21'd0, offset[0]};
      4'h3:    top_rdata = {21'd0, offset[1]};
      4'h4:    top_rdata = {21'd0, offset[2]};
      4'h5:    top_rdata = {21'd0, offset[3]};
      4'h6:    top_rdata = {12'd0, lost, sample_valid, pending, live, 1'b0, recovered, align_state};
      4'h7:    top_rdata = drops;
      4'h8:    top_rdata = frame_time[31:0];
      4'h9:    top_rdata = {16'd0, frame_time_high};
      4'hA:    top_rdata = BLOCK_ID;
      default: top_rdata = 32'd0;
    endcase
  end

  // Take the read data at the end of WAIT, one cycle after the partition's select.
  // A FRAME_TIME_LO read keeps bits 47:32 of the same snapshot for FRAME_TIME_HI.
  assign reply_load      = phase == WAIT;
  assign frame_high_load = ((phase == WAIT) & is_read & (status == OK) & (unit == TOP) & (addr == 4'h8)) | ~rst_n;

  rxa_clock_gate u_reply_gate (
    .clk        (clk),
    .enable     (reply_load),
    .test_enable(scan_en),
    .clk_out    (reply_clk)
  );

  rxa_clock_gate u_frame_high_gate (
    .clk        (clk),
    .enable     (frame_high_load),
    .test_enable(scan_en),
    .clk_out    (frame_high_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (!is_read || status != OK) begin
      reply_data <= 32'd0;
    end else if (unit == TOP) begin
      reply_data <= top_rdata;
    end else begin
      reply_data <= bus_rdata[unit[1:0]];
    end
  end

  always_ff @(posedge frame_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_time_high <= '0;
    end else begin
      frame_time_high <= frame_time[47:32];
    end
  end

  // Response words
  assign response_load = (phase == WAIT) | ((phase == REPLY) & out_take);

  rxa_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_load),
    .test_enable(scan_en),
    .clk_out    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (phase == WAIT) begin
      cfg_out_data <= {opcode, unit, 3'd0, header[23:16], 14'd0, status};
    end else begin
      cfg_out_data <= reply_data;
    end
  end

endmodule
