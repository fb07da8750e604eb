module dde_front
  import dde_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [127:0]                s_axis_tdata,
  input  logic [15:0]                 s_axis_tkeep,
  input  logic                        s_axis_tlast,
  input  logic [7:0]                  s_axis_tuser,
  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,

  input  logic [11:0]                 chunk_mask,
  input  logic [3:0]                  anchor_mask,
  input  logic [3:0]                  anchor_value,

  input  logic [BANKS-1:0]            credit_return,
  input  logic [5:0]                  retire_pointer,

  output logic [1:0]                  issue_valid,
  output logic [1:0][2:0]             issue_bank,
  output logic [1:0][REQ_W-1:0]       issue_request,
  output logic [1:0][ADDR_W-1:0]      issue_address,
  output logic [1:0][31:0]            issue_fingerprint,

  output logic                        descriptor_valid,
  output logic [SLOT_W-1:0]           descriptor_slot,
  output logic [DSC_W-1:0]            descriptor_data,

  output logic [1:0]                  event_issued,
  output logic [4:0]                  event_drop_queue,
  output logic [1:0]                  event_drop_credit,
  output logic                        event_chunk
);

  // Sized so that ingress keeps full rate with up to seven descriptors
  // waiting behind the nine beats that the ready margin reserves.
  localparam int DESCRIPTOR_DEPTH = 16;
  localparam int LOW_W = $clog2(DESCRIPTOR_DEPTH) + 1;

  // ingress
  logic issue_open;
  logic [$clog2(DESCRIPTOR_DEPTH):0] descriptor_count;
  logic beat_valid;
  logic [127:0] beat_data;
  logic [15:0] beat_keep;
  logic beat_last;
  logic [7:0] beat_user;

  dde_front_ingress #(
    .DESCRIPTOR_DEPTH(DESCRIPTOR_DEPTH)
  ) u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .issue_open(issue_open),
    .descriptor_count(descriptor_count),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_last(beat_last),
    .beat_user(beat_user)
  );

  // fingerprints, stages 1 to 4
  logic [15:0] byte_valid_3;
  logic [15:0][31:0] fingerprint;
  logic [15:0] boundary_match;
  logic [15:0] anchor_match;

  dde_front_rabin u_rabin (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .byte_valid_3(byte_valid_3),
    .chunk_mask(chunk_mask),
    .anchor_mask(anchor_mask),
    .anchor_value(anchor_value),
    .fingerprint(fingerprint),
    .boundary_match(boundary_match),
    .anchor_match(anchor_match)
  );

  // chunk closes, stages 5 and 6
  logic close_5;
  logic [3:0] close_byte_5;
  logic [LOW_W-1:0] chunk_low_5;
  logic valid_5;
  logic [3:0] last_byte_5;
  logic descriptor_write;
  logic [14:0] closed_length;
  logic [7:0] closed_stream;

  dde_front_chunker #(
    .LOW_W(LOW_W)
  ) u_chunker (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .beat_keep(beat_keep),
    .beat_user(beat_user),
    .byte_valid_3(byte_valid_3),
    .boundary_match(boundary_match),
    .close_5(close_5),
    .close_byte_5(close_byte_5),
    .chunk_low_5(chunk_low_5),
    .valid_5(valid_5),
    .last_byte_5(last_byte_5),
    .descriptor_write(descriptor_write),
    .descriptor_length(closed_length),
    .descriptor_stream(closed_stream)
  );

  assign event_chunk = descriptor_write;

  // candidates and descriptors, stages 5 to 7
  logic [1:0] head_valid;
  logic [1:0][31:0] head_fingerprint;
  logic [1:0][ADDR_W-1:0] head_address;
  logic [1:0][LOW_W-1:0] head_chunk_low;
  logic [1:0] head_pop;
  logic descriptor_head_valid;
  logic [14:0] descriptor_head_length;
  logic [7:0] descriptor_head_stream;
  logic descriptor_pop;

  dde_front_sampler #(
    .DESCRIPTOR_DEPTH(DESCRIPTOR_DEPTH),
    .LOW_W(LOW_W)
  ) u_sampler (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fingerprint(fingerprint),
    .anchor_match(anchor_match),
    .close_5(close_5),
    .close_byte_5(close_byte_5),
    .chunk_low_5(chunk_low_5),
    .valid_5(valid_5),
    .last_byte_5(last_byte_5),
    .descriptor_write(descriptor_write),
    .descriptor_length(closed_length),
    .descriptor_stream(closed_stream),
    .head_valid(head_valid),
    .head_fingerprint(head_fingerprint),
    .head_address(head_address),
    .head_chunk_low(head_chunk_low),
    .head_pop(head_pop),
    .descriptor_head_valid(descriptor_head_valid),
    .descriptor_head_length(descriptor_head_length),
    .descriptor_head_stream(descriptor_head_stream),
    .descriptor_pop(descriptor_pop),
    .descriptor_count(descriptor_count),
    .event_drop_queue(event_drop_queue)
  );

  // issue, stage 8
  dde_front_issue #(
    .LOW_W(LOW_W)
  ) u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_fingerprint(head_fingerprint),
    .head_address(head_address),
    .head_chunk_low(head_chunk_low),
    .head_pop(head_pop),
    .descriptor_head_valid(descriptor_head_valid),
    .descriptor_head_length(descriptor_head_length),
    .descriptor_head_stream(descriptor_head_stream),
    .descriptor_pop(descriptor_pop),
    .credit_return(credit_return),
    .retire_pointer(retire_pointer),
    .issue_open(issue_open),
    .issue_valid(issue_valid),
    .issue_bank(issue_bank),
    .issue_request(issue_request),
    .issue_address(issue_address),
    .issue_fingerprint(issue_fingerprint),
    .descriptor_valid(descriptor_valid),
    .descriptor_slot(descriptor_slot),
    .descriptor_data(descriptor_data),
    .event_issued(event_issued),
    .event_drop_credit(event_drop_credit)
  );

endmodule
