// Release 1.7 frame-bank columns beside the gated ones

// One bank pair of rxa_top: its writer, its reader and its two banks
module bank_pair_miter #(
  parameter int PAIR = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [12:0] ref_time,
  input  logic        enable,
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        active,
  input  logic [10:0] lane_delay,
  input  logic        lane_on,
  input  logic [31:0] lower_sample,
  output logic        pins_equal,
  output logic        state_equal
);

  logic [1:0]       release_write_enable;
  logic [7:0]       release_write_addr;
  logic [63:0]      release_write_data;
  logic [1:0]       release_read_enable;
  logic [7:0]       release_read_addr;
  logic [1:0][63:0] release_bank_data;
  logic [31:0]      release_sample;

  logic [1:0]       gated_write_next;
  logic [1:0]       gated_write_enable;
  logic [7:0]       gated_write_addr;
  logic [63:0]      gated_write_data;
  logic [1:0]       gated_read_next;
  logic [1:0]       gated_read_enable;
  logic [7:0]       gated_read_addr;
  logic [1:0][63:0] gated_bank_data;
  logic [31:0]      gated_sample;

  // Release 1.7
  bank_writer_release #(.PAIR(PAIR)) u_release_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time),
    .enable      (enable),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .write_enable(release_write_enable),
    .write_addr  (release_write_addr),
    .write_data  (release_write_data)
  );

  frame_bank_release u_release_bank_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_enable(release_write_enable[0]),
    .write_addr  (release_write_addr),
    .write_data  (release_write_data),
    .read_enable (release_read_enable[0]),
    .read_addr   (release_read_addr),
    .read_data   (release_bank_data[0])
  );

  frame_bank_release u_release_bank_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_enable(release_write_enable[1]),
    .write_addr  (release_write_addr),
    .write_data  (release_write_data),
    .read_enable (release_read_enable[1]),
    .read_addr   (release_read_addr),
    .read_data   (release_bank_data[1])
  );

  bank_reader_release #(.PAIR(PAIR)) u_release_reader (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time),
    .active      (active),
    .lane_delay  (lane_delay),
    .lane_on     (lane_on),
    .bank_data   (release_bank_data),
    .lower_sample(lower_sample),
    .read_enable (release_read_enable),
    .read_addr   (release_read_addr),
    .sample      (release_sample)
  );

  // Gated
  bank_writer #(.PAIR(PAIR)) u_gated_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time),
    .enable      (enable),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .write_next  (gated_write_next),
    .write_enable(gated_write_enable),
    .write_addr  (gated_write_addr),
    .write_data  (gated_write_data)
  );

  frame_bank u_gated_bank_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_next  (gated_write_next[0]),
    .write_enable(gated_write_enable[0]),
    .write_addr  (gated_write_addr),
    .write_data  (gated_write_data),
    .read_next   (gated_read_next[0]),
    .read_enable (gated_read_enable[0]),
    .read_addr   (gated_read_addr),
    .read_data   (gated_bank_data[0])
  );

  frame_bank u_gated_bank_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_next  (gated_write_next[1]),
    .write_enable(gated_write_enable[1]),
    .write_addr  (gated_write_addr),
    .write_data  (gated_write_data),
    .read_next   (gated_read_next[1]),
    .read_enable (gated_read_enable[1]),
    .read_addr   (gated_read_addr),
    .read_data   (gated_bank_data[1])
  );

  bank_reader #(.PAIR(PAIR)) u_gated_reader (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time),
    .active      (active),
    .lane_delay  (lane_delay),
    .lane_on     (lane_on),
    .bank_data   (gated_bank_data),
    .lower_sample(lower_sample),
    .read_next   (gated_read_next),
    .read_enable (gated_read_enable),
    .read_addr   (gated_read_addr),
    .sample      (gated_sample)
  );

  // Compare the macro pins: the clock and enables at every step, address and data while
  // A_MEN is high
  logic [1:0] bank_equal;

  assign bank_equal[0] =
      u_release_bank_0.u_sram.macro_clk == u_gated_bank_0.u_sram.macro_clk
    && u_release_bank_0.u_sram.men_q == u_gated_bank_0.u_sram.men_q
    && u_release_bank_0.u_sram.wen_q == u_gated_bank_0.u_sram.wen_q
    && u_release_bank_0.u_sram.ren_q == u_gated_bank_0.u_sram.ren_q
    && (!u_release_bank_0.u_sram.men_q
        || (u_release_bank_0.u_sram.addr_q == u_gated_bank_0.u_sram.addr_q
            && u_release_bank_0.u_sram.wdata_q == u_gated_bank_0.u_sram.wdata_q));

  assign bank_equal[1] =
      u_release_bank_1.u_sram.macro_clk == u_gated_bank_1.u_sram.macro_clk
    && u_release_bank_1.u_sram.men_q == u_gated_bank_1.u_sram.men_q
    && u_release_bank_1.u_sram.wen_q == u_gated_bank_1.u_sram.wen_q
    && u_release_bank_1.u_sram.ren_q == u_gated_bank_1.u_sram.ren_q
    && (!u_release_bank_1.u_sram.men_q
        || (u_release_bank_1.u_sram.addr_q == u_gated_bank_1.u_sram.addr_q
            && u_release_bank_1.u_sram.wdata_q == u_gated_bank_1.u_sram.wdata_q));

  assign pins_equal = &bank_equal;

  // Pair the registers and gate latches that lead to the macro pins. The proof assumes
  // them equal at power-up and checks them equal at every step.
  logic [32 + 32 + 8 + 2 + 3 + 2 + 8 + 1 + 6 - 1:0] release_state;
  logic [$bits(release_state) - 1:0] gated_state;

  assign release_state = {
    u_release_writer.even_q, u_release_writer.odd_q, u_release_writer.write_addr,
    u_release_writer.write_enable, u_release_writer.u_even_gate.u_cell.enabled,
    u_release_writer.u_odd_gate.u_cell.enabled, u_release_writer.u_address_gate.u_cell.enabled,
    u_release_reader.read_enable, u_release_reader.read_addr, u_release_reader.u_index_gate.u_cell.enabled,
    u_release_bank_0.u_sram.men_q, u_release_bank_0.u_sram.wen_q, u_release_bank_0.u_sram.ren_q,
    u_release_bank_1.u_sram.men_q, u_release_bank_1.u_sram.wen_q, u_release_bank_1.u_sram.ren_q
  };

  assign gated_state = {
    u_gated_writer.even_q, u_gated_writer.odd_q, u_gated_writer.write_addr,
    u_gated_writer.write_enable, u_gated_writer.u_even_gate.u_cell.enabled,
    u_gated_writer.u_odd_gate.u_cell.enabled, u_gated_writer.u_address_gate.u_cell.enabled,
    u_gated_reader.read_enable, u_gated_reader.read_addr, u_gated_reader.u_index_gate.u_cell.enabled,
    u_gated_bank_0.u_sram.men_q, u_gated_bank_0.u_sram.wen_q, u_gated_bank_0.u_sram.ren_q,
    u_gated_bank_1.u_sram.men_q, u_gated_bank_1.u_sram.wen_q, u_gated_bank_1.u_sram.ren_q
  };

  assign state_equal = release_state == gated_state;

