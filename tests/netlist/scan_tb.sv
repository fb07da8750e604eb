`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = `CHAINS;
  localparam int LENGTH_MAX = 4096;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef LEVEL_BANK
  dde_bank dut (
    .clk(clk),
    .rst_n(1'b0),
    .ring_clk(clk),
    .ring_rst_n(1'b0),
    .req_valid(1'b0),
    .req_data(67'd0),
    .dsc_valid(1'b0),
    .dsc_slot(9'd0),
    .dsc_data(64'd0),
    .req_free(),
    .rsp_valid(),
    .rsp_data(),
    .ring_in_data(8'd0),
    .ring_in_frame(1'b0),
    .ring_out_data(),
    .ring_out_frame(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  dde_top dut (
    .clk(clk),
    .rst_n(1'b0),
    .s_axis_tdata(128'd0),
    .s_axis_tkeep(16'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(8'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .match_data(),
    .match_valid(),
    .match_ready(1'b0),
    .dix_data(),
    .dix_valid(),
    .dix_credit(1'b0),
    .dix_ready(),
    .ring_clk(clk),
    .ring_rst_n(1'b0),
    .ring_in_data(8'd0),
    .ring_in_frame(1'b0),
    .ring_out_data(),
    .ring_out_frame(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // {inverted, length} for each chain
  logic [16:0] chain_table [0:CHAINS-1];
  int length [CHAINS];
  logic inverted [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  // one pseudo-random sequence for each chain
  logic [31:0] state [CHAINS];
  logic [0:2*LENGTH_MAX+31] sent [CHAINS];

  string table_file;
  int cycles;
  int length_longest;
  int failed;

  initial begin
    if (!$value$plusargs("table=%s", table_file)) begin
      $display("SCAN FAIL no +table=FILE");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      chain_table[c] = 17'h1ffff;
    end
    $readmemh(table_file, chain_table);
    length_longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (^chain_table[c] === 1'bx || chain_table[c] == 17'h1ffff || chain_table[c][15:0] > LENGTH_MAX) begin
        $display("SCAN FAIL no valid entry for chain %0d in %s", c, table_file);
        $finish;
      end
      length[c] = chain_table[c][15:0];
      inverted[c] = chain_table[c][16];
      if (length[c] > length_longest) begin
        length_longest = length[c];
      end
      state[c] = 32'h9e37_79b9 ^ (c * 32'h0101_0f1d + 1);
      checked[c] = 0;
      errors[c] = 0;
      first_error[c] = -1;
    end

    // twice the longest chain, so every chain is flushed through with known bits
    cycles = 2 * length_longest + 32;

    // 10 ns shift clock, scan_in driven mid-low and scan_out sampled just before the edge
    for (int n = 0; n < cycles; n++) begin
      #2.5;
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        sent[c][n] = state[c][0];
        scan_in[c] = state[c][0];
      end
      #2.0;

      // Every flop starts unknown, so scan_out stays unknown for exactly the
      // chain's length before it repeats scan_in.
      for (int c = 0; c < CHAINS; c++) begin
        logic expected;

        if (n < length[c]) begin
          expected = 1'bx;
        end else begin
          expected = sent[c][n - length[c]] ^ inverted[c];
          checked[c]++;
        end
        if (scan_out[c] !== expected) begin
          errors[c]++;
          if (first_error[c] < 0) begin
            first_error[c] = n;
          end
        end
      end
      #0.5 clk = 1'b1;
      #5.0 clk = 1'b0;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d length %0d inverted %0d checked %0d errors %0d first_error %0d", c, length[c],
               inverted[c], checked[c], errors[c], first_error[c]);
      if (errors[c] > 0 || (length[c] > 0 && checked[c] == 0)) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains, %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
