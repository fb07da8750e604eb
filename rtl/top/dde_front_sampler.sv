module dde_front_sampler
  import dde_pkg::*;
#(
  parameter int DESCRIPTOR_DEPTH = 16,
  parameter int LOW_W = 5
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // stage 4
  input  logic [15:0][31:0]                   fingerprint,
  input  logic [15:0]                         anchor_match,

  // stage 5, close of the same beat
  input  logic                                close_5,
  input  logic [3:0]                          close_byte_5,
  input  logic [LOW_W-1:0]                    chunk_low_5,
  input  logic                                valid_5,
  input  logic [3:0]                          last_byte_5,

  // stage 6, descriptor of the same beat
  input  logic                                descriptor_write,
  input  logic [14:0]                         descriptor_length,
  input  logic [7:0]                          descriptor_stream,

  // oldest two candidates
  output logic [1:0]                          head_valid,
  output logic [1:0][31:0]                    head_fingerprint,
  output logic [1:0][ADDR_W-1:0]              head_address,
  output logic [1:0][LOW_W-1:0]               head_chunk_low,
  input  logic [1:0]                          head_pop,

  // oldest descriptor
  output logic                                descriptor_head_valid,
  output logic [14:0]                         descriptor_head_length,
  output logic [7:0]                          descriptor_head_stream,
  input  logic                                descriptor_pop,
  output logic [$clog2(DESCRIPTOR_DEPTH):0]   descriptor_count,

  output logic [4:0]                          event_drop_queue
);

  localparam int SLOTS = 4;

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] pair;
    logic [3:0][2:0] quad;
    logic [1:0][3:0] octet;
    for (int index = 0; index < 8; index++) begin
      pair[index] = 2'(bits[2*index]) + 2'(bits[2*index+1]);
    end
    for (int index = 0; index < 4; index++) begin
      quad[index] = 3'(pair[2*index]) + 3'(pair[2*index+1]);
    end
    for (int index = 0; index < 2; index++) begin
      octet[index] = 4'(quad[2*index]) + 4'(quad[2*index+1]);
    end
    return 5'(octet[0]) + 5'(octet[1]);
  endfunction

  // sum of two counts held as thermometers saturated at SLOTS, bit k
  // meaning at least k + 1
  function automatic logic [SLOTS-1:0] add_counts(input logic [SLOTS-1:0] first,
                                                  input logic [SLOTS-1:0] second);
    logic [SLOTS-1:0] sum;
    sum = first | second;
    for (int k = 1; k < SLOTS; k++) begin
      for (int split = 0; split < k; split++) begin
        sum[k] = sum[k] | (first[split] & second[k-1-split]);
      end
    end
    return sum;
  endfunction

  // stage 5: first four candidates in byte order
  logic [15:0][SLOTS-1:0] counted;
  logic [15:0][SLOTS:0] earlier;
  logic [SLOTS-1:0][15:0] select;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0][31:0] slot_fingerprint;
  logic [SLOTS-1:0][3:0] slot_byte;
  logic [4:0] total;
  logic [3:0] beat_dropped;

  // candidates up to each byte as a parallel prefix, and the count before
  // each byte with bit k meaning at least k
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      counted[index] = SLOTS'(anchor_match[index]);
    end
    for (int span = 1; span < 16; span = span * 2) begin
      for (int index = 15; index >= span; index--) begin
        counted[index] = add_counts(counted[index], counted[index-span]);
      end
    end
    earlier[0] = (SLOTS + 1)'(1);
    for (int index = 1; index < 16; index++) begin
      earlier[index] = {counted[index-1], 1'b1};
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int index = 0; index < 16; index++) begin
        select[slot][index] = anchor_match[index] && earlier[index][slot] && !earlier[index][slot+1];
      end
      slot_valid[slot] = counted[15][slot];
      slot_fingerprint[slot] = '0;
      slot_byte[slot] = '0;
      for (int index = slot; index < 16; index++) begin
        slot_fingerprint[slot] = slot_fingerprint[slot] | ({32{select[slot][index]}} & fingerprint[index]);
        slot_byte[slot] = slot_byte[slot] | ({4{select[slot][index]}} & 4'(index));
      end
    end
  end

  assign total = count_ones(anchor_match);
  assign beat_dropped = total > 5'(SLOTS) ? 4'(total - 5'(SLOTS)) : 4'd0;

  logic [SLOTS-1:0] slot_valid_5;
  logic [SLOTS-1:0][31:0] slot_fingerprint_5;
  logic [SLOTS-1:0][3:0] slot_byte_5;
  logic [3:0] beat_dropped_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_5 <= '0;
      beat_dropped_5 <= '0;
    end else begin
      slot_valid_5 <= slot_valid;
      beat_dropped_5 <= beat_dropped;
    end
    slot_fingerprint_5 <= slot_fingerprint;
    slot_byte_5 <= slot_byte;
  end

  // stage 6: history address of byte 0 of the beat
  // The high part is kept with its increment ready, so a byte of the beat is
  // addressed through a mux instead of a carry chain.
  localparam int HIGH_W = ADDR_W - 4;

  logic [3:0] address_low;
  logic [HIGH_W-1:0] address_high;
  logic [HIGH_W-1:0] address_high_plus_one;
  logic [4:0] low_sum;
  logic high_clk;

  assign low_sum = 5'(address_low) + 5'(last_byte_5) + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_low <= '0;
    end else if (valid_5) begin
      address_low <= low_sum[3:0];
    end
  end

  dde_clock_gate u_high_gate (
    .clk(clk),
    .enable((valid_5 && low_sum[4]) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (!rst_n) begin
      address_high <= '0;
      address_high_plus_one <= HIGH_W'(1);
    end else begin
      address_high <= address_high_plus_one;
      address_high_plus_one <= address_high_plus_one + HIGH_W'(1);
    end
  end

  // chunk and address of each kept candidate
  logic [SLOTS-1:0][LOW_W-1:0] slot_chunk_low;
  logic [SLOTS-1:0][ADDR_W-1:0] slot_address;
  logic [SLOTS-1:0][4:0] slot_low;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_chunk_low[slot] = chunk_low_5;
      if (close_5 && slot_byte_5[slot] > close_byte_5) begin
        slot_chunk_low[slot] = chunk_low_5 + LOW_W'(1);
      end
      slot_low[slot] = 5'(address_low) + 5'(slot_byte_5[slot]);
      slot_address[slot] = {slot_low[slot][4] ? address_high_plus_one : address_high, slot_low[slot][3:0]};
    end
  end

  logic [2:0] push_count;
  logic [SLOTS-1:0][31:0] push_fingerprint;
  logic [SLOTS-1:0][ADDR_W-1:0] push_address;
  logic [SLOTS-1:0][LOW_W-1:0] push_chunk_low;
  logic [3:0] beat_dropped_6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_count <= '0;
      beat_dropped_6 <= '0;
    end else begin
      push_count <= 3'(slot_valid_5[0]) + 3'(slot_valid_5[1]) + 3'(slot_valid_5[2])
                    + 3'(slot_valid_5[3]);
      beat_dropped_6 <= beat_dropped_5;
    end
    push_fingerprint <= slot_fingerprint_5;
    push_address <= slot_address;
    push_chunk_low <= slot_chunk_low;
  end

  // stage 7: queue writes
  logic [2:0] push_dropped;

  dde_front_candidate_queue #(
    .LOW_W(LOW_W)
  ) u_candidate_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_count(push_count),
    .push_fingerprint(push_fingerprint),
    .push_address(push_address),
    .push_chunk_low(push_chunk_low),
    .push_dropped(push_dropped),
    .head_valid(head_valid),
    .head_fingerprint(head_fingerprint),
    .head_address(head_address),
    .head_chunk_low(head_chunk_low),
    .head_pop(head_pop)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_drop_queue <= '0;
    end else begin
      event_drop_queue <= 5'(beat_dropped_6) + 5'(push_dropped);
    end
  end

  dde_front_descriptor_fifo #(
    .DEPTH(DESCRIPTOR_DEPTH)
  ) u_descriptor_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(descriptor_write),
    .push_length(descriptor_length),
    .push_stream(descriptor_stream),
    .head_valid(descriptor_head_valid),
    .head_length(descriptor_head_length),
    .head_stream(descriptor_head_stream),
    .pop(descriptor_pop),
    .count(descriptor_count)
  );

endmodule
