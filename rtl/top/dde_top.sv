module dde_top
  import dde_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // ingress stream
  input  logic [127:0]            s_axis_tdata,
  input  logic [15:0]             s_axis_tkeep,
  input  logic                    s_axis_tlast,
  input  logic [7:0]              s_axis_tuser,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,

  // match stream
  output logic [95:0]             match_data,
  output logic                    match_valid,
  input  logic                    match_ready,

  // DRAM-index link
  output logic [63:0]             dix_data,
  output logic                    dix_valid,
  input  logic                    dix_credit,
  output logic                    dix_ready,

  // register ring
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic [7:0]              ring_in_data,
  input  logic                    ring_in_frame,
  output logic [7:0]              ring_out_data,
  output logic                    ring_out_frame,

  // scan, the top's own chains are stitched in the netlist
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // core reset synchronizer
  logic core_sync_n;
  logic [3:1] core_hold;
  logic core_rst_n;

  dde_sync2 u_core_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_sync_n)
  );

  // The foot holds the core reset for at least four cycles. After a shorter
  // pulse the foot could leave reset before a bank enters it, and a credit or
  // result returned by that bank just before its reset would then be counted.
  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      core_hold <= '0;
    end else begin
      core_hold <= {core_hold[2:1], 1'b1};
    end
  end

  assign core_rst_n = core_sync_n && core_hold[3];

  // ring reset synchronizer, south-west corner
  logic ring_sync_n;

  dde_sync2 u_ring_reset_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_sync_n)
  );

  // top ring node and registers
  // Hop n is the output of the node at ring position n, which is the top node
  // for 0 and then banks 0, 2, 4, 6, 7, 5, 3 and 1.
  logic [8:0][7:0] ring_hop_data;
  logic [8:0] ring_hop_frame;
  logic access_valid;
  logic access_write;
  logic [7:0] access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  dde_ring_node u_top_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_hop_data[0]),
    .ring_out_frame(ring_hop_frame[0]),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data)
  );

  logic [11:0] chunk_mask;
  logic [3:0] anchor_mask;
  logic [3:0] anchor_value;
  logic [1:0] event_issued;
  logic [4:0] event_drop_queue;
  logic [1:0] event_drop_credit;
  logic event_chunk;
  logic [1:0] event_dix_drop;
  logic [1:0] event_hits;

  dde_top_registers u_top_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .chunk_mask(chunk_mask),
    .anchor_mask(anchor_mask),
    .anchor_value(anchor_value),
    .event_issued(event_issued),
    .event_drop_queue(event_drop_queue),
    .event_drop_credit(event_drop_credit),
    .event_chunk(event_chunk),
    .event_dix_drop(event_dix_drop),
    .event_hits(event_hits)
  );

  // front end
  logic [BANKS-1:0] credit_return;
  logic [5:0] retire_pointer;
  logic [1:0] issue_valid;
  logic [1:0][2:0] issue_bank;
  logic [1:0][REQ_W-1:0] issue_request;
  logic [1:0][ADDR_W-1:0] issue_address;
  logic [1:0][31:0] issue_fingerprint;
  logic descriptor_valid;
  logic [SLOT_W-1:0] descriptor_slot;
  logic [DSC_W-1:0] descriptor_data;

  dde_front u_front (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .chunk_mask(chunk_mask),
    .anchor_mask(anchor_mask),
    .anchor_value(anchor_value),
    .credit_return(credit_return),
    .retire_pointer(retire_pointer),
    .issue_valid(issue_valid),
    .issue_bank(issue_bank),
    .issue_request(issue_request),
    .issue_address(issue_address),
    .issue_fingerprint(issue_fingerprint),
    .descriptor_valid(descriptor_valid),
    .descriptor_slot(descriptor_slot),
    .descriptor_data(descriptor_data),
    .event_issued(event_issued),
    .event_drop_queue(event_drop_queue),
    .event_drop_credit(event_drop_credit),
    .event_chunk(event_chunk)
  );

  // merge unit
  logic [1:0][ROB_TAG_W-1:0] issue_slot;
  logic [BANKS-1:0] result_valid;
  logic [BANKS-1:0][ROB_TAG_W-1:0] result_slot;
  logic [BANKS-1:0] result_hit;
  logic [BANKS-1:0][23:0] result_address;
  logic [1:0] miss_valid;
  logic [1:0][63:0] miss_flit;

  assign issue_slot[0] = issue_request[0][REQ_ROB_LSB +: ROB_TAG_W];
  assign issue_slot[1] = issue_request[1][REQ_ROB_LSB +: ROB_TAG_W];

  dde_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .issue_address(issue_address),
    .issue_fingerprint(issue_fingerprint),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .result_hit(result_hit),
    .result_address(result_address),
    .match_data(match_data),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .retire_pointer(retire_pointer),
    .miss_valid(miss_valid),
    .miss_flit(miss_flit),
    .event_hits(event_hits)
  );

  // spine pairs, pair 0 above the foot and pair 3 at the north edge
  logic [3:0] pair_rst_n;
  logic [BANKS-1:0] bank_req_valid;
  logic [BANKS-1:0][REQ_W-1:0] bank_req_data;
  logic [3:0] bank_dsc_valid;
  logic [3:0][SLOT_W-1:0] bank_dsc_slot;
  logic [3:0][DSC_W-1:0] bank_dsc_data;
  logic [BANKS-1:0] bank_rsp_valid;
  logic [BANKS-1:0][RSP_W-1:0] bank_rsp_data;
  logic [BANKS-1:0] bank_req_free;

  dde_spine_pair #(
    .PAIR(0)
  ) u_spine_pair0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bank_rst_n(pair_rst_n[0]),
    .issue_valid(issue_valid),
    .issue_bank(issue_bank),
    .issue_request(issue_request),
    .descriptor_valid(descriptor_valid),
    .descriptor_slot(descriptor_slot),
    .descriptor_data(descriptor_data),
    .req_valid(bank_req_valid[1:0]),
    .req_data(bank_req_data[1:0]),
    .dsc_valid(bank_dsc_valid[0]),
    .dsc_slot(bank_dsc_slot[0]),
    .dsc_data(bank_dsc_data[0]),
    .bank_rsp_valid(bank_rsp_valid[1:0]),
    .bank_rsp_data(bank_rsp_data[1:0]),
    .bank_req_free(bank_req_free[1:0]),
    .rsp_valid(result_valid[1:0]),
    .rsp_slot(result_slot[1:0]),
    .rsp_hit(result_hit[1:0]),
    .rsp_address(result_address[1:0]),
    .req_free(credit_return[1:0])
  );

  dde_spine_pair #(
    .PAIR(1)
  ) u_spine_pair1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bank_rst_n(pair_rst_n[1]),
    .issue_valid(issue_valid),
    .issue_bank(issue_bank),
    .issue_request(issue_request),
    .descriptor_valid(descriptor_valid),
    .descriptor_slot(descriptor_slot),
    .descriptor_data(descriptor_data),
    .req_valid(bank_req_valid[3:2]),
    .req_data(bank_req_data[3:2]),
    .dsc_valid(bank_dsc_valid[1]),
    .dsc_slot(bank_dsc_slot[1]),
    .dsc_data(bank_dsc_data[1]),
    .bank_rsp_valid(bank_rsp_valid[3:2]),
    .bank_rsp_data(bank_rsp_data[3:2]),
    .bank_req_free(bank_req_free[3:2]),
    .rsp_valid(result_valid[3:2]),
    .rsp_slot(result_slot[3:2]),
    .rsp_hit(result_hit[3:2]),
    .rsp_address(result_address[3:2]),
    .req_free(credit_return[3:2])
  );

  dde_spine_pair #(
    .PAIR(2)
  ) u_spine_pair2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bank_rst_n(pair_rst_n[2]),
    .issue_valid(issue_valid),
    .issue_bank(issue_bank),
    .issue_request(issue_request),
    .descriptor_valid(descriptor_valid),
    .descriptor_slot(descriptor_slot),
    .descriptor_data(descriptor_data),
    .req_valid(bank_req_valid[5:4]),
    .req_data(bank_req_data[5:4]),
    .dsc_valid(bank_dsc_valid[2]),
    .dsc_slot(bank_dsc_slot[2]),
    .dsc_data(bank_dsc_data[2]),
    .bank_rsp_valid(bank_rsp_valid[5:4]),
    .bank_rsp_data(bank_rsp_data[5:4]),
    .bank_req_free(bank_req_free[5:4]),
    .rsp_valid(result_valid[5:4]),
    .rsp_slot(result_slot[5:4]),
    .rsp_hit(result_hit[5:4]),
    .rsp_address(result_address[5:4]),
    .req_free(credit_return[5:4])
  );

  dde_spine_pair #(
    .PAIR(3)
  ) u_spine_pair3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bank_rst_n(pair_rst_n[3]),
    .issue_valid(issue_valid),
    .issue_bank(issue_bank),
    .issue_request(issue_request),
    .descriptor_valid(descriptor_valid),
    .descriptor_slot(descriptor_slot),
    .descriptor_data(descriptor_data),
    .req_valid(bank_req_valid[7:6]),
    .req_data(bank_req_data[7:6]),
    .dsc_valid(bank_dsc_valid[3]),
    .dsc_slot(bank_dsc_slot[3]),
    .dsc_data(bank_dsc_data[3]),
    .bank_rsp_valid(bank_rsp_valid[7:6]),
    .bank_rsp_data(bank_rsp_data[7:6]),
    .bank_req_free(bank_req_free[7:6]),
    .rsp_valid(result_valid[7:6]),
    .rsp_slot(result_slot[7:6]),
    .rsp_hit(result_hit[7:6]),
    .rsp_address(result_address[7:6]),
    .req_free(credit_return[7:6])
  );

  // DRAM-index link, reset from the north pair's distribution register
  dde_dix_link u_dix_link (
    .clk(clk),
    .rst_n(pair_rst_n[3]),
    .scan_en(scan_en),
    .miss_valid(miss_valid),
    .miss_flit(miss_flit),
    .dix_data(dix_data),
    .dix_valid(dix_valid),
    .dix_credit(dix_credit),
    .dix_ready(dix_ready),
    .event_dix_drop(event_dix_drop)
  );

  // banks
  localparam int K = SCAN_BANK_CHAINS;
  localparam int BANK_SCAN_LSB = SCAN_TOP_CHAINS;

  assign scan_out[SCAN_TOP_CHAINS-1:0] = '0;
  assign ring_out_data = ring_hop_data[8];
  assign ring_out_frame = ring_hop_frame[8];

  dde_bank u_bank0 (
    .clk(clk),
    .rst_n(pair_rst_n[0]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_n),
    .req_valid(bank_req_valid[0]),
    .req_data(bank_req_data[0]),
    .dsc_valid(bank_dsc_valid[0]),
    .dsc_slot(bank_dsc_slot[0]),
    .dsc_data(bank_dsc_data[0]),
    .req_free(bank_req_free[0]),
    .rsp_valid(bank_rsp_valid[0]),
    .rsp_data(bank_rsp_data[0]),
    .ring_in_data(ring_hop_data[0]),
    .ring_in_frame(ring_hop_frame[0]),
    .ring_out_data(ring_hop_data[1]),
    .ring_out_frame(ring_hop_frame[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[BANK_SCAN_LSB + 0 * K +: K]),
    .scan_out(scan_out[BANK_SCAN_LSB + 0 * K +: K])
  );

  dde_bank u_bank1 (
    .clk(clk),
    .rst_n(pair_rst_n[0]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_n),
    .req_valid(bank_req_valid[1]),
    .req_data(bank_req_data[1]),
    .dsc_valid(bank_dsc_valid[0]),
    .dsc_slot(bank_dsc_slot[0]),
    .dsc_data(bank_dsc_data[0]),
    .req_free(bank_req_free[1]),
    .rsp_valid(bank_rsp_valid[1]),
    .rsp_data(bank_rsp_data[1]),
    .ring_in_data(ring_hop_data[7]),
    .ring_in_frame(ring_hop_frame[7]),
    .ring_out_data(ring_hop_data[8]),
    .ring_out_frame(ring_hop_frame[8]),
    .scan_en(scan_en),
    .scan_in(scan_in[BANK_SCAN_LSB + 1 * K +: K]),
    .scan_out(scan_out[BANK_SCAN_LSB + 1 * K +: K])
  );

  dde_bank u_bank2 (
    .clk(clk),
    .rst_n(pair_rst_n[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_n),
    .req_valid(bank_req_valid[2]),
    .req_data(bank_req_data[2]),
    .dsc_valid(bank_dsc_valid[1]),
    .dsc_slot(bank_dsc_slot[1]),
    .dsc_data(bank_dsc_data[1]),
    .req_free(bank_req_free[2]),
    .rsp_valid(bank_rsp_valid[2]),
    .rsp_data(bank_rsp_data[2]),
    .ring_in_data(ring_hop_data[1]),
    .ring_in_frame(ring_hop_frame[1]),
    .ring_out_data(ring_hop_data[2]),
    .ring_out_frame(ring_hop_frame[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[BANK_SCAN_LSB + 2 * K +: K]),
    .scan_out(scan_out[BANK_SCAN_LSB + 2 * K +: K])
  );

  dde_bank u_bank3 (
    .clk(clk),
    .rst_n(pair_rst_n[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_n),
    .req_valid(bank_req_valid[3]),
    .req_data(bank_req_data[3]),
    .dsc_valid(bank_dsc_valid[1]),
    .dsc_slot(bank_dsc_slot[1]),
    .dsc_data(bank_dsc_data[1]),
    .req_free(bank_req_free[3]),
    .rsp_valid(bank_rsp_valid[3]),
    .rsp_data(bank_rsp_data[3]),
    .ring_in_data(ring_hop_data[6]),
    .ring_in_frame(ring_hop_frame[6]),
    .ring_out_data(ring_hop_data[7]),
    .ring_out_frame(ring_hop_frame[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[BANK_SCAN_LSB + 3 * K +: K]),
    .scan_out(scan_out[BANK_SCAN_LSB + 3 * K +: K])
  );

  dde_bank u_bank4 (
    .clk(clk),
    .rst_n(pair_rst_n[2]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_n),
    .req_valid(bank_req_valid[4]),
    .req_data(bank_req_data[4]),
    .dsc_valid(bank_dsc_valid[2]),
    .dsc_slot(bank_dsc_slot[2]),
    .dsc_data(bank_dsc_data[2]),
    .req_free(bank_req_free[4]),
    .rsp_valid(bank_rsp_valid[4]),
    .rsp_data(bank_rsp_data[4]),
    .ring_in_data(ring_hop_data[2]),
    .ring_in_frame(ring_hop_frame[2]),
    .ring_out_data(ring_hop_data[3]),
    .ring_out_frame(ring_hop_frame[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[BANK_SCAN_LSB + 4 * K +: K]),
    .scan_out(scan_out[BANK_SCAN_LSB + 4 * K +: K])
  );

  dde_bank u_bank5 (
    .clk(clk),
    .rst_n(pair_rst_n[2]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_n),
    .req_valid(bank_req_valid[5]),
    .req_data(bank_req_data[5]),
    .dsc_valid(bank_dsc_valid[2]),
    .dsc_slot(bank_dsc_slot[2]),
    .dsc_data(bank_dsc_data[2]),
    .req_free(bank_req_free[5]),
    .rsp_valid(bank_rsp_valid[5]),
    .rsp_data(bank_rsp_data[5]),
    .ring_in_data(ring_hop_data[5]),
    .ring_in_frame(ring_hop_frame[5]),
    .ring_out_data(ring_hop_data[6]),
    .ring_out_frame(ring_hop_frame[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[BANK_SCAN_LSB + 5 * K +: K]),
    .scan_out(scan_out[BANK_SCAN_LSB + 5 * K +: K])
  );

  dde_bank u_bank6 (
    .clk(clk),
    .rst_n(pair_rst_n[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_n),
    .req_valid(bank_req_valid[6]),
    .req_data(bank_req_data[6]),
    .dsc_valid(bank_dsc_valid[3]),
    .dsc_slot(bank_dsc_slot[3]),
    .dsc_data(bank_dsc_data[3]),
    .req_free(bank_req_free[6]),
    .rsp_valid(bank_rsp_valid[6]),
    .rsp_data(bank_rsp_data[6]),
    .ring_in_data(ring_hop_data[3]),
    .ring_in_frame(ring_hop_frame[3]),
    .ring_out_data(ring_hop_data[4]),
    .ring_out_frame(ring_hop_frame[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[BANK_SCAN_LSB + 6 * K +: K]),
    .scan_out(scan_out[BANK_SCAN_LSB + 6 * K +: K])
  );

  dde_bank u_bank7 (
    .clk(clk),
    .rst_n(pair_rst_n[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_n),
    .req_valid(bank_req_valid[7]),
    .req_data(bank_req_data[7]),
    .dsc_valid(bank_dsc_valid[3]),
    .dsc_slot(bank_dsc_slot[3]),
    .dsc_data(bank_dsc_data[3]),
    .req_free(bank_req_free[7]),
    .rsp_valid(bank_rsp_valid[7]),
    .rsp_data(bank_rsp_data[7]),
    .ring_in_data(ring_hop_data[4]),
    .ring_in_frame(ring_hop_frame[4]),
    .ring_out_data(ring_hop_data[5]),
    .ring_out_frame(ring_hop_frame[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[BANK_SCAN_LSB + 7 * K +: K]),
    .scan_out(scan_out[BANK_SCAN_LSB + 7 * K +: K])
  );

endmodule
