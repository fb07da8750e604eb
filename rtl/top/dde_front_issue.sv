module dde_front_issue
  import dde_pkg::*;
#(
  parameter int LOW_W = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // oldest two candidates
  input  logic [1:0]                  head_valid,
  input  logic [1:0][31:0]            head_fingerprint,
  input  logic [1:0][ADDR_W-1:0]      head_address,
  input  logic [1:0][LOW_W-1:0]       head_chunk_low,
  output logic [1:0]                  head_pop,

  // oldest descriptor
  input  logic                        descriptor_head_valid,
  input  logic [14:0]                 descriptor_head_length,
  input  logic [7:0]                  descriptor_head_stream,
  output logic                        descriptor_pop,

  input  logic [BANKS-1:0]            credit_return,
  input  logic [5:0]                  retire_pointer,
  output logic                        issue_open,

  output logic [1:0]                  issue_valid,
  output logic [1:0][2:0]             issue_bank,
  output logic [1:0][REQ_W-1:0]       issue_request,
  output logic [1:0][ADDR_W-1:0]      issue_address,
  output logic [1:0][31:0]            issue_fingerprint,

  output logic                        descriptor_valid,
  output logic [SLOT_W-1:0]           descriptor_slot,
  output logic [DSC_W-1:0]            descriptor_data,

  output logic [1:0]                  event_issued,
  output logic [1:0]                  event_drop_credit
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  logic [BANKS-1:0][CREDIT_W-1:0] credit;
  logic [BANKS-1:0] credit_seen;
  logic [BANKS-1:0] has_credit;
  logic [5:0] issue_count;
  logic [5:0] outstanding;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      has_credit[bank] = credit[bank] != '0;
    end
  end

  assign outstanding = issue_count - retire_pointer;
  assign issue_open = credit_seen == '1 && !outstanding[5];

  // Descriptors are never dropped and leave in chunk order, so the chunk
  // number and start address of the head descriptor are counted here. A
  // candidate issues only after every earlier chunk has been described, so
  // these counts are then its own chunk and start. At most the FIFO depth of
  // chunks lies between the head descriptor and a queued candidate, so the
  // low bits of the chunk number order them.
  logic [CHUNK_W-1:0] chunk;
  logic [ADDR_W-1:0] chunk_start;

  logic [1:0][2:0] bank;
  logic [1:0] in_turn;
  logic descriptor_turn;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      bank[lane] = head_fingerprint[lane][2:0];
      in_turn[lane] = head_valid[lane]
                      && (!descriptor_head_valid || head_chunk_low[lane] == chunk[LOW_W-1:0]);
    end
  end

  assign descriptor_turn = descriptor_head_valid && !in_turn[0];

  // issue decision
  // The reorder-buffer limit holds back drops as well as issues. A candidate
  // dropped for credit leaves lane 0 to the next one in the same cycle.
  logic go;
  logic issue_first;
  logic drop_first;
  logic second_oldest;
  logic issue_second_lane0;
  logic issue_second_lane1;
  logic drop_second;
  logic issue_descriptor;

  assign go = in_turn[0] && !outstanding[5];
  assign issue_first = go && has_credit[bank[0]];
  assign drop_first = go && !has_credit[bank[0]];
  assign second_oldest = drop_first && in_turn[1];
  assign issue_second_lane0 = second_oldest && has_credit[bank[1]];
  assign drop_second = second_oldest && !has_credit[bank[1]];
  assign issue_second_lane1 = issue_first && in_turn[1] && has_credit[bank[1]]
                              && bank[1] != bank[0] && outstanding != 6'd31;
  assign issue_descriptor = descriptor_turn && has_credit == '1;

  assign head_pop[0] = issue_first || drop_first;
  assign head_pop[1] = issue_second_lane0 || issue_second_lane1 || drop_second;
  assign descriptor_pop = issue_descriptor;

  // lanes
  logic [1:0] lane_valid;
  logic [1:0] lane_source;
  logic [BANKS-1:0] taken;

  assign lane_valid[0] = issue_first || issue_second_lane0;
  assign lane_valid[1] = issue_second_lane1;
  assign lane_source[0] = !issue_first;
  assign lane_source[1] = 1'b1;

  always_comb begin
    for (int index = 0; index < BANKS; index++) begin
      taken[index] = issue_descriptor
                     || (lane_valid[0] && bank[lane_source[0]] == 3'(index))
                     || (lane_valid[1] && bank[1] == 3'(index));
    end
  end

  // credits, each bank full once after reset before ingress opens
  logic [BANKS-1:0][CREDIT_W-1:0] credit_returned;

  always_comb begin
    for (int index = 0; index < BANKS; index++) begin
      credit_returned[index] = credit[index] + CREDIT_W'(credit_return[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      credit_seen <= '0;
    end else begin
      for (int index = 0; index < BANKS; index++) begin
        credit[index] <= taken[index] ? credit_returned[index] - CREDIT_W'(1) : credit_returned[index];
        if (credit[index] == CREDIT_W'(QUEUE_DEPTH)) begin
          credit_seen[index] <= 1'b1;
        end
      end
    end
  end

  logic chunk_clk;

  dde_clock_gate u_chunk_gate (
    .clk(clk),
    .enable(issue_descriptor || !rst_n),
    .test_enable(scan_en),
    .gated_clk(chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    if (!rst_n) begin
      chunk <= '0;
      chunk_start <= '0;
    end else begin
      chunk <= chunk + CHUNK_W'(1);
      chunk_start <= chunk_start + ADDR_W'(descriptor_head_length);
    end
  end

  // issue registers
  logic [CHUNK_W-1:0] issue_chunk;
  logic [1:0][OFFSET_W-1:0] issue_offset;
  logic [1:0][ROB_TAG_W-1:0] issue_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_count <= '0;
      descriptor_valid <= 1'b0;
      event_drop_credit <= '0;
    end else begin
      issue_valid <= lane_valid;
      if (lane_valid[1]) begin
        issue_count <= issue_count + 6'd2;
      end else if (lane_valid[0]) begin
        issue_count <= issue_count + 6'd1;
      end
      descriptor_valid <= issue_descriptor;
      event_drop_credit <= 2'(drop_first) + 2'(drop_second);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      issue_fingerprint[lane] <= head_fingerprint[lane_source[lane]];
      issue_address[lane] <= head_address[lane_source[lane]];
      issue_offset[lane] <= head_address[lane_source[lane]][OFFSET_W-1:0]
                            - chunk_start[OFFSET_W-1:0];
      issue_slot[lane] <= issue_count[ROB_TAG_W-1:0] + ROB_TAG_W'(lane);
    end
    issue_chunk <= chunk;
    descriptor_slot <= chunk[SLOT_W-1:0];
    descriptor_data[DSC_START_LSB +: ADDR_W] <= chunk_start;
    descriptor_data[DSC_LENGTH_LSB +: 15] <= descriptor_head_length;
    descriptor_data[DSC_STREAM_LSB +: 8] <= descriptor_head_stream;
    descriptor_data[DSC_VALID_BIT] <= 1'b1;
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      issue_bank[lane] = issue_fingerprint[lane][2:0];
      issue_request[lane][REQ_TAG_LSB +: TAG_W] = issue_fingerprint[lane][31:11];
      issue_request[lane][REQ_BUCKET_LSB +: BUCKET_W] = issue_fingerprint[lane][10:3];
      issue_request[lane][REQ_ROB_LSB +: ROB_TAG_W] = issue_slot[lane];
      issue_request[lane][REQ_CHUNK_LSB +: CHUNK_W] = issue_chunk;
      issue_request[lane][REQ_OFFSET_LSB +: OFFSET_W] = issue_offset[lane];
    end
  end

  assign event_issued = 2'(issue_valid[0]) + 2'(issue_valid[1]);

endmodule
