module dde_bank_registers
  import dde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  // only the ERR_INJECT fields are stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] access_read_data,
  input  logic        lookup,
  input  logic        lookup_hit,
  input  logic [2:0]  corrected_entries,
  input  logic [2:0]  uncorrectable_entries,
  input  logic        inject_used,
  output logic        inject_armed,
  output logic [1:0]  inject_way,
  output logic [6:0]  inject_bits
);

  // error injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
      inject_way <= '0;
      inject_bits <= '0;
    end else if (access_valid && access_write && access_address == REG_ERR_INJECT) begin
      inject_armed <= access_write_data[31];
      inject_way <= access_write_data[9:8];
      inject_bits <= access_write_data[6:0];
    end else if (inject_used) begin
      inject_armed <= 1'b0;
    end
  end

  // counters
  logic [31:0] lookups;
  logic [31:0] hits;
  logic [31:0] corrected;
  logic [31:0] uncorrectable;

  dde_bank_counter u_lookups (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .increment({2'd0, lookup}),
    .count(lookups)
  );

  dde_bank_counter u_hits (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .increment({2'd0, lookup && lookup_hit}),
    .count(hits)
  );

  dde_bank_counter u_corrected (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .increment(corrected_entries),
    .count(corrected)
  );

  dde_bank_counter u_uncorrectable (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .increment(uncorrectable_entries),
    .count(uncorrectable)
  );

  // read data
  always_comb begin
    case (access_address)
      REG_IDENT: access_read_data = BANK_IDENT;
      REG_ERR_INJECT: access_read_data = {inject_armed, 21'd0, inject_way, 1'b0, inject_bits};
      REG_LOOKUPS: access_read_data = lookups;
      REG_BANK_HITS: access_read_data = hits;
      REG_CORRECTED: access_read_data = corrected;
      REG_UNCORRECTABLE: access_read_data = uncorrectable;
      default: access_read_data = '0;
    endcase
  end

endmodule
