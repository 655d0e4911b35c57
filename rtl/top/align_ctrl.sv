// Aligner, read position and carrier admission

module align_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [47:0]      ref_time,
  input  logic             enable,
  input  logic [3:0]       carrier_enable,
  input  logic [10:0]      read_delay,
  input  logic [3:0][10:0] offset,
  input  logic [3:0]       smp_valid,
  input  logic [3:0]       smp_frame,
  input  logic             recovered_clear,
  input  logic [3:0]       lost_clear,
  output logic [1:0]       state,
  output logic             active,
  output logic             running,
  output logic [3:0]       write_allow,
  output logic [3:0][10:0] lane_delay,
  output logic [45:0]      set_index,
  output logic [3:0]       sample_valid,
  output logic [3:0]       live,
  output logic [3:0]       pending,
  output logic             recovered,
  output logic [3:0]       lost
);

  // Safe state machine, as in "Języki Opisu Sprzętu, Wykład 6: Automat
  // skończony FSM" (AGH WFiIS), section "Bezpieczny automat": every unused
  // code goes back to the reset state on the next edge and sets the sticky
  // recovery flag. The codes are the values that STATUS reports.
  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] FILL    = 2'd1;
  localparam logic [1:0] RUN     = 2'd2;
  localparam logic [1:0] DROPPED = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] LIVE    = 2'd2;

  logic             update;
  logic             accept;
  logic [3:0]       sample_frame;
  logic [10:0]      write_index;
  logic [3:0][10:0] lane_index;
  logic [10:0]      fill_count;
  logic [3:0][1:0]  carrier;
  logic [3:0][10:0] start_index;
  logic [3:0]       carrier_illegal;
  logic             illegal;
  logic             accept_clk;
  logic             delay_load;
  logic             delay_clk;
  logic             index_step;
  logic             index_clk;
  logic [3:0]       start_load;
  logic [3:0]       start_clk;
  logic             recovery_drop;
  logic             clear_seen;
  logic [3:0]       lost_set;
  logic [3:0]       lost_clear_now;
  logic             recovered_clear_now;

  // Step once per output slot, on the edge after the writers took it
  assign accept      = ref_time[1:0] == 2'd3;
  assign update      = ref_time[1:0] == 2'd0;
  assign write_index = ref_time[12:2] - 11'd1;

  // Status of the last output slot, taken at the writers' edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= '0;
      sample_frame <= '0;
    end else if (accept) begin
      sample_valid <= smp_valid;
      sample_frame <= smp_frame;
    end
  end

  // Read position: each lane's distance behind the writers, the lane index
  // of the set just read, held from ref_time 3 mod 4, and the common read
  // index of the set that out_stage takes at the next clk_div4 edge.
  // The configuration is written only while the aligner is idle, so the
  // distances load only then, and the read index after each step of ref_time.
  // Both load in reset, where the aligner is idle and ref_time is 0.
  assign delay_load = ~active;
  assign index_step = update | ~active;

  rxa_clock_gate u_delay_gate (
    .clk        (clk),
    .enable     (delay_load),
    .test_enable(scan_en),
    .clk_out    (delay_clk)
  );

  rxa_clock_gate u_index_gate (
    .clk        (clk),
    .enable     (index_step),
    .test_enable(scan_en),
    .clk_out    (index_clk)
  );

  always_ff @(posedge delay_clk) begin
    for (int c = 0; c < 4; c++) begin
      lane_delay[c] <= read_delay + offset[c];
    end
  end

  always_ff @(posedge index_clk) begin
    set_index <= ref_time[47:2] - {35'd0, read_delay} - 46'd1;
  end

  rxa_clock_gate u_accept_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .clk_out    (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    for (int c = 0; c < 4; c++) begin
      lane_index[c] <= ref_time[12:2] - lane_delay[c];
    end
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

  // Check that the distances and the read index hold what they would load on a held edge
  for (genvar c = 0; c < 4; c++) begin : g_delay_check
    assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_seen)
      !delay_load |-> (lane_delay[c] === 11'(read_delay + offset[c])))
      else $error("aligner: lane %0d distance changed while held", c);
  end

  assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_seen)
    !index_step |-> (set_index === ref_time[47:2] - {35'd0, read_delay} - 46'd1))
    else $error("aligner: read index changed while held");
`endif

  assign active  = (state == FILL) | (state == RUN);
  assign running = state == RUN;

  // Aligner states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      fill_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (update && enable) begin
            state      <= FILL;
            fill_count <= read_delay;
          end
        end
        FILL: begin
          if (update) begin
            if (!enable) begin
              state <= IDLE;
            end else if (fill_count == 11'd1) begin
              state <= RUN;
            end else begin
              fill_count <= fill_count - 11'd1;
            end
          end
        end
        RUN: begin
          if (update && !enable) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Carrier admission
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        case (carrier[c])
          DROPPED: begin
            if (update && active && carrier_enable[c] && sample_valid[c] && sample_frame[c]) begin
              carrier[c] <= PENDING;
            end
          end
          PENDING: begin
            if (update) begin
              if (!active || !carrier_enable[c] || !sample_valid[c]) begin
                carrier[c] <= DROPPED;
              end else if (lane_index[c] == start_index[c]) begin
                carrier[c] <= LIVE;
              end
            end
          end
          LIVE: begin
            if (update && (!active || !carrier_enable[c] || !sample_valid[c])) begin
              carrier[c] <= DROPPED;
            end
          end
          default: begin
            carrier[c] <= DROPPED;
          end
        endcase
      end
    end
  end

  // First index of a pending carrier, one register and gate per carrier
  for (genvar c = 0; c < 4; c++) begin : g_start
    logic [10:0] first_index;

    assign start_load[c] = update & (carrier[c] == DROPPED);

    rxa_clock_gate u_start_gate (
      .clk        (clk),
      .enable     (start_load[c]),
      .test_enable(scan_en),
      .clk_out    (start_clk[c])
    );

    always_ff @(posedge start_clk[c]) begin
      first_index <= write_index;
    end

    assign start_index[c] = first_index;
  end

  // Sticky flag of a recovered illegal code
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      carrier_illegal[c] = carrier[c] == 2'd3;
    end
  end

  assign illegal = (state == 2'd3) | (|carrier_illegal);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recovered <= 1'b0;
    end else if (illegal) begin
      recovered <= 1'b1;
    end else if (recovered_clear_now) begin
      recovered <= 1'b0;
    end
  end

  // Carriers lost other than by CTRL or reset, with CTRL read at the slot's edge.
  // Every carrier that is live or pending when an illegal aligner code is left is
  // dropped at the next output slot, which recovery_drop marks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recovery_drop <= 1'b0;
    end else begin
      recovery_drop <= (state == 2'd3) | (recovery_drop & ~update);
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lost_set[c] = carrier_illegal[c]
                  | (update & ((carrier[c] == PENDING) | (carrier[c] == LIVE)) & enable & carrier_enable[c]
                     & (active ? ~sample_valid[c] : ((state == 2'd3) | recovery_drop)));
    end
  end

  // Clear at the first clk_ref edge of the clk_div4 cycle that holds the write.
  // A loss or a recovery at that edge or later in the cycle wins, so none is missed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= (|lost_clear) | recovered_clear;
    end
  end

  assign lost_clear_now      = clear_seen ? 4'd0 : lost_clear;
  assign recovered_clear_now = clear_seen ? 1'b0 : recovered_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= '0;
    end else begin
      lost <= lost_set | (lost & ~lost_clear_now);
    end
  end

  // Status and controls
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      write_allow[c] = active & carrier_enable[c];
      live[c]        = carrier[c] == LIVE;
      pending[c]     = carrier[c] == PENDING;
    end
  end

endmodule
