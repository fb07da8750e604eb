module dde_front_candidate_queue
  import dde_pkg::*;
#(
  parameter int LOW_W = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // up to four new candidates, oldest in field 0
  input  logic [2:0]                  push_count,
  input  logic [3:0][31:0]            push_fingerprint,
  input  logic [3:0][ADDR_W-1:0]      push_address,
  input  logic [3:0][LOW_W-1:0]       push_chunk_low,
  output logic [2:0]                  push_dropped,

  output logic [1:0]                  head_valid,
  output logic [1:0][31:0]            head_fingerprint,
  output logic [1:0][ADDR_W-1:0]      head_address,
  output logic [1:0][LOW_W-1:0]       head_chunk_low,
  input  logic [1:0]                  head_pop
);

  localparam int DEPTH = 16;

  typedef struct packed {
    logic [LOW_W-1:0] chunk_low;
    logic [ADDR_W-1:0] address;
    logic [31:0] fingerprint;
  } entry_t;

  logic [4:0] count;
  logic [3:0] write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [4:0] room;
  logic [2:0] accepted;

  assign room = 5'(DEPTH) - count;
  assign accepted = 5'(push_count) > room ? 3'(room) : push_count;
  assign push_dropped = push_count - accepted;

  // Entry e always takes new candidates from column e mod 4, so the four
  // candidates are rotated once here instead of muxed into every entry.
  entry_t [3:0] push_entry;
  entry_t [3:0] column_entry;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      push_entry[slot].chunk_low = push_chunk_low[slot];
      push_entry[slot].address = push_address[slot];
      push_entry[slot].fingerprint = push_fingerprint[slot];
    end
    for (int column = 0; column < 4; column++) begin
      column_entry[column] = push_entry[2'(column) - write_pointer[1:0]];
    end
  end

  // entries
  entry_t entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [3:0] distance;
    logic write;
    logic entry_clk;
    entry_t value;

    assign distance = 4'(index) - write_pointer;
    assign write = 3'(distance) < accepted && distance < 4'd4;

    dde_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= column_entry[index % 4];
    end

    assign entry[index] = value;
  end

  // oldest two, read_select marks the oldest entry
  entry_t [1:0] head;

  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head[0] = head[0] | ({$bits(entry_t){read_select[index]}} & entry[index]);
      head[1] = head[1] | ({$bits(entry_t){read_select[(index + DEPTH - 1) % DEPTH]}} & entry[index]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      head_fingerprint[lane] = head[lane].fingerprint;
      head_address[lane] = head[lane].address;
      head_chunk_low[lane] = head[lane].chunk_low;
    end
  end

  assign head_valid[0] = count != 5'd0;
  assign head_valid[1] = count > 5'd1;

  // pointers, the pops arriving late from the issue decision
  logic [4:0] count_pushed;

  assign count_pushed = count + 5'(accepted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_select <= DEPTH'(1);
    end else begin
      write_pointer <= write_pointer + 4'(accepted);
      if (head_pop[1]) begin
        count <= count_pushed - 5'd2;
        read_select <= {read_select[DEPTH-3:0], read_select[DEPTH-1:DEPTH-2]};
      end else if (head_pop[0]) begin
        count <= count_pushed - 5'd1;
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end else begin
        count <= count_pushed;
      end
    end
  end

endmodule
