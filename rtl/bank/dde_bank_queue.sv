module dde_bank_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 74
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_item,
  input  logic             head_taken,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_item
);

  // the oldest queued item waits in its own front register, so the read
  // slot decision starts from a flop and not from the entry multiplexer.
  localparam int BODY_DEPTH = DEPTH - 1;
  localparam int INDEX_W = $clog2(BODY_DEPTH);
  localparam int COUNT_W = $clog2(BODY_DEPTH + 1);
  localparam logic [INDEX_W-1:0] LAST = INDEX_W'(BODY_DEPTH - 1);

  logic               front_valid;
  logic [WIDTH-1:0]   front_item;
  logic               front_clk;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W-1:0] write_index;
  logic [COUNT_W-1:0] body_count;
  logic               body_empty;
  logic [WIDTH-1:0]   entry_data [BODY_DEPTH];

  logic pop;
  logic push;
  logic push_front;
  logic push_body;
  logic pop_body;

  // the input register item is the head while the queue is empty
  assign head_valid = front_valid || in_valid;
  assign head_item = front_valid ? front_item : in_item;

  assign body_empty = body_count == '0;
  assign pop = front_valid && head_taken;
  assign push = in_valid && (front_valid || !head_taken);
  assign push_front = push && (!front_valid || (pop && body_empty));
  assign push_body = push && !push_front;
  assign pop_body = pop && !body_empty;

  // front register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
    end else if (push_front || pop_body) begin
      front_valid <= 1'b1;
    end else if (pop) begin
      front_valid <= 1'b0;
    end
  end

  dde_clock_gate u_front_gate (
    .clk(clk),
    .enable(push_front || pop_body),
    .test_enable(scan_en),
    .gated_clk(front_clk)
  );

  // an item from the input only enters the front while the body is empty
  always_ff @(posedge front_clk) begin
    front_item <= body_empty ? in_item : entry_data[read_index];
  end

  // body pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      body_count <= '0;
    end else begin
      if (pop_body) begin
        read_index <= read_index == LAST ? '0 : read_index + 1'b1;
      end
      if (push_body) begin
        write_index <= write_index == LAST ? '0 : write_index + 1'b1;
      end
      if (push_body && !pop_body) begin
        body_count <= body_count + 1'b1;
      end else if (pop_body && !push_body) begin
        body_count <= body_count - 1'b1;
      end
    end
  end

  // body entries
  for (genvar index = 0; index < BODY_DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    dde_clock_gate u_clock_gate (
      .clk(clk),
      .enable(push_body && write_index == INDEX_W'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_item;
    end

    assign entry_data[index] = entry;
  end

endmodule
