module dde_front_rabin
  import dde_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 beat_valid,
  input  logic [127:0]         beat_data,
  input  logic                 beat_last,
  input  logic [15:0]          byte_valid_3,

  input  logic [11:0]          chunk_mask,
  input  logic [3:0]           anchor_mask,
  input  logic [3:0]           anchor_value,

  output logic [15:0][31:0]    fingerprint,
  output logic [15:0]          boundary_match,
  output logic [15:0]          anchor_match
);

  typedef logic [31:0] word_t;
  typedef logic [31:0][31:0] matrix_t;

  function automatic word_t power(input int exponent);
    logic [32:0] value;
    value = 33'd1;
    for (int step = 0; step < exponent; step++) begin
      value = value << 1;
      if (value[32]) begin
        value = value ^ RABIN_POLY;
      end
    end
    return value[31:0];
  endfunction

  // row r of the map v -> v * x^exponent mod P, so that bit r of the
  // product is the parity of v & rows[r]
  function automatic matrix_t product(input int exponent);
    logic [32*32-1:0] rows;
    word_t column;
    rows = '0;
    for (int index = 0; index < 32; index++) begin
      column = power(exponent + index);
      for (int row = 0; row < 32; row++) begin
        rows[32*row + index] = column[row];
      end
    end
    return rows;
  endfunction

  localparam matrix_t SHIFT_0 = product(0);
  localparam matrix_t SHIFT_8 = product(8);
  localparam matrix_t SHIFT_16 = product(16);
  localparam matrix_t SHIFT_24 = product(24);
  localparam matrix_t SHIFT_32 = product(32);
  localparam matrix_t SHIFT_64 = product(64);
  localparam matrix_t SHIFT_96 = product(96);
  localparam matrix_t SHIFT_128 = product(128);
  localparam matrix_t LEAVE = product(8 * WINDOW_BYTES);

  // leaving bytes, two beats back in the same frame
  logic [127:0] history_1;
  logic [127:0] history_2;
  logic history_clk;
  logic history_clear;

  assign history_clear = !rst_n || beat_last;

  dde_clock_gate u_history_gate (
    .clk(clk),
    .enable(beat_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (history_clear) begin
      history_1 <= '0;
      history_2 <= '0;
    end else begin
      history_1 <= beat_data;
      history_2 <= history_1;
    end
  end

  // stage 1: term of each byte position, entering byte plus leaving byte * x^256
  logic [15:0][31:0] term;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      for (int row = 0; row < 32; row++) begin
        term[position][row] = ^(history_2[8*position +: 8] & LEAVE[row][7:0]);
      end
      term[position][7:0] = term[position][7:0] ^ beat_data[8*position +: 8];
    end
  end

  logic valid_1;
  logic last_1;
  logic [15:0][31:0] term_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= beat_valid;
    end
    last_1 <= beat_last;
    term_1 <= term;
  end

  // stage 2: prefix of each group of four positions,
  // part[g][r] = sum over k <= r of term[4g+k] * x^(8(r-k))
  logic [3:0][3:0][31:0] part;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int row = 0; row < 32; row++) begin
        part[group][0][row] = term_1[4*group][row];
        part[group][1][row] = ^({term_1[4*group], term_1[4*group+1]}
                                & {SHIFT_8[row], SHIFT_0[row]});
        part[group][2][row] = ^({term_1[4*group], term_1[4*group+1], term_1[4*group+2]}
                                & {SHIFT_16[row], SHIFT_8[row], SHIFT_0[row]});
        part[group][3][row] = ^({term_1[4*group], term_1[4*group+1], term_1[4*group+2],
                                 term_1[4*group+3]}
                                & {SHIFT_24[row], SHIFT_16[row], SHIFT_8[row], SHIFT_0[row]});
      end
    end
  end

  logic valid_2;
  logic last_2;
  logic [3:0][3:0][31:0] part_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    last_2 <= last_1;
    part_2 <= part;
  end

  // stage 3: state loop, and the fingerprints that end each group
  word_t state;
  logic [4:0][31:0] carry;
  logic state_clk;

  always_comb begin
    carry[0] = state;
    for (int row = 0; row < 32; row++) begin
      carry[1][row] = ^({state, part_2[0][3]} & {SHIFT_32[row], SHIFT_0[row]});
      carry[2][row] = ^({state, part_2[0][3], part_2[1][3]}
                        & {SHIFT_64[row], SHIFT_32[row], SHIFT_0[row]});
      carry[3][row] = ^({state, part_2[0][3], part_2[1][3], part_2[2][3]}
                        & {SHIFT_96[row], SHIFT_64[row], SHIFT_32[row], SHIFT_0[row]});
      carry[4][row] = ^({state, part_2[0][3], part_2[1][3], part_2[2][3], part_2[3][3]}
                        & {SHIFT_128[row], SHIFT_96[row], SHIFT_64[row], SHIFT_32[row],
                           SHIFT_0[row]});
    end
  end

  dde_clock_gate u_state_gate (
    .clk(clk),
    .enable(valid_2 || !rst_n),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  // the window restarts after the last beat of a frame
  always_ff @(posedge state_clk) begin
    if (!rst_n || last_2) begin
      state <= '0;
    end else begin
      state <= carry[4];
    end
  end

  logic [4:0][31:0] carry_3;
  logic [3:0][2:0][31:0] part_3;

  always_ff @(posedge clk) begin
    carry_3 <= carry;
    for (int group = 0; group < 4; group++) begin
      part_3[group] <= part_2[group][2:0];
    end
  end

  // stage 4: position fingerprints and mask compares
  logic [15:0][31:0] position;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int row = 0; row < 32; row++) begin
        position[4*group][row] = ^({carry_3[group], part_3[group][0]}
                                   & {SHIFT_8[row], SHIFT_0[row]});
        position[4*group+1][row] = ^({carry_3[group], part_3[group][1]}
                                     & {SHIFT_16[row], SHIFT_0[row]});
        position[4*group+2][row] = ^({carry_3[group], part_3[group][2]}
                                     & {SHIFT_24[row], SHIFT_0[row]});
      end
      position[4*group+3] = carry_3[group+1];
    end
  end

  always_ff @(posedge clk) begin
    fingerprint <= position;
    for (int index = 0; index < 16; index++) begin
      boundary_match[index] <= &(position[index][11:0] | ~chunk_mask);
      anchor_match[index] <= byte_valid_3[index] && anchor_value != 4'd0
                             && (position[index][31:28] & anchor_mask) == anchor_value;
    end
  end

endmodule
