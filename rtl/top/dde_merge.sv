module dde_merge
  import dde_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // issue registers of the front end
  input  logic [1:0]                          issue_valid,
  input  logic [1:0][ROB_TAG_W-1:0]           issue_slot,
  input  logic [1:0][ADDR_W-1:0]              issue_address,
  input  logic [1:0][31:0]                    issue_fingerprint,

  // spine return registers
  input  logic [BANKS-1:0]                    result_valid,
  input  logic [BANKS-1:0][ROB_TAG_W-1:0]     result_slot,
  input  logic [BANKS-1:0]                    result_hit,
  input  logic [BANKS-1:0][23:0]              result_address,

  // match stream
  output logic [1:0][SLOT_BITS-1:0]           match_data,
  output logic                                match_valid,
  input  logic                                match_ready,

  output logic [5:0]                          retire_pointer,

  // miss flits in retire order, lane 1 used only with lane 0
  output logic [1:0]                          miss_valid,
  output logic [1:0][63:0]                    miss_flit,

  output logic [1:0]                          event_hits
);

  localparam int ROWS = ROB_DEPTH / 2;
  localparam int ROW_W = ROB_TAG_W - 1;

  // The reorder buffer is split into even and odd slots. Two anchors issued
  // together take consecutive slots and two results retired together are
  // consecutive, so each half has one issue port and one read port.
  logic head_odd;
  logic [1:0][ROWS-1:0] read_select;
  logic [1:0] half_retire;

  logic [1:0][ADDR_W-1:0] read_address;
  logic [1:0][31:0] read_fingerprint;
  logic [1:0][23:0] read_matched;
  logic [1:0] read_hit;
  logic [1:0] read_done;

  // result slot decode, one per bank
  logic [BANKS-1:0][ROB_DEPTH-1:0] result_target;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      result_target[bank] = '0;
      result_target[bank][result_slot[bank]] = result_valid[bank];
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    // issue port
    logic take_lane0;
    logic take_lane1;
    logic issue_write;
    logic [ROW_W-1:0] issue_row;
    logic [ADDR_W-1:0] issue_half_address;
    logic [31:0] issue_half_fingerprint;

    assign take_lane0 = issue_valid[0] && issue_slot[0][0] == 1'(half);
    assign take_lane1 = issue_valid[1] && issue_slot[1][0] == 1'(half);
    assign issue_write = take_lane0 || take_lane1;
    assign issue_row = take_lane0 ? issue_slot[0][ROB_TAG_W-1:1] : issue_slot[1][ROB_TAG_W-1:1];
    assign issue_half_address = take_lane0 ? issue_address[0] : issue_address[1];
    assign issue_half_fingerprint = take_lane0 ? issue_fingerprint[0] : issue_fingerprint[1];

    logic [ADDR_W-1:0] row_address [ROWS];
    logic [31:0] row_fingerprint [ROWS];
    logic [23:0] row_matched [ROWS];
    logic [ROWS-1:0] row_hit;
    logic [ROWS-1:0] row_done;

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      localparam logic [ROB_TAG_W-1:0] SLOT = ROB_TAG_W'(2 * row + half);

      // anchor, written at issue
      logic row_issue;
      logic issue_clk;
      logic [ADDR_W-1:0] address;
      logic [31:0] fingerprint;

      assign row_issue = issue_write && issue_row == ROW_W'(row);

      dde_clock_gate u_issue_gate (
        .clk(clk),
        .enable(row_issue),
        .test_enable(scan_en),
        .gated_clk(issue_clk)
      );

      always_ff @(posedge issue_clk) begin
        address <= issue_half_address;
        fingerprint <= issue_half_fingerprint;
      end

      // result, written from any bank
      logic [BANKS-1:0] bank_select;
      logic result_write;
      logic selected_hit;
      logic [23:0] selected_address;
      logic hit;
      logic [23:0] matched;

      always_comb begin
        selected_hit = 1'b0;
        selected_address = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
          bank_select[bank] = result_target[bank][SLOT];
          selected_hit = selected_hit | (bank_select[bank] & result_hit[bank]);
          selected_address = selected_address | ({24{bank_select[bank]}} & result_address[bank]);
        end
      end

      logic result_clk;

      assign result_write = |bank_select;

      dde_clock_gate u_result_gate (
        .clk(clk),
        .enable(result_write),
        .test_enable(scan_en),
        .gated_clk(result_clk)
      );

      always_ff @(posedge result_clk) begin
        hit <= selected_hit;
        matched <= selected_address;
      end

      // Done is set only for an issued entry. A result that a bank returned
      // just before a core reset can still arrive afterwards, and must not
      // complete a slot that has not been issued again.
      logic issued;
      logic done;
      logic retire_clear;

      assign retire_clear = half_retire[half] && read_select[half][row];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          issued <= 1'b0;
          done <= 1'b0;
        end else if (row_issue) begin
          issued <= 1'b1;
          done <= 1'b0;
        end else if (retire_clear) begin
          issued <= 1'b0;
          done <= 1'b0;
        end else if (result_write && issued) begin
          done <= 1'b1;
        end
      end

      assign row_address[row] = address;
      assign row_fingerprint[row] = fingerprint;
      assign row_matched[row] = matched;
      assign row_hit[row] = hit;
      assign row_done[row] = done;
    end

    // read port, one-hot row select
    logic [ROWS-1:0] select;
    logic [ADDR_W-1:0] selected_address;
    logic [31:0] selected_fingerprint;
    logic [23:0] selected_matched;
    logic selected_hit;
    logic selected_done;

    always_comb begin
      selected_address = '0;
      selected_fingerprint = '0;
      selected_matched = '0;
      selected_hit = 1'b0;
      selected_done = 1'b0;
      for (int row = 0; row < ROWS; row++) begin
        selected_address = selected_address | ({ADDR_W{select[row]}} & row_address[row]);
        selected_fingerprint = selected_fingerprint | ({32{select[row]}} & row_fingerprint[row]);
        selected_matched = selected_matched | ({24{select[row]}} & row_matched[row]);
        selected_hit = selected_hit | (select[row] & row_hit[row]);
        selected_done = selected_done | (select[row] & row_done[row]);
      end
    end

    // the row select moves on when this half retires its entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select <= ROWS'(1);
      end else if (half_retire[half]) begin
        select <= {select[ROWS-2:0], select[ROWS-1]};
      end
    end

    assign read_select[half] = select;
    assign read_address[half] = selected_address;
    assign read_fingerprint[half] = selected_fingerprint;
    assign read_matched[half] = selected_matched;
    assign read_hit[half] = selected_hit;
    assign read_done[half] = selected_done;
  end

  // retire
  logic load;
  logic first_done;
  logic second_done;
  logic retire_first;
  logic retire_second;

  assign head_odd = retire_pointer[0];

  assign load = !match_valid || match_ready;
  assign first_done = head_odd ? read_done[1] : read_done[0];
  assign second_done = head_odd ? read_done[0] : read_done[1];
  assign retire_first = load && first_done;
  assign retire_second = retire_first && second_done;
  assign half_retire[0] = head_odd ? retire_second : retire_first;
  assign half_retire[1] = head_odd ? retire_first : retire_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_pointer <= '0;
    end else begin
      retire_pointer <= retire_pointer + {4'd0, retire_second, retire_first && !retire_second};
    end
  end

  // first and second result in retire order
  logic [ADDR_W-1:0] first_address;
  logic [ADDR_W-1:0] second_address;
  logic [31:0] first_fingerprint;
  logic [31:0] second_fingerprint;
  logic [23:0] first_matched;
  logic [23:0] second_matched;
  logic first_is_hit;
  logic second_is_hit;

  assign first_address = head_odd ? read_address[1] : read_address[0];
  assign second_address = head_odd ? read_address[0] : read_address[1];
  assign first_fingerprint = head_odd ? read_fingerprint[1] : read_fingerprint[0];
  assign second_fingerprint = head_odd ? read_fingerprint[0] : read_fingerprint[1];
  assign first_matched = head_odd ? read_matched[1] : read_matched[0];
  assign second_matched = head_odd ? read_matched[0] : read_matched[1];
  assign first_is_hit = head_odd ? read_hit[1] : read_hit[0];
  assign second_is_hit = head_odd ? read_hit[0] : read_hit[1];

  // match slot format
  function automatic logic [SLOT_BITS-1:0] format_slot(
    input logic [ADDR_W-1:0] address,
    input logic hit,
    input logic [23:0] matched
  );
    logic [SLOT_BITS-1:0] slot;
    slot[47] = 1'b1;
    slot[46] = hit;
    slot[45:24] = address[21:0];
    if (hit) begin
      slot[23:0] = address[23:0] - matched;
    end else begin
      slot[23:0] = {6'd0, address[39:22]};
    end
    return slot;
  endfunction

  // match output register
  logic match_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else if (load) begin
      match_valid <= retire_first;
    end
  end

  dde_clock_gate u_match_gate (
    .clk(clk),
    .enable(retire_first),
    .test_enable(scan_en),
    .gated_clk(match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_data[0] <= format_slot(first_address, first_is_hit, first_matched);
    if (retire_second) begin
      match_data[1] <= format_slot(second_address, second_is_hit, second_matched);
    end else begin
      match_data[1] <= '0;
    end
  end

  // miss flits and hit count
  logic first_miss;
  logic second_miss;
  logic first_hit;
  logic second_hit;
  logic miss_clk;
  logic [63:0] first_flit;
  logic [63:0] second_flit;

  assign first_miss = retire_first && !first_is_hit;
  assign second_miss = retire_second && !second_is_hit;
  assign first_hit = retire_first && first_is_hit;
  assign second_hit = retire_second && second_is_hit;
  assign first_flit = {first_fingerprint, first_address[31:0]};
  assign second_flit = {second_fingerprint, second_address[31:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= '0;
      event_hits <= '0;
    end else begin
      miss_valid <= {first_miss && second_miss, first_miss || second_miss};
      event_hits <= {1'b0, first_hit} + {1'b0, second_hit};
    end
  end

  dde_clock_gate u_miss_gate (
    .clk(clk),
    .enable(first_miss || second_miss),
    .test_enable(scan_en),
    .gated_clk(miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_flit[0] <= first_miss ? first_flit : second_flit;
    miss_flit[1] <= second_flit;
  end

endmodule