endmodule

module bank_pair0_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [12:0] ref_time,
  input  logic        enable,
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        active,
  input  logic [10:0] lane_delay,
  input  logic        lane_on,
  input  logic [31:0] lower_sample,
  output logic        pins_equal,
  output logic        state_equal
);

  bank_pair_miter #(.PAIR(0)) u_miter (.*);

endmodule

module bank_pair1_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [12:0] ref_time,
  input  logic        enable,
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        active,
  input  logic [10:0] lane_delay,
  input  logic        lane_on,
  input  logic [31:0] lower_sample,
  output logic        pins_equal,
  output logic        state_equal
);

  bank_pair_miter #(.PAIR(1)) u_miter (.*);

endmodule

// One frame store of rxa_top_b1k
module frame_store_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [12:0] ref_time,
  input  logic        enable,
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        active,
  input  logic [10:0] lane_delay,
  input  logic        lane_on,
  input  logic [31:0] lower_sample,
  output logic        pins_equal,
  output logic        state_equal
);

  logic [31:0] release_sample;
  logic [31:0] gated_sample;

  frame_store_release u_release_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .ref_time  (ref_time),
    .enable    (enable),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .active    (active),
    .lane_delay(lane_delay),
    .lane_on   (lane_on),
    .sample    (release_sample)
  );

  frame_store u_gated_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .ref_time  (ref_time),
    .enable    (enable),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .active    (active),
    .lane_delay(lane_delay),
    .lane_on   (lane_on),
    .sample    (gated_sample)
  );

  // Compare the macro pins as for rxa_top, and the wrapper's reading output at every step
  assign pins_equal =
      u_release_store.u_sram.macro_clk == u_gated_store.u_sram.macro_clk
    && u_release_store.u_sram.men_q == u_gated_store.u_sram.men_q
    && u_release_store.u_sram.wen_q == u_gated_store.u_sram.wen_q
    && u_release_store.u_sram.ren_q == u_gated_store.u_sram.ren_q
    && (!u_release_store.u_sram.men_q
        || (u_release_store.u_sram.addr_q == u_gated_store.u_sram.addr_q
            && u_release_store.u_sram.wdata_q == u_gated_store.u_sram.wdata_q))
    && u_release_store.macro_reading == u_gated_store.macro_reading;

  // Pair the registers and gate latches that lead to the macro pins
  logic [32 + 32 + 10 + 1 + 1 + 10 + 3 + 4 - 1:0] release_state;
  logic [$bits(release_state) - 1:0] gated_state;

  assign release_state = {
    u_release_store.even_q, u_release_store.odd_q, u_release_store.write_addr,
    u_release_store.write_enable, u_release_store.read_enable, u_release_store.read_addr,
    u_release_store.u_sram.men_q, u_release_store.u_sram.wen_q, u_release_store.u_sram.ren_q,
    u_release_store.u_even_gate.u_cell.enabled, u_release_store.u_odd_gate.u_cell.enabled,
    u_release_store.u_address_gate.u_cell.enabled, u_release_store.u_index_gate.u_cell.enabled
  };

  assign gated_state = {
    u_gated_store.even_q, u_gated_store.odd_q, u_gated_store.write_addr,
    u_gated_store.write_enable, u_gated_store.read_enable, u_gated_store.read_addr,
    u_gated_store.u_sram.men_q, u_gated_store.u_sram.wen_q, u_gated_store.u_sram.ren_q,
    u_gated_store.u_even_gate.u_cell.enabled, u_gated_store.u_odd_gate.u_cell.enabled,
    u_gated_store.u_address_gate.u_cell.enabled, u_gated_store.u_index_gate.u_cell.enabled
  };

  assign state_equal = release_state == gated_state;

endmodule
