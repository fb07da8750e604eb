module dde_dix_link
  import dde_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // miss flits from the merge unit, lane 1 used only with lane 0
  input  logic [1:0]          miss_valid,
  input  logic [1:0][63:0]    miss_flit,

  output logic [63:0]         dix_data,
  output logic                dix_valid,
  input  logic                dix_credit,
  output logic                dix_ready,

  output logic [1:0]          event_dix_drop
);

  localparam int CLIMB_STAGES = 1;
  localparam int FIFO_DEPTH = 16;

  // spine pipeline
  logic [CLIMB_STAGES:0][1:0] climb_valid;
  logic [CLIMB_STAGES:0][1:0][63:0] climb_flit;

  assign climb_valid[0] = miss_valid;
  assign climb_flit[0] = miss_flit;

  for (genvar stage = 1; stage <= CLIMB_STAGES; stage++) begin : g_climb
    logic [1:0] stage_valid;
    logic [1:0][63:0] stage_flit;
    logic stage_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= climb_valid[stage-1];
      end
    end

    dde_clock_gate u_stage_gate (
      .clk(clk),
      .enable(climb_valid[stage-1][0]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_flit <= climb_flit[stage-1];
    end

    assign climb_valid[stage] = stage_valid;
    assign climb_flit[stage] = stage_flit;
  end

  // fifo write
  logic [1:0] arrive_valid;
  logic [1:0][63:0] arrive_flit;
  logic [4:0] fifo_count;
  logic [3:0] write_index;
  logic [3:0] write_index_next;
  logic [FIFO_DEPTH-1:0] read_select;
  logic [7:0] credits;
  logic send;
  logic [4:0] room;
  logic write_first;
  logic write_second;

  assign arrive_valid = climb_valid[CLIMB_STAGES];
  assign arrive_flit = climb_flit[CLIMB_STAGES];
  assign send = fifo_count != '0 && credits != '0;

  // the entry read by this cycle's send can be written in the same cycle
  assign room = 5'(FIFO_DEPTH) - fifo_count + {4'd0, send};
  assign write_first = arrive_valid[0] && room != '0;
  assign write_second = arrive_valid[1] && room > 5'd1;
  assign write_index_next = write_index + 4'd1;

  // Consecutive writes alternate between even and odd entries, so each
  // parity takes its flit from one shared select.
  logic [1:0][63:0] parity_flit;

  assign parity_flit[0] = write_index[0] ? arrive_flit[1] : arrive_flit[0];
  assign parity_flit[1] = write_index[0] ? arrive_flit[0] : arrive_flit[1];

  logic [63:0] fifo_flit [FIFO_DEPTH];

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic take_first;
    logic take_second;
    logic entry_clk;
    logic [63:0] flit;

    assign take_first = write_first && write_index == 4'(entry);
    assign take_second = write_second && write_index_next == 4'(entry);

    dde_clock_gate u_entry_gate (
      .clk(clk),
      .enable(take_first || take_second),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flit <= parity_flit[entry % 2];
    end

    assign fifo_flit[entry] = flit;
  end

  // pointers, credits and drops
  logic [1:0] arrived;
  logic [1:0] written;
  logic credit_pulse;

  assign arrived = {1'b0, arrive_valid[0]} + {1'b0, arrive_valid[1]};
  assign written = {1'b0, write_first} + {1'b0, write_second};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_select <= FIFO_DEPTH'(1);
      fifo_count <= '0;
      credits <= '0;
      credit_pulse <= 1'b0;
      dix_valid <= 1'b0;
      dix_ready <= 1'b0;
      event_dix_drop <= '0;
    end else begin
      write_index <= write_index + {2'd0, written};
      if (send) begin
        read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
      end
      fifo_count <= fifo_count + {3'd0, written} - {4'd0, send};
      credits <= credits + {7'd0, credit_pulse} - {7'd0, send};
      credit_pulse <= dix_ready && dix_credit;
      dix_valid <= send;
      dix_ready <= 1'b1;
      event_dix_drop <= arrived - written;
    end
  end

  // link output register, one-hot read select
  logic [63:0] read_flit;
  logic send_clk;

  always_comb begin
    read_flit = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      read_flit = read_flit | ({64{read_select[entry]}} & fifo_flit[entry]);
    end
  end

  dde_clock_gate u_send_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk) begin
    dix_data <= read_flit;
  end

endmodule
