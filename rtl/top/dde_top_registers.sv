module dde_top_registers
  import dde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ring node access
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  access_read_data,

  // configuration
  output logic [11:0]  chunk_mask,
  output logic [3:0]   anchor_mask,
  output logic [3:0]   anchor_value,

  // counter events
  input  logic [1:0]   event_issued,
  input  logic [4:0]   event_drop_queue,
  input  logic [1:0]   event_drop_credit,
  input  logic         event_chunk,
  input  logic [1:0]   event_dix_drop,
  input  logic [1:0]   event_hits
);

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_mask <= 12'hfff;
      anchor_mask <= 4'hf;
      anchor_value <= 4'h1;
    end else if (access_valid && access_write) begin
      if (access_address == REG_CHUNK_MASK) begin
        chunk_mask <= access_write_data[11:0];
      end
      if (access_address == REG_ANCHOR) begin
        anchor_mask <= access_write_data[3:0];
        anchor_value <= access_write_data[7:4];
      end
    end
  end

  // Events are registered once before the counters, because DIX_DROP comes
  // down the whole spine from the north edge.
  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0][4:0] event_count;
  logic [COUNTERS-1:0][4:0] event_held;
  logic [COUNTERS-1:0][31:0] counter;

  assign event_count[0] = {3'd0, event_issued};
  assign event_count[1] = event_drop_queue;
  assign event_count[2] = {3'd0, event_drop_credit};
  assign event_count[3] = {4'd0, event_chunk};
  assign event_count[4] = {3'd0, event_dix_drop};
  assign event_count[5] = {3'd0, event_hits};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_held <= '0;
    end else begin
      event_held <= event_count;
    end
  end

  // counters
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_clk;
    logic [31:0] value;

    dde_clock_gate u_counter_gate (
      .clk(clk),
      .enable(event_held[index] != '0 || !rst_n),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + {27'd0, event_held[index]};
      end
    end

    assign counter[index] = value;
  end

  // read data, sampled by the node in the cycle of access_valid
  always_comb begin
    case (access_address)
      REG_IDENT: access_read_data = TOP_IDENT;
      REG_CHUNK_MASK: access_read_data = {20'd0, chunk_mask};
      REG_ANCHOR: access_read_data = {24'd0, anchor_value, anchor_mask};
      REG_ISSUED: access_read_data = counter[0];
      REG_DROP_QUEUE: access_read_data = counter[1];
      REG_DROP_CREDIT: access_read_data = counter[2];
      REG_CHUNKS: access_read_data = counter[3];
      REG_DIX_DROP: access_read_data = counter[4];
      REG_TOP_HITS: access_read_data = counter[5];
      default: access_read_data = '0;
    endcase
  end

endmodule
