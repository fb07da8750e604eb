module dde_bank #(
  parameter int QUEUE_DEPTH = dde_pkg::QUEUE_DEPTH
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  ring_clk,
  input  logic                                  ring_rst_n,
  input  logic                                  req_valid,
  input  logic [dde_pkg::REQ_W-1:0]             req_data,
  input  logic                                  dsc_valid,
  input  logic [dde_pkg::SLOT_W-1:0]            dsc_slot,
  input  logic [dde_pkg::DSC_W-1:0]             dsc_data,
  output logic                                  req_free,
  output logic                                  rsp_valid,
  output logic [dde_pkg::RSP_W-1:0]             rsp_data,
  input  logic [7:0]                            ring_in_data,
  input  logic                                  ring_in_frame,
  output logic [7:0]                            ring_out_data,
  output logic                                  ring_out_frame,
  input  logic                                  scan_en,
  // the chains are stitched in the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [dde_pkg::SCAN_BANK_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [dde_pkg::SCAN_BANK_CHAINS-1:0]  scan_out
);

  import dde_pkg::*;

  localparam int PAYLOAD_W = SLOT_W + DSC_W;
  localparam int ITEM_W = PAYLOAD_W + 1;
  localparam int BUCKET_WORD_W = 4 * ENTRY_W;
  localparam int INJECT_W = ENTRY_W - ENTRY_PAYLOAD_W;
  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int WINDOW_HIGH_W = CHUNK_W - SLOT_W;

  // the timer counts from the last scrub write. Forcing at 448 leaves the
  // forced scrub 64 cycles to reach the SRAM, so every bucket is written
  // again within 256 x 512 cycles under any load.
  localparam int SCRUB_FORCE_AFTER = 448;
  localparam int SCRUB_TIMER_W = 9;

  assign scan_out = '0;

  // input register
  logic              input_valid;
  logic [ITEM_W-1:0] input_item;
  logic              input_clk;

  dde_clock_gate u_input_gate (
    .clk(clk),
    .enable(req_valid || dsc_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= req_valid || dsc_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    if (dsc_valid) begin
      input_item <= {1'b1, dsc_slot, dsc_data};
    end else begin
      input_item <= {1'b0, (PAYLOAD_W - REQ_W)'(0), req_data};
    end
  end

  // request queue
  logic              take_request;
  logic              take_descriptor;
  logic              head_valid;
  logic [ITEM_W-1:0] head_item;
  logic              head_is_descriptor;
  logic [7:0]        head_bucket;

  dde_bank_queue #(
    .DEPTH(QUEUE_DEPTH),
    .WIDTH(ITEM_W)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(input_valid),
    .in_item(input_item),
    .head_taken(take_request || take_descriptor),
    .head_valid(head_valid),
    .head_item(head_item)
  );

  assign head_is_descriptor = head_item[ITEM_W-1];
  assign head_bucket = head_item[REQ_BUCKET_LSB +: BUCKET_W];

  // clear sweep and credits
  logic                sweep_active;
  logic [7:0]          sweep_address;
  logic [CREDIT_W-1:0] credits_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
      credits_owed <= '0;
      req_free <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'hff) begin
          sweep_active <= 1'b0;
          credits_owed <= CREDIT_W'(QUEUE_DEPTH);
        end
      end else if (credits_owed != '0 && !(take_request || take_descriptor)) begin
        credits_owed <= credits_owed - 1'b1;
      end
      req_free <= take_request || take_descriptor || credits_owed != '0;
    end
  end

  // read slot
  // every request holds one of two reservations from its read until its
  // write-back reaches the SRAM, so the two-entry buffer never overflows and
  // a younger request to a reserved bucket waits for the older write.
  logic [1:0]      reservation_valid;
  logic [1:0][7:0] reservation_bucket;
  logic            free_reservation;
  logic            head_conflict;
  logic            scrub_conflict;
  logic            slot_open;
  logic            forced_scrub_read;
  logic            idle_scrub_read;
  logic            scrub_read;
  logic            bucket_read;

  logic                     scrub_active;
  logic                     scrub_forced;
  logic                     scrub_cancelled;
  logic                     scrub_due;
  logic [7:0]               scrub_pointer;
  logic [SCRUB_TIMER_W-1:0] scrub_timer;
  logic                     scrub_writeback_valid;
  logic [1:0]               writeback_valid;

  assign free_reservation = reservation_valid[0];

  assign head_conflict = (reservation_valid[0] && reservation_bucket[0] == head_bucket)
                      || (reservation_valid[1] && reservation_bucket[1] == head_bucket)
                      || (scrub_active && scrub_forced && scrub_pointer == head_bucket);

  assign scrub_conflict = (reservation_valid[0] && reservation_bucket[0] == scrub_pointer)
                       || (reservation_valid[1] && reservation_bucket[1] == scrub_pointer);

  assign slot_open = !sweep_active && !scrub_due;

  assign take_request = slot_open && head_valid && !head_is_descriptor && !(&reservation_valid) && !head_conflict;
  assign take_descriptor = slot_open && head_valid && head_is_descriptor;

  assign forced_scrub_read = !sweep_active && scrub_due && !scrub_active && !scrub_conflict;
  assign idle_scrub_read = slot_open && !scrub_active && !head_valid && writeback_valid == '0 && !scrub_conflict;
  assign scrub_read = forced_scrub_read || idle_scrub_read;

  assign bucket_read = take_request || scrub_read;

  // bucket write port
  logic                     scrub_write;
  logic                     scrub_drop;
  logic [1:0]               buffer_write;
  logic                     sweep_write;
  logic                     bucket_write;
  logic                     bucket_enable;
  logic [7:0]               bucket_address;
  logic [BUCKET_WORD_W-1:0] bucket_write_data;
  logic [BUCKET_WORD_W-1:0] bucket_read_data;
  logic [BUCKET_WORD_W-1:0] scrub_writeback_data;
  logic [1:0][BUCKET_WORD_W-1:0] writeback_data;
  logic [BUCKET_WORD_W-1:0] sweep_word;

  // write data and address come from registers only, so the late read
  // decision reaches just the address multiplexer and the write enable.
  logic                     scrub_pending;
  logic                     write_pending;
  logic [7:0]               write_address;

  assign scrub_pending = scrub_writeback_valid && !scrub_cancelled;
  assign scrub_drop = scrub_writeback_valid && scrub_cancelled;
  assign write_pending = scrub_pending || writeback_valid != '0;
  assign scrub_write = scrub_pending && !bucket_read;
  assign buffer_write[0] = writeback_valid[0] && !scrub_pending && !bucket_read;
  assign buffer_write[1] = writeback_valid[1] && !writeback_valid[0] && !scrub_pending && !bucket_read;
  assign sweep_write = sweep_active && rst_n;

  assign bucket_write = sweep_write || (write_pending && !bucket_read);
  // a request head enables the SRAMs before its hazard check settles. When it
  // then waits and nothing is to be written, the cycle is a discarded read.
  assign bucket_enable = rst_n && (sweep_active || write_pending || scrub_read || (head_valid && !head_is_descriptor));

  assign write_address = scrub_pending || scrub_read ? scrub_pointer
                       : writeback_valid[0] ? reservation_bucket[0]
                       : reservation_bucket[1];
  assign bucket_address = sweep_active ? sweep_address
                        : take_request ? head_bucket
                        : write_address;

  assign bucket_write_data = sweep_active ? sweep_word
                           : scrub_pending ? scrub_writeback_data
                           : writeback_valid[0] ? writeback_data[0]
                           : writeback_data[1];

  dde_sram_256x128 u_bucket_low (
    .clk(clk),
    .chip_enable(bucket_enable),
    .write_enable(bucket_write),
    .address(bucket_address),
    .write_data(bucket_write_data[127:0]),
    .read_data(bucket_read_data[127:0])
  );

  dde_sram_256x128 u_bucket_high (
    .clk(clk),
    .chip_enable(bucket_enable),
    .write_enable(bucket_write),
    .address(bucket_address),
    .write_data(bucket_write_data[255:128]),
    .read_data(bucket_read_data[255:128])
  );

  // cleared bucket, ways 0 to 3 invalid with ranks 0 to 3
  for (genvar way = 0; way < 4; way++) begin : g_sweep
    dde_secded_encoder u_sweep_encoder (
      .payload(ENTRY_PAYLOAD_W'(way << ENTRY_RANK_LSB)),
      .word(sweep_word[way*ENTRY_W +: ENTRY_W])
    );
  end

  // reservations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reservation_valid <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (take_request && free_reservation == index[0]) begin
          reservation_valid[index] <= 1'b1;
        end else if (buffer_write[index]) begin
          reservation_valid[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (take_request && free_reservation == index[0]) begin
        reservation_bucket[index] <= head_bucket;
      end
    end
  end

  // scrubber
  // an idle-slot scrub never delays a request. A request that reads the
  // bucket of an idle scrub cancels that scrub, and the bucket is visited
  // again. Requests wait only for a forced scrub of their bucket.
  assign scrub_due = scrub_timer == SCRUB_TIMER_W'(SCRUB_FORCE_AFTER);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_active <= 1'b0;
      scrub_forced <= 1'b0;
      scrub_cancelled <= 1'b0;
      scrub_pointer <= '0;
      scrub_timer <= '0;
    end else begin
      if (scrub_read) begin
        scrub_active <= 1'b1;
        scrub_forced <= forced_scrub_read;
        scrub_cancelled <= 1'b0;
      end else if (scrub_write || scrub_drop) begin
        scrub_active <= 1'b0;
      end else if (take_request && scrub_active && head_bucket == scrub_pointer) begin
        scrub_cancelled <= 1'b1;
      end

      if (scrub_write) begin
        scrub_pointer <= scrub_pointer + 8'd1;
        scrub_timer <= '0;
      end else if (!scrub_due) begin
        scrub_timer <= scrub_timer + 1'b1;
      end
    end
  end

  // newest written chunk, and the values it takes at the next descriptor
  logic                     newest_valid;
  logic [CHUNK_W-1:0]       newest;
  logic [WINDOW_HIGH_W-1:0] newest_high_previous;
  logic [CHUNK_W-1:0]       following;
  logic [WINDOW_HIGH_W-1:0] following_high_previous;
  logic [CHUNK_W-1:0]       following_next;
  logic                     descriptor_write;

  assign following_next = following + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
      newest <= '0;
      newest_high_previous <= '0;
      following <= '0;
      following_high_previous <= '1;
    end else if (descriptor_write) begin
      newest_valid <= 1'b1;
      newest <= following;
      newest_high_previous <= following_high_previous;
      following <= following_next;
      following_high_previous <= following_next[CHUNK_W-1:SLOT_W] - 1'b1;
    end
  end

  // read stage, edge 3
  logic                 read_request;
  logic                 read_descriptor;
  logic                 read_scrub;
  logic                 read_reservation;
  logic [PAYLOAD_W-1:0] read_payload;
  logic                 read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_descriptor <= 1'b0;
      read_scrub <= 1'b0;
    end else begin
      read_request <= take_request;
      read_descriptor <= take_descriptor;
      read_scrub <= scrub_read;
    end
  end

  dde_clock_gate u_read_gate (
    .clk(clk),
    .enable(take_request || take_descriptor),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_reservation <= free_reservation;
    read_payload <= head_item[PAYLOAD_W-1:0];
  end

  // bucket data register, edge 4
  logic                     data_request;
  logic                     data_descriptor;
  logic                     data_scrub;
  logic                     data_reservation;
  logic [PAYLOAD_W-1:0]     data_payload;
  logic [BUCKET_WORD_W-1:0] data_word;
  logic                     data_payload_clk;
  logic                     data_word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_request <= 1'b0;
      data_descriptor <= 1'b0;
      data_scrub <= 1'b0;
    end else begin
      data_request <= read_request;
      data_descriptor <= read_descriptor;
      data_scrub <= read_scrub;
    end
  end

  dde_clock_gate u_data_payload_gate (
    .clk(clk),
    .enable(read_request || read_descriptor),
    .test_enable(scan_en),
    .gated_clk(data_payload_clk)
  );

  always_ff @(posedge data_payload_clk) begin
    data_reservation <= read_reservation;
    data_payload <= read_payload;
  end

  dde_clock_gate u_data_word_gate (
    .clk(clk),
    .enable(read_request || read_scrub),
    .test_enable(scan_en),
    .gated_clk(data_word_clk)
  );

  always_ff @(posedge data_word_clk) begin
    data_word <= bucket_read_data;
  end

  // corrected register, edge 5
  logic                             correct_request;
  logic                             correct_descriptor;
  logic                             correct_scrub;
  logic                             correct_reservation;
  logic [PAYLOAD_W-1:0]             correct_payload;
  logic [3:0][ENTRY_PAYLOAD_W-1:0]  correct_entry;
  logic [3:0]                       correct_corrected;
  logic [3:0]                       correct_uncorrectable;
  logic [3:0][ENTRY_PAYLOAD_W-1:0]  decoded_entry;
  logic [3:0]                       decoded_corrected;
  logic [3:0]                       decoded_uncorrectable;
  logic                             correct_payload_clk;
  logic                             correct_entry_clk;

  for (genvar way = 0; way < 4; way++) begin : g_decode
    dde_secded_decoder u_decoder (
      .word(data_word[way*ENTRY_W +: ENTRY_W]),
      .payload(decoded_entry[way]),
      .corrected(decoded_corrected[way]),
      .uncorrectable(decoded_uncorrectable[way])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correct_request <= 1'b0;
      correct_descriptor <= 1'b0;
      correct_scrub <= 1'b0;
    end else begin
      correct_request <= data_request;
      correct_descriptor <= data_descriptor;
      correct_scrub <= data_scrub;
    end
  end

  dde_clock_gate u_correct_payload_gate (
    .clk(clk),
    .enable(data_request || data_descriptor),
    .test_enable(scan_en),
    .gated_clk(correct_payload_clk)
  );

  always_ff @(posedge correct_payload_clk) begin
    correct_reservation <= data_reservation;
    correct_payload <= data_payload;
  end

  dde_clock_gate u_correct_entry_gate (
    .clk(clk),
    .enable(data_request || data_scrub),
    .test_enable(scan_en),
    .gated_clk(correct_entry_clk)
  );

  always_ff @(posedge correct_entry_clk) begin
    correct_entry <= decoded_entry;
    correct_corrected <= decoded_corrected;
    correct_uncorrectable <= decoded_uncorrectable;
  end

  // tag compare and window
  // a miss replaces the way that already holds its tag, and an uncorrectable
  // way that is not replaced is written back invalid, so at most one usable
  // way of a bucket holds a given tag. The descriptor is therefore read for
  // the tag match alone, and the window check decides the hit in parallel.
  logic [TAG_W-1:0]         request_tag;
  logic [3:0]               own_tag;
  logic [3:0]               in_window;
  logic [3:0]               expired;
  logic                     match_any;
  logic [1:0]               match_way;
  logic [3:0][SLOT_W-1:0]   way_slot;
  logic [3:0][OFFSET_W-1:0] way_offset;
  logic [SLOT_W-1:0]        match_slot;
  logic [OFFSET_W-1:0]      match_offset;

  assign request_tag = correct_payload[REQ_TAG_LSB +: TAG_W];

  for (genvar way = 0; way < 4; way++) begin : g_compare
    logic [CHUNK_W-1:0] chunk;
    logic               tag_match;
    logic               usable;

    assign chunk = correct_entry[way][ENTRY_CHUNK_LSB +: CHUNK_W];
    assign way_slot[way] = chunk[SLOT_W-1:0];
    assign way_offset[way] = correct_entry[way][ENTRY_OFFSET_LSB +: OFFSET_W];
    assign tag_match = correct_entry[way][ENTRY_TAG_LSB +: TAG_W] == request_tag;
    assign usable = correct_entry[way][ENTRY_VALID_BIT] && !correct_uncorrectable[way];
    assign own_tag[way] = usable && tag_match;

    // (newest - chunk) mod 2^19 below 512, split at the slot bits
    assign in_window[way] = newest_valid
                         && (chunk[SLOT_W-1:0] <= newest[SLOT_W-1:0]
                             ? chunk[CHUNK_W-1:SLOT_W] == newest[CHUNK_W-1:SLOT_W]
                             : chunk[CHUNK_W-1:SLOT_W] == newest_high_previous);

    // the chunk after the newest is still open and does not expire
    assign expired[way] = newest_valid && !in_window[way] && chunk != following;
  end

  always_comb begin
    match_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (own_tag[way]) begin
        match_way = 2'(way);
      end
    end
  end

  assign match_any = correct_request && own_tag != '0;
  assign match_slot = way_slot[match_way];
  assign match_offset = way_offset[match_way];

  // descriptor SRAMs, edge 6
  logic [SLOT_W-1:0] descriptor_slot;
  logic              descriptor_access;
  // only the chunk start is used in the bank
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DSC_W-1:0]  descriptor_even_data;
  logic [DSC_W-1:0]  descriptor_odd_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign descriptor_write = correct_descriptor;
  assign descriptor_access = descriptor_write || match_any;
  assign descriptor_slot = descriptor_write ? correct_payload[DSC_W +: SLOT_W] : match_slot;

  dde_sram_256x64 u_descriptor_even (
    .clk(clk),
    .chip_enable(descriptor_access && !descriptor_slot[0]),
    .write_enable(descriptor_write),
    .address(descriptor_slot[SLOT_W-1:1]),
    .write_data(correct_payload[DSC_W-1:0]),
    .read_data(descriptor_even_data)
  );

  dde_sram_256x64 u_descriptor_odd (
    .clk(clk),
    .chip_enable(descriptor_access && descriptor_slot[0]),
    .write_enable(descriptor_write),
    .address(descriptor_slot[SLOT_W-1:1]),
    .write_data(correct_payload[DSC_W-1:0]),
    .read_data(descriptor_odd_data)
  );

  // compare register, edge 6
  logic                            compare_request;
  logic                            compare_scrub;
  logic                            compare_reservation;
  logic [3:0][ENTRY_PAYLOAD_W-1:0] compare_entry;
  logic [3:0]                      compare_uncorrectable;
  logic [3:0]                      compare_own_tag;
  logic [3:0]                      compare_expired;
  logic                            compare_hit;
  logic [1:0]                      compare_hit_way;
  logic                            compare_hit_odd;
  logic [OFFSET_W-1:0]             compare_hit_offset;
  logic [TAG_W-1:0]                compare_tag;
  logic [CHUNK_W-1:0]              compare_chunk;
  logic [OFFSET_W-1:0]             compare_offset;
  logic [ROB_TAG_W-1:0]            compare_rob;
  logic                            compare_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_request <= 1'b0;
      compare_scrub <= 1'b0;
    end else begin
      compare_request <= correct_request;
      compare_scrub <= correct_scrub;
    end
  end

  dde_clock_gate u_compare_gate (
    .clk(clk),
    .enable(correct_request || correct_scrub),
    .test_enable(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_reservation <= correct_reservation;
    compare_entry <= correct_entry;
    compare_uncorrectable <= correct_uncorrectable;
    compare_own_tag <= own_tag;
    compare_expired <= expired;
    compare_hit <= match_any && in_window[match_way];
    compare_hit_way <= match_way;
    compare_hit_odd <= match_slot[0];
    compare_hit_offset <= match_offset;
    compare_tag <= request_tag;
    compare_chunk <= correct_payload[REQ_CHUNK_LSB +: CHUNK_W];
    compare_offset <= correct_payload[REQ_OFFSET_LSB +: OFFSET_W];
    compare_rob <= correct_payload[REQ_ROB_LSB +: ROB_TAG_W];
  end

  // hit, victim and ranks
  logic [3:0][ENTRY_PAYLOAD_W-1:0] updated_entry;
  logic [ADDR_W-1:0]               hit_start;
  logic [ADDR_W-1:0]               matched_address;

  dde_bank_update u_update (
    .scrub(compare_scrub),
    .entry(compare_entry),
    .uncorrectable(compare_uncorrectable),
    .own_tag(compare_own_tag),
    .expired(compare_expired),
    .hit(compare_hit),
    .hit_way(compare_hit_way),
    .tag(compare_tag),
    .chunk(compare_chunk),
    .offset(compare_offset),
    .update(updated_entry)
  );

  assign hit_start = compare_hit_odd ? descriptor_odd_data[DSC_START_LSB +: ADDR_W] : descriptor_even_data[DSC_START_LSB +: ADDR_W];
  assign matched_address = hit_start + ADDR_W'(compare_hit_offset);

  // result register, edge 7
  logic                            result_request;
  logic                            result_scrub;
  logic                            result_reservation;
  logic                            result_hit;
  logic [ROB_TAG_W-1:0]            result_rob;
  logic [ADDR_W-1:0]               result_address;
  logic [3:0][ENTRY_PAYLOAD_W-1:0] result_entry;
  logic                            result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_request <= 1'b0;
      result_scrub <= 1'b0;
    end else begin
      result_request <= compare_request;
      result_scrub <= compare_scrub;
    end
  end

  dde_clock_gate u_result_gate (
    .clk(clk),
    .enable(compare_request || compare_scrub),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_reservation <= compare_reservation;
    result_hit <= compare_hit;
    result_rob <= compare_rob;
    result_address <= compare_hit ? matched_address : '0;
    result_entry <= updated_entry;
  end

  assign rsp_valid = result_request;
  assign rsp_data = {result_rob, result_hit, result_address};

  // write-back encoding and error injection
  logic                     inject_armed;
  logic [1:0]               inject_way;
  logic [INJECT_W-1:0]      inject_bits;
  logic                     inject_used;
  logic [BUCKET_WORD_W-1:0] encoded_word;

  assign inject_used = result_request && inject_armed;

  for (genvar way = 0; way < 4; way++) begin : g_encode
    logic [ENTRY_W-1:0] word;

    dde_secded_encoder u_encoder (
      .payload(result_entry[way]),
      .word(word)
    );

    assign encoded_word[way*ENTRY_W +: ENTRY_W] = inject_used && inject_way == 2'(way)
                                                ? word ^ {inject_bits, ENTRY_PAYLOAD_W'(0)}
                                                : word;
  end

  // write-back buffer, one entry per reservation
  for (genvar index = 0; index < 2; index++) begin : g_writeback
    logic                     fill;
    logic                     entry_clk;
    logic [BUCKET_WORD_W-1:0] entry;

    assign fill = result_request && result_reservation == index[0];

    dde_clock_gate u_gate (
      .clk(clk),
      .enable(fill),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= encoded_word;
    end

    assign writeback_data[index] = entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        writeback_valid[index] <= 1'b0;
      end else if (fill) begin
        writeback_valid[index] <= 1'b1;
      end else if (buffer_write[index]) begin
        writeback_valid[index] <= 1'b0;
      end
    end
  end

  // scrub write-back register
  logic scrub_writeback_clk;

  dde_clock_gate u_scrub_writeback_gate (
    .clk(clk),
    .enable(result_scrub),
    .test_enable(scan_en),
    .gated_clk(scrub_writeback_clk)
  );

  always_ff @(posedge scrub_writeback_clk) begin
    scrub_writeback_data <= encoded_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_writeback_valid <= 1'b0;
    end else if (result_scrub) begin
      scrub_writeback_valid <= 1'b1;
    end else if (scrub_write || scrub_drop) begin
      scrub_writeback_valid <= 1'b0;
    end
  end

  // register ring
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic        counted_read;
  logic [2:0]  corrected_entries;
  logic [2:0]  uncorrectable_entries;

  dde_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .clk(clk),
    .rst_n(rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data)
  );

  assign counted_read = correct_request || correct_scrub;
  assign corrected_entries = counted_read ? 3'(correct_corrected[0]) + 3'(correct_corrected[1])
                                          + 3'(correct_corrected[2]) + 3'(correct_corrected[3]) : 3'd0;
  assign uncorrectable_entries = counted_read ? 3'(correct_uncorrectable[0]) + 3'(correct_uncorrectable[1])
                                              + 3'(correct_uncorrectable[2]) + 3'(correct_uncorrectable[3]) : 3'd0;

  dde_bank_registers u_registers (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .lookup(result_request),
    .lookup_hit(result_hit),
    .corrected_entries(corrected_entries),
    .uncorrectable_entries(uncorrectable_entries),
    .inject_used(inject_used),
    .inject_armed(inject_armed),
    .inject_way(inject_way),
    .inject_bits(inject_bits)
  );

endmodule
