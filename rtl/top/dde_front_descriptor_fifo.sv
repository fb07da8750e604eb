module dde_front_descriptor_fifo #(
  parameter int DEPTH = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        push,
  input  logic [14:0]                 push_length,
  input  logic [7:0]                  push_stream,

  output logic                        head_valid,
  output logic [14:0]                 head_length,
  output logic [7:0]                  head_stream,
  input  logic                        pop,

  output logic [$clog2(DEPTH):0]      count
);

  localparam int POINTER_W = $clog2(DEPTH);

  typedef struct packed {
    logic [7:0] stream;
    logic [14:0] length;
  } entry_t;

  entry_t entry [DEPTH];
  entry_t push_entry;
  entry_t head;
  logic [POINTER_W-1:0] write_pointer;
  logic [DEPTH-1:0] read_select;

  assign push_entry.stream = push_stream;
  assign push_entry.length = push_length;

  // The ingress holds back beats early enough that a push always finds room.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    entry_t value;

    dde_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_W'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_entry;
    end

    assign entry[index] = value;
  end

  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | ({$bits(entry_t){read_select[index]}} & entry[index]);
    end
  end

  assign head_valid = count != '0;
  assign head_length = head.length;
  assign head_stream = head.stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_select <= DEPTH'(1);
    end else begin
      count <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
      write_pointer <= write_pointer + POINTER_W'(push);
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

endmodule
