// Aligner, read position and carrier admission

module align_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [47:0]      ref_time,
  input  logic             enable,
  input  logic [3:0]       carrier_enable,
  input  logic [10:0]      read_delay,
  input  logic [3:0][10:0] offset,
  input  logic [3:0]       smp_valid,
  input  logic [3:0]       smp_frame,
  input  logic             recovered_clear,
  output logic [1:0]       state,
  output logic             active,
  output logic             running,
  output logic [3:0]       write_allow,
  output logic [3:0][10:0] lane_delay,
  output logic [45:0]      set_index,
  output logic [3:0]       sample_valid,
  output logic [3:0]       live,
  output logic [3:0]       pending,
  output logic             recovered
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
  // index of the set that out_stage takes at the next clk_div4 edge
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      lane_delay[c] <= read_delay + offset[c];
    end
    set_index <= ref_time[47:2] - {35'd0, read_delay} - 46'd1;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int c = 0; c < 4; c++) begin
        lane_index[c] <= ref_time[12:2] - lane_delay[c];
      end
    end
  end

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

  // First index of a pending carrier
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (update && carrier[c] == DROPPED) begin
        start_index[c] <= write_index;
      end
    end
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
    end else if (recovered_clear) begin
      recovered <= 1'b0;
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
