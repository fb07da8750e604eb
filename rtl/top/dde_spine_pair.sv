module dde_spine_pair
  import dde_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  output logic                        bank_rst_n,

  // issue lanes and descriptor from the foot
  input  logic [1:0]                  issue_valid,
  input  logic [1:0][2:0]             issue_bank,
  input  logic [1:0][REQ_W-1:0]       issue_request,
  input  logic                        descriptor_valid,
  input  logic [SLOT_W-1:0]           descriptor_slot,
  input  logic [DSC_W-1:0]            descriptor_data,

  // to the pair's banks
  output logic [1:0]                  req_valid,
  output logic [1:0][REQ_W-1:0]       req_data,
  output logic                        dsc_valid,
  output logic [SLOT_W-1:0]           dsc_slot,
  output logic [DSC_W-1:0]            dsc_data,

  // from the pair's banks
  input  logic [1:0]                  bank_rsp_valid,
  // Matched address bits [39:24] are not returned. A hit lies less than 2^24
  // bytes before its anchor, so the low 24 bits give the distance exactly.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][RSP_W-1:0]       bank_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                  bank_req_free,

  // to the foot
  output logic [1:0]                  rsp_valid,
  output logic [1:0][ROB_TAG_W-1:0]   rsp_slot,
  output logic [1:0]                  rsp_hit,
  output logic [1:0][23:0]            rsp_address,
  output logic [1:0]                  req_free
);

  // reset distribution
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  for (genvar side = 0; side < 2; side++) begin : g_side
    localparam logic [2:0] BANK = 3'(2 * PAIR + side);

    // crossbar lane select
    logic take_lane0;
    logic take_lane1;

    assign take_lane0 = issue_valid[0] && issue_bank[0] == BANK;
    assign take_lane1 = issue_valid[1] && issue_bank[1] == BANK;

    // request register
    logic request_valid;
    logic request_clk;
    logic [REQ_W-1:0] request_data;

    always_ff @(posedge clk) begin
      if (!bank_rst_n) begin
        request_valid <= 1'b0;
      end else begin
        request_valid <= take_lane0 || take_lane1;
      end
    end

    dde_clock_gate u_request_gate (
      .clk(clk),
      .enable(take_lane0 || take_lane1),
      .test_enable(scan_en),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_data <= take_lane0 ? issue_request[0] : issue_request[1];
    end

    assign req_valid[side] = request_valid;
    assign req_data[side] = request_data;

    // return register
    logic return_valid;
    logic return_free;
    logic return_clk;
    logic [ROB_TAG_W-1:0] return_slot;
    logic return_hit;
    logic [23:0] return_address;

    always_ff @(posedge clk) begin
      if (!bank_rst_n) begin
        return_valid <= 1'b0;
        return_free <= 1'b0;
      end else begin
        return_valid <= bank_rsp_valid[side];
        return_free <= bank_req_free[side];
      end
    end

    dde_clock_gate u_return_gate (
      .clk(clk),
      .enable(bank_rsp_valid[side]),
      .test_enable(scan_en),
      .gated_clk(return_clk)
    );

    always_ff @(posedge return_clk) begin
      return_slot <= bank_rsp_data[side][RSP_ROB_LSB +: ROB_TAG_W];
      return_hit <= bank_rsp_data[side][RSP_HIT_BIT];
      return_address <= bank_rsp_data[side][RSP_ADDR_LSB +: 24];
    end

    assign rsp_valid[side] = return_valid;
    assign rsp_slot[side] = return_slot;
    assign rsp_hit[side] = return_hit;
    assign rsp_address[side] = return_address;
    assign req_free[side] = return_free;
  end

  // descriptor register, shared by both banks
  logic descriptor_clk;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      dsc_valid <= 1'b0;
    end else begin
      dsc_valid <= descriptor_valid;
    end
  end

  dde_clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(descriptor_valid),
    .test_enable(scan_en),
    .gated_clk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    dsc_slot <= descriptor_slot;
    dsc_data <= descriptor_data;
  end

endmodule
