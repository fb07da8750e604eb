module dde_bank_update
  import dde_pkg::*;
(
  input  logic                                 scrub,
  input  logic [3:0][ENTRY_PAYLOAD_W-1:0]      entry,
  input  logic [3:0]                           uncorrectable,
  input  logic [3:0]                           own_tag,
  input  logic [3:0]                           expired,
  input  logic                                 hit,
  input  logic [1:0]                           hit_way,
  input  logic [TAG_W-1:0]                     tag,
  input  logic [CHUNK_W-1:0]                   chunk,
  input  logic [OFFSET_W-1:0]                  offset,
  output logic [3:0][ENTRY_PAYLOAD_W-1:0]      update
);

  logic [3:0]      valid;
  logic [3:0][1:0] rank;
  logic [3:0]      empty;

  for (genvar way = 0; way < 4; way++) begin : g_fields
    assign valid[way] = entry[way][ENTRY_VALID_BIT];
    assign rank[way] = entry[way][ENTRY_RANK_LSB +: 2];
    assign empty[way] = !valid[way] || uncorrectable[way] || expired[way];
  end

  // an expired way ranks with the invalid ones, so the scrubber's clearing
  // never changes which way a request replaces
  logic [3:0] own_live;

  assign own_live = own_tag & ~expired;

  // victim, then the way that takes rank 0
  logic [1:0] own_way;
  logic [1:0] empty_way;
  logic [1:0] oldest_way;
  logic [1:0] chosen_way;
  logic [1:0] chosen_rank;

  always_comb begin
    own_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (own_live[way]) begin
        own_way = 2'(way);
      end
    end

    empty_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (empty[way]) begin
        empty_way = 2'(way);
      end
    end

    oldest_way = 2'd0;
    for (int way = 1; way < 4; way++) begin
      if (rank[way] > rank[oldest_way]) begin
        oldest_way = 2'(way);
      end
    end

    if (hit) begin
      chosen_way = hit_way;
    end else if (own_live != '0) begin
      chosen_way = own_way;
    end else if (empty != '0) begin
      chosen_way = empty_way;
    end else begin
      chosen_way = oldest_way;
    end
    chosen_rank = rank[chosen_way];
  end

  // new bucket contents
  logic [ENTRY_PAYLOAD_W-1:0] inserted;

  assign inserted = {offset, chunk, tag, 2'd0, 1'b1};

  for (genvar way = 0; way < 4; way++) begin : g_update
    logic                       chosen;
    logic [1:0]                 aged_rank;
    logic [ENTRY_PAYLOAD_W-1:0] kept;
    logic [ENTRY_PAYLOAD_W-1:0] scrubbed;

    assign chosen = chosen_way == 2'(way);
    assign aged_rank = rank[way] < chosen_rank ? rank[way] + 2'd1 : rank[way];
    assign kept = {entry[way][ENTRY_PAYLOAD_W-1:ENTRY_TAG_LSB], aged_rank, valid[way] && !uncorrectable[way]};
    assign scrubbed = {entry[way][ENTRY_PAYLOAD_W-1:1], valid[way] && !expired[way] && !uncorrectable[way]};

    assign update[way] = scrub ? scrubbed
                       : chosen && hit ? {entry[way][ENTRY_PAYLOAD_W-1:ENTRY_TAG_LSB], 2'd0, 1'b1}
                       : chosen ? inserted
                       : kept;
  end

endmodule
