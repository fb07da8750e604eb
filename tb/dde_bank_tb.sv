`timescale 1ns/1ps

module dde_bank_tb;

  localparam int QUEUE_DEPTH = 24;
  localparam int LATENCY = 5;
  localparam int SWEEP_CYCLES = 256;
  localparam int READY_CYCLES = 320;
  localparam int WINDOW_CHUNKS = 512;
  localparam int RING_DELAY = 2;
  localparam int RING_TIMEOUT = 100;
  localparam int RING_RETRIES = 20;
  localparam int STALL_CYCLES = 2000;
  localparam int CYCLE_LIMIT = 200000;
  localparam int ERROR_LIMIT = 20;

  localparam logic [31:0] BANK_IDENT = 32'h4444_4201;
  localparam logic [7:0] REG_IDENT = 8'h00;
  localparam logic [7:0] REG_ERR_INJECT = 8'h01;
  localparam logic [7:0] REG_LOOKUPS = 8'h10;
  localparam logic [7:0] REG_HITS = 8'h11;
  localparam logic [7:0] REG_CORRECTED = 8'h12;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h13;

  localparam logic [1:0] STATUS_PENDING = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  // clocks
  real period_ns = 0.941;
  real high_ns = 0.470;
  real low_ns = 0.471;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint core_edge = 0;
  longint ring_edge = 0;

  // ports
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [66:0] req_data = '0;
  logic dsc_valid = 1'b0;
  logic [8:0] dsc_slot = '0;
  logic [63:0] dsc_data = '0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  wire req_free;
  wire rsp_valid;
  wire [45:0] rsp_data;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

  // values just before each rising edge
  logic snap_rst_n = 1'b0;
  logic snap_req_free = 1'b0;
  logic snap_rsp_valid = 1'b0;
  logic [45:0] snap_rsp_data = '0;
  logic snap_ring_rst_n = 1'b0;
  logic snap_ring_frame = 1'b0;
  logic [7:0] snap_ring_data = '0;

  dde_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .dsc_valid(dsc_valid),
    .dsc_slot(dsc_slot),
    .dsc_data(dsc_data),
    .req_free(req_free),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      high_ns = $floor(period_ns * 500.0) / 1000.0;
      low_ns = period_ns - high_ns;
    end
    forever begin
      #(low_ns);
      snap_rst_n = rst_n;
      snap_req_free = req_free;
      snap_rsp_valid = rsp_valid;
      snap_rsp_data = rsp_data;
      clk = 1'b1;
      core_edge = core_edge + 1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #3.17;
    forever begin
      #5.0;
      snap_ring_rst_n = ring_rst_n;
      snap_ring_frame = ring_out_frame;
      snap_ring_data = ring_out_data;
      ring_clk = 1'b1;
      ring_edge = ring_edge + 1;
      #5.0;
      ring_clk = 1'b0;
    end
  end

  // errors and end
  int errors = 0;

  task automatic finish();
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR: edge %0d: %s", core_edge, message);
    if (errors >= ERROR_LIMIT) begin
      finish();
    end
  endtask

  // own xorshift generator, so that a reseeded $urandom leaves the stimulus alone
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    logic [63:0] value;
    value = random64();
    return int'(value[62:32] % 31'(limit));
  endfunction

  // reference model of the bank
  // a broken way holds an injected double error that no read has found yet
  typedef struct packed {
    logic        broken;
    logic        valid;
    logic [1:0]  rank;
    logic [20:0] tag;
    logic [18:0] chunk;
    logic [13:0] offset;
  } way_t;

  way_t bucket_model [256][4];
  logic [39:0] start_model [512];
  int written = 0;
  int lookups = 0;
  int hits = 0;
  bit inject_armed = 1'b0;
  int inject_way = 0;
  int inject_weight = 0;

  function automatic void clear_model();
    for (int bucket = 0; bucket < 256; bucket++) begin
      for (int way = 0; way < 4; way++) begin
        bucket_model[bucket][way] = '0;
        bucket_model[bucket][way].rank = 2'(way);
      end
    end
    written = 0;
    lookups = 0;
    hits = 0;
    inject_armed = 1'b0;
  endfunction

  function automatic logic [18:0] age(input logic [18:0] chunk);
    return 19'(written - 1) - chunk;
  endfunction

  function automatic bit in_window(input logic [18:0] chunk);
    return written > 0 && age(chunk) < 19'(WINDOW_CHUNKS);
  endfunction

  function automatic bit expired(input logic [18:0] chunk);
    return written > 0 && age(chunk) >= 19'(WINDOW_CHUNKS) && age(chunk) != '1;
  endfunction

  function automatic logic [45:0] lookup(input logic [20:0] tag, input logic [7:0] bucket,
                                         input logic [4:0] rob, input logic [18:0] chunk,
                                         input logic [13:0] offset);
    way_t ways [4];
    int chosen;
    bit hit;
    logic [39:0] address;
    logic [1:0] old_rank;

    for (int way = 0; way < 4; way++) begin
      ways[way] = bucket_model[bucket][way];
    end
    chosen = -1;
    hit = 1'b0;
    address = '0;

    // hit, lowest way first
    for (int way = 3; way >= 0; way--) begin
      if (ways[way].valid && !ways[way].broken && ways[way].tag == tag && in_window(ways[way].chunk)) begin
        chosen = way;
      end
    end
    if (chosen >= 0) begin
      hit = 1'b1;
      address = start_model[ways[chosen].chunk[8:0]] + 40'(ways[chosen].offset);
    end

    // victim
    if (chosen < 0) begin
      for (int way = 3; way >= 0; way--) begin
        if (ways[way].valid && !ways[way].broken && ways[way].tag == tag && !expired(ways[way].chunk)) begin
          chosen = way;
        end
      end
    end
    if (chosen < 0) begin
      for (int way = 3; way >= 0; way--) begin
        if (!ways[way].valid || ways[way].broken || expired(ways[way].chunk)) begin
          chosen = way;
        end
      end
    end
    if (chosen < 0) begin
      chosen = 0;
      for (int way = 1; way < 4; way++) begin
        if (ways[way].rank > ways[chosen].rank) begin
          chosen = way;
        end
      end
    end

    // ranks and write-back
    old_rank = ways[chosen].rank;
    for (int way = 0; way < 4; way++) begin
      if (way != chosen) begin
        if (ways[way].rank < old_rank) begin
          ways[way].rank = ways[way].rank + 2'd1;
        end
        if (ways[way].broken) begin
          ways[way].valid = 1'b0;
          ways[way].broken = 1'b0;
        end
      end
    end
    if (hit) begin
      ways[chosen].rank = 2'd0;
    end else begin
      ways[chosen] = {1'b0, 1'b1, 2'd0, tag, chunk, offset};
    end
    if (inject_armed) begin
      if (inject_weight == 2) begin
        ways[inject_way].broken = 1'b1;
      end
      inject_armed = 1'b0;
    end

    for (int way = 0; way < 4; way++) begin
      bucket_model[bucket][way] = ways[way];
    end
    lookups++;
    if (hit) begin
      hits++;
    end
    return {rob, hit, address};
  endfunction

  // core side monitor
  typedef struct {
    logic [45:0] data;
    longint      edge_in;
    bit          exact;
  } result_t;

  result_t expected [$];
  int credits = 0;
  bit returning = 1'b1;
  int returned = 0;
  bit core_in_reset = 1'b0;
  longint reset_edge = 0;
  longint release_edge = 0;
  longint last_progress = 0;
  event tick;

  always @(negedge clk) begin
    longint output_edge;
    result_t result;

    output_edge = core_edge - 1;
    if (!snap_rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_edge = core_edge;
        expected.delete();
        credits = 0;
        returning = 1'b1;
        returned = 0;
        clear_model();
      end
      if (core_edge >= reset_edge + 2 && (snap_rsp_valid !== 1'b0 || snap_req_free !== 1'b0)) begin
        fail($sformatf("rsp_valid %b and req_free %b in core reset", snap_rsp_valid, snap_req_free));
      end
    end else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        release_edge = core_edge;
        last_progress = core_edge;
      end

      // credits
      if (snap_req_free !== 1'b0) begin
        if (snap_req_free !== 1'b1) begin
          fail("req_free unknown");
        end
        if (returning) begin
          if (returned == 0 && output_edge < release_edge + SWEEP_CYCLES) begin
            fail($sformatf("first credit %0d cycles after reset, before the clear sweep ended",
                           output_edge - release_edge));
          end
          returned++;
          if (returned == QUEUE_DEPTH) begin
            returning = 1'b0;
          end
        end
        credits++;
        if (credits > QUEUE_DEPTH) begin
          fail($sformatf("%0d credits held, more than the queue depth", credits));
        end
      end else if (returning && returned > 0) begin
        fail($sformatf("initial credits not one per cycle, a gap after %0d", returned));
        returning = 1'b0;
      end
      if (returning && output_edge > release_edge + READY_CYCLES) begin
        fail($sformatf("%0d of %0d credits back %0d cycles after reset", returned, QUEUE_DEPTH, READY_CYCLES));
        returning = 1'b0;
      end

      // results in issue order
      if (snap_rsp_valid !== 1'b0) begin
        if (expected.size() == 0) begin
          fail($sformatf("result %h with no request outstanding", snap_rsp_data));
        end else begin
          result = expected.pop_front();
          if (snap_rsp_valid !== 1'b1 || snap_rsp_data !== result.data) begin
            fail($sformatf("result slot %0d hit %b address %h, expected slot %0d hit %b address %h",
                           snap_rsp_data[45:41], snap_rsp_data[40], snap_rsp_data[39:0],
                           result.data[45:41], result.data[40], result.data[39:0]));
          end
          if (result.exact && output_edge - result.edge_in != LATENCY) begin
            fail($sformatf("result %0d cycles after its request, expected %0d",
                           output_edge - result.edge_in, LATENCY));
          end
        end
        last_progress = core_edge;
      end
      if (expected.size() > 0 && core_edge - last_progress > STALL_CYCLES) begin
        fail($sformatf("no result for %0d cycles with %0d outstanding", STALL_CYCLES, expected.size()));
        finish();
      end
    end

    if (core_edge > CYCLE_LIMIT) begin
      fail("watchdog");
      finish();
    end
    -> tick;
  end

  // core side driver
  bit exact_latency = 1'b0;

  task automatic idle(input int cycles);
    repeat (cycles) @(tick);
  endtask

  // inputs carry noise while their valid is low
  task automatic release_inputs();
    logic [63:0] noise;
    req_valid = 1'b0;
    dsc_valid = 1'b0;
    noise = random64();
    req_data = {3'(noise), noise};
    dsc_slot = 9'(noise >> 20);
    dsc_data = {noise[31:0], noise[63:32]};
  endtask

  task automatic wait_credit();
    longint since;
    since = core_edge;
    while (credits == 0 || returning) begin
      @(tick);
      if (core_edge - since > STALL_CYCLES) begin
        fail("no credit for the next item");
        finish();
      end
    end
  endtask

  task automatic send_request(input logic [20:0] tag, input logic [7:0] bucket, input logic [18:0] chunk);
    logic [4:0] rob;
    logic [13:0] offset;
    result_t result;

    rob = 5'(random64());
    offset = 14'(random64());
    wait_credit();
    credits--;
    req_valid = 1'b1;
    req_data = {offset, chunk, rob, bucket, tag};
    result.data = lookup(tag, bucket, rob, chunk, offset);
    result.edge_in = core_edge + 1;
    result.exact = exact_latency;
    expected.push_back(result);
    last_progress = core_edge;
    @(tick);
    release_inputs();
  endtask

  task automatic send_descriptor(input logic [39:0] start);
    logic [63:0] data;

    data = {1'b1, 8'(random64()), 15'(1 + random_below(16384)), start};
    wait_credit();
    credits--;
    dsc_valid = 1'b1;
    dsc_slot = 9'(written);
    dsc_data = data;
    start_model[9'(written)] = start;
    written++;
    last_progress = core_edge;
    @(tick);
    release_inputs();
  endtask

  task automatic drain();
    longint since;
    since = core_edge;
    while (expected.size() > 0 || credits != QUEUE_DEPTH || returning) begin
      @(tick);
      if (core_edge - since > STALL_CYCLES) begin
        fail($sformatf("not drained, %0d results outstanding and %0d credits", expected.size(), credits));
        finish();
      end
    end
    idle(8);
  endtask

  task automatic core_reset(input int cycles);
    @(tick);
    release_inputs();
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
  endtask

  // ring side monitor
  typedef struct {
    logic [63:0] bytes;
    int          length;
    longint      edge_out;
  } frame_t;

  frame_t ring_frames [$];
  frame_t receiving;
  int receive_count = 0;
  bit ring_in_reset = 1'b0;
  longint ring_reset_edge = 0;
  event ring_tick;

  always @(negedge ring_clk) begin
    if (!snap_ring_rst_n) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_reset_edge = ring_edge;
      end
      if (ring_edge >= ring_reset_edge + 5 && snap_ring_frame !== 1'b0) begin
        fail("ring_out_frame high in ring reset");
      end
      receive_count = 0;
    end else begin
      ring_in_reset = 1'b0;
      if (snap_ring_frame === 1'b1) begin
        if (receive_count == 0) begin
          receiving.bytes = '0;
          receiving.edge_out = ring_edge;
        end
        if (receive_count < 8) begin
          receiving.bytes[receive_count*8 +: 8] = snap_ring_data;
        end
        receive_count++;
      end else begin
        if (snap_ring_frame !== 1'b0) begin
          fail("ring_out_frame unknown");
        end
        if (receive_count > 0) begin
          receiving.length = receive_count;
          ring_frames.push_back(receiving);
          receive_count = 0;
        end
      end
    end
    -> ring_tick;
  end

  // ring side driver
  task automatic ring_send(input logic [63:0] bytes, input int length, output longint first_edge);
    first_edge = ring_edge + 1;
    for (int index = 0; index < length; index++) begin
      ring_in_frame = 1'b1;
      ring_in_data = bytes[index*8 +: 8];
      @(ring_tick);
    end
    ring_in_frame = 1'b0;
    ring_in_data = 8'(random64());
  endtask

  task automatic ring_wait(input int cycles);
    int waited;
    waited = 0;
    while (ring_frames.size() == 0 && waited < cycles) begin
      @(ring_tick);
      waited++;
    end
    // core inputs change only at a core tick
    @(tick);
  endtask

  // one frame out and back, or none within the time-out
  task automatic ring_transfer(input logic [63:0] bytes, input int length, output bit back,
                               output frame_t answer, output longint delay);
    longint first_edge;

    @(ring_tick);
    if (ring_frames.size() != 0) begin
      fail($sformatf("ring frame %h came out unasked", ring_frames[0].bytes));
      ring_frames.delete();
    end
    ring_send(bytes, length, first_edge);
    ring_wait(RING_TIMEOUT);
    back = ring_frames.size() > 0;
    answer = '{default: '0};
    delay = 0;
    if (back) begin
      answer = ring_frames.pop_front();
      delay = answer.edge_out - first_edge;
      if (answer.length != 7) begin
        fail($sformatf("ring frame of %0d bytes came out", answer.length));
      end
    end
  endtask

  function automatic logic [63:0] frame_bytes(input bit write, input logic [1:0] status, input logic [7:0] hops,
                                              input logic [7:0] register, input logic [31:0] data);
    return {8'h00, data, register, hops, 2'b00, status, 3'b000, write};
  endfunction

  // one register access to this node, retried while refused
  task automatic ring_access(input bit write, input logic [7:0] register, input logic [31:0] data,
                             output logic [31:0] read_data);
    bit back;
    frame_t answer;
    longint delay;

    read_data = '0;
    for (int attempt = 0; attempt < RING_RETRIES; attempt++) begin
      ring_transfer(frame_bytes(write, STATUS_PENDING, 8'd0, register, data), 7, back, answer, delay);
      if (!back) begin
        fail($sformatf("access to register 0x%02h did not come back", register));
        return;
      end
      if (answer.bytes[5:4] == STATUS_REFUSED) begin
        continue;
      end
      if (answer.bytes[23:0] !== frame_bytes(write, STATUS_DONE, 8'd0, register, data)[23:0]
          || (write && answer.bytes[55:24] !== data)) begin
        fail($sformatf("access to register 0x%02h came back as %h", register, answer.bytes[55:0]));
      end
      read_data = answer.bytes[55:24];
      return;
    end
    fail($sformatf("access to register 0x%02h refused %0d times", register, RING_RETRIES));
  endtask

  task automatic ring_write(input logic [7:0] register, input logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1'b1, register, data, ignored);
  endtask

  task automatic ring_expect(input logic [7:0] register, input logic [31:0] value);
    logic [31:0] data;
    ring_access(1'b0, register, 32'(random64()), data);
    if (data !== value) begin
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", register, data, value));
    end
  endtask

  task automatic ring_read(input logic [7:0] register, output logic [31:0] data);
    ring_access(1'b0, register, 32'(random64()), data);
  endtask

  // a frame sent once, whose answer must be exactly the given bytes after the given delay
  task automatic ring_expect_frame(input logic [63:0] bytes, input logic [55:0] answer_bytes, input int delay_expected);
    bit back;
    frame_t answer;
    longint delay;

    ring_transfer(bytes, 7, back, answer, delay);
    if (!back) begin
      fail($sformatf("frame %h did not come back", bytes[55:0]));
    end else if (answer.bytes[55:0] !== answer_bytes) begin
      fail($sformatf("frame %h came back as %h, expected %h", bytes[55:0], answer.bytes[55:0], answer_bytes));
    end else if (delay_expected >= 0 && delay != longint'(delay_expected)) begin
      fail($sformatf("frame %h came back after %0d cycles, expected %0d", bytes[55:0], delay, delay_expected));
    end
  endtask

  // a frame that the node must drop
  task automatic ring_expect_nothing(input logic [63:0] bytes, input int length);
    bit back;
    frame_t answer;
    longint delay;

    ring_transfer(bytes, length, back, answer, delay);
    if (back) begin
      fail($sformatf("%0d-byte frame %h was answered with %h", length, bytes, answer.bytes[55:0]));
    end
  endtask

  // traffic
  logic [7:0] hot_buckets [4];
  logic [20:0] tags [8];

  task automatic choose_pools();
    for (int index = 0; index < 4; index++) begin
      hot_buckets[index] = 8'(random64());
    end
    for (int index = 0; index < 8; index++) begin
      tags[index] = 21'(random64());
    end
  endtask

  // the open chunk mostly, and an older one at times
  function automatic logic [18:0] request_chunk();
    if (written > 0 && random_below(5) == 0) begin
      return 19'(written - 1 - random_below(written < 700 ? written : 700));
    end
    return 19'(written);
  endfunction

  function automatic logic [39:0] chunk_start();
    if (random_below(8) == 0) begin
      return 40'(-random_below(1 << 14));
    end
    return 40'(random64());
  endfunction

  task automatic traffic(input int items);
    logic [7:0] bucket;
    for (int item = 0; item < items; item++) begin
      if (random_below(10) < 3) begin
        send_descriptor(chunk_start());
      end else begin
        bucket = random_below(10) < 7 ? hot_buckets[random_below(4)] : 8'(random64());
        send_request(tags[random_below(8)], bucket, request_chunk());
      end
      if (random_below(10) == 0) begin
        idle(1 + random_below(12));
      end
    end
  endtask

  // counters against the model
  int corrected_low = 0;
  int corrected_high = 0;
  int uncorrectable_low = 0;
  int uncorrectable_high = 0;

  task automatic check_counters();
    logic [31:0] value;
    drain();
    $display("edge %0d: %0d lookups, %0d hits, %0d descriptors", core_edge, lookups, hits, written);
    ring_expect(REG_LOOKUPS, 32'(lookups));
    ring_expect(REG_HITS, 32'(hits));
    ring_read(REG_CORRECTED, value);
    if (value < 32'(corrected_low) || value > 32'(corrected_high)) begin
      fail($sformatf("CORRECTED reads %0d, expected %0d to %0d", value, corrected_low, corrected_high));
    end
    ring_read(REG_UNCORRECTABLE, value);
    if (value < 32'(uncorrectable_low) || value > 32'(uncorrectable_high)) begin
      fail($sformatf("UNCORRECTABLE reads %0d, expected %0d to %0d", value, uncorrectable_low, uncorrectable_high));
    end
  endtask

  task automatic wait_ready();
    longint since;
    since = core_edge;
    while (core_in_reset || returning) begin
      @(tick);
      if (core_edge - since > 2 * READY_CYCLES) begin
        fail("bank not ready after reset");
        finish();
      end
    end
  endtask

  // runs
  task automatic run_lookup();
    traffic(3000);
    check_counters();
  endtask

  // pairs to two buckets on consecutive cycles, eight cycles apart, so that no request waits
  task automatic run_latency();
    logic [7:0] first;
    logic [7:0] second;

    exact_latency = 1'b1;
    for (int group = 0; group < 200; group++) begin
      first = hot_buckets[random_below(4)];
      second = random_below(2) == 0 ? hot_buckets[random_below(4)] : 8'(random64());
      if (second == first) begin
        second = first + 8'd1;
      end
      send_request(tags[random_below(8)], first, request_chunk());
      send_request(tags[random_below(8)], second, request_chunk());
      if (random_below(2) == 0) begin
        send_descriptor(chunk_start());
        idle(5);
      end else begin
        idle(6);
      end
    end
    exact_latency = 1'b0;
    check_counters();
  endtask

  task automatic run_ecc();
    logic [31:0] before_corrected;
    logic [31:0] before_uncorrectable;
    logic [31:0] after_corrected;
    logic [31:0] after_uncorrectable;
    logic [31:0] corrected_rise;
    logic [31:0] uncorrectable_rise;
    logic [7:0] bucket;
    logic [6:0] bits;
    int first_bit;
    int second_bit;

    // fields without the arm bit inject nothing
    ring_write(REG_ERR_INJECT, 32'h7fff_ffff);
    ring_expect(REG_ERR_INJECT, 32'h0000_037f);
    traffic(200);
    check_counters();

    for (int step = 0; step < 16; step++) begin
      bucket = hot_buckets[step % 4];
      inject_way = (step / 2) % 4;
      inject_weight = 1 + step % 2;
      first_bit = random_below(7);
      second_bit = (first_bit + 1 + random_below(6)) % 7;
      bits = 7'(1 << first_bit);
      if (inject_weight == 2) begin
        bits[second_bit] = 1'b1;
      end

      drain();
      ring_read(REG_CORRECTED, before_corrected);
      ring_read(REG_UNCORRECTABLE, before_uncorrectable);
      ring_write(REG_ERR_INJECT, {1'b1, 21'(random64()), 2'(inject_way), 1'(random64()), bits});
      ring_expect(REG_ERR_INJECT, {1'b1, 21'd0, 2'(inject_way), 1'b0, bits});
      inject_armed = 1'b1;

      // the write-back of this request carries the error
      send_request(tags[random_below(8)], bucket, request_chunk());
      drain();
      ring_expect(REG_ERR_INJECT, {1'b0, 21'd0, 2'(inject_way), 1'b0, bits});

      // the tags held in the bucket, then a new one, twice
      // the eight pool tags in turn would miss every time in four ways, and
      // then no hit would show which way was kept or replaced
      repeat (2) begin
        for (int way = 0; way < 4; way++) begin
          send_request(bucket_model[bucket][way].valid ? bucket_model[bucket][way].tag : tags[random_below(8)],
                       bucket, request_chunk());
        end
        send_descriptor(chunk_start());
        send_request(21'(random64()), bucket, request_chunk());
      end
      drain();

      ring_read(REG_CORRECTED, after_corrected);
      ring_read(REG_UNCORRECTABLE, after_uncorrectable);
      corrected_rise = after_corrected - before_corrected;
      uncorrectable_rise = after_uncorrectable - before_uncorrectable;
      if (inject_weight == 1 ? !(corrected_rise inside {1, 2}) || uncorrectable_rise != 0
                             : !(uncorrectable_rise inside {1, 2}) || corrected_rise != 0) begin
        fail($sformatf("CORRECTED rose by %0d and UNCORRECTABLE by %0d after %0d inverted bits",
                       corrected_rise, uncorrectable_rise, inject_weight));
      end
      if (inject_weight == 1) begin
        corrected_low += 1;
        corrected_high += 2;
      end else begin
        uncorrectable_low += 1;
        uncorrectable_high += 2;
      end
    end
    check_counters();
  endtask

  task automatic run_ring();
    logic [63:0] bytes;
    logic [7:0] hops;
    logic [1:0] status;
    longint first_edge;

    // pending frames for other nodes lose one hop, others pass as they are.
    // Walking-one hop counts reach every bit of the hop comparison.
    for (int frame = 0; frame < 16; frame++) begin
      bytes = random64();
      bytes[63:56] = 8'h00;
      status = frame < 10 ? STATUS_PENDING : frame < 13 ? STATUS_DONE : STATUS_REFUSED;
      if (status != STATUS_PENDING) begin
        hops = random_below(3) == 0 ? 8'd0 : 8'(random64());
      end else if (frame < 8) begin
        hops = 8'(1 << frame);
      end else begin
        hops = 8'(1 + random_below(255));
      end
      bytes[5:4] = status;
      bytes[15:8] = hops;
      ring_expect_frame(bytes, {bytes[55:16], status == STATUS_PENDING ? hops - 8'd1 : hops, bytes[7:0]},
                        RING_DELAY);
    end

    // registers
    ring_expect(REG_IDENT, BANK_IDENT);
    ring_write(REG_IDENT, 32'h0);
    ring_expect(REG_IDENT, BANK_IDENT);
    ring_write(REG_ERR_INJECT, 32'h7fff_ffff);
    ring_expect(REG_ERR_INJECT, 32'h0000_037f);
    ring_write(REG_ERR_INJECT, 32'h0000_0000);
    ring_expect(REG_ERR_INJECT, 32'h0000_0000);
    ring_write(REG_ERR_INJECT, 32'h0000_0215);
    traffic(100);
    drain();
    ring_write(REG_LOOKUPS, 32'hffff_ffff);
    ring_write(REG_HITS, 32'hffff_ffff);
    ring_write(8'h7e, 32'hffff_ffff);
    ring_expect(8'h02, 32'h0);
    ring_expect(8'h7e, 32'h0);
    ring_expect(8'hff, 32'h0);
    check_counters();

    // frames of other lengths are dropped
    ring_expect_nothing(frame_bytes(1'b1, STATUS_PENDING, 8'd0, REG_ERR_INJECT, 32'h0000_0301), 6);
    ring_expect_nothing(frame_bytes(1'b1, STATUS_PENDING, 8'd0, REG_ERR_INJECT, 32'h0000_0301), 8);
    ring_expect(REG_ERR_INJECT, 32'h0000_0215);

    // a frame that arrives while the node holds one is dropped
    @(ring_tick);
    ring_send(frame_bytes(1'b0, STATUS_PENDING, 8'd0, REG_IDENT, 32'h1234_5678), 7, first_edge);
    @(ring_tick);
    ring_send(frame_bytes(1'b0, STATUS_PENDING, 8'd3, REG_IDENT, 32'h8765_4321), 7, first_edge);
    ring_wait(RING_TIMEOUT);
    idle(2 * RING_TIMEOUT);
    if (ring_frames.size() != 1) begin
      fail($sformatf("%0d frames came back from a frame sent while the node held one", ring_frames.size()));
    end else if (ring_frames[0].bytes !== frame_bytes(1'b0, STATUS_DONE, 8'd0, REG_IDENT, BANK_IDENT)) begin
      fail($sformatf("held frame came back as %h", ring_frames[0].bytes));
    end
    ring_frames.delete();

    // ring reset in mid-frame
    @(ring_tick);
    bytes = frame_bytes(1'b0, STATUS_PENDING, 8'd4, REG_IDENT, 32'h0bad_f00d);
    for (int index = 0; index < 4; index++) begin
      ring_in_frame = 1'b1;
      ring_in_data = bytes[index*8 +: 8];
      @(ring_tick);
    end
    ring_rst_n = 1'b0;
    ring_in_frame = 1'b0;
    repeat (8) @(ring_tick);
    ring_rst_n = 1'b1;
    repeat (2) @(ring_tick);
    ring_frames.delete();

    // the first frame sampled at edge 2 after the reset is taken
    ring_send(frame_bytes(1'b0, STATUS_PENDING, 8'd0, REG_ERR_INJECT, 32'h0), 7, first_edge);
    ring_wait(RING_TIMEOUT);
    if (ring_frames.size() != 1 || ring_frames[0].bytes !== frame_bytes(1'b0, STATUS_DONE, 8'd0, REG_ERR_INJECT,
                                                                        32'h0000_0215)) begin
      fail("first frame after a ring reset not answered with ERR_INJECT unchanged");
    end
    ring_frames.delete();
    check_counters();
  endtask

  task automatic run_reset();
    bit back;
    frame_t answer;
    longint delay;

    // one-cycle core reset with items in flight
    traffic(300);
    core_reset(1);
    wait_ready();
    traffic(300);
    check_counters();

    // long reset: ring accesses refused, ERR_INJECT cleared
    ring_write(REG_ERR_INJECT, 32'h8000_0203);
    @(tick);
    rst_n = 1'b0;
    idle(20);
    ring_transfer(frame_bytes(1'b0, STATUS_PENDING, 8'd0, REG_LOOKUPS, 32'ha5a5_5a5a), 7, back, answer, delay);
    if (!back || answer.bytes !== frame_bytes(1'b0, STATUS_REFUSED, 8'd0, REG_LOOKUPS, 32'ha5a5_5a5a)) begin
      fail($sformatf("read in core reset came back as %h", answer.bytes));
    end
    ring_transfer(frame_bytes(1'b1, STATUS_PENDING, 8'd0, REG_ERR_INJECT, 32'h8000_0103), 7, back, answer, delay);
    if (!back || answer.bytes !== frame_bytes(1'b1, STATUS_REFUSED, 8'd0, REG_ERR_INJECT, 32'h8000_0103)) begin
      fail($sformatf("write in core reset came back as %h", answer.bytes));
    end
    @(tick);
    rst_n = 1'b1;
    wait_ready();
    ring_expect(REG_ERR_INJECT, 32'h0);
    check_counters();
    traffic(300);
    check_counters();
  endtask

  // script
  string test_name = "lookup";
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ 64'(seed);
    end
    release_inputs();
    clear_model();
    choose_pools();

    // both resets at once, the ring's for eight of its cycles
    repeat (8) @(ring_tick);
    ring_rst_n = 1'b1;
    @(tick);
    rst_n = 1'b1;
    wait_ready();
    ring_expect(REG_IDENT, BANK_IDENT);

    case (test_name)
      "lookup": run_lookup();
      "latency": run_latency();
      "ecc": run_ecc();
      "ring": run_ring();
      "reset": run_reset();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    drain();
    finish();
  end

endmodule
