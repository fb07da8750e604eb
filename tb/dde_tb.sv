`timescale 1ns/1ps

module dde_tb;

  localparam int SCRIPT_MAX = 1 << 18;
  localparam int RESULT_MAX = 1 << 18;
  localparam int FLIT_MAX = 1 << 18;
  localparam int CANDIDATE_MAX = 1 << 18;

  localparam int FRONT_DEPTH = 8;
  localparam int LATENCY_TARGET = 10;
  localparam int QUIET_CYCLES = 256;
  localparam int DRAIN_TIMEOUT = 200000;
  localparam int WATCHDOG_CYCLES = 100000;

  localparam logic [7:0] OP_BEAT = 8'h00;
  localparam logic [7:0] OP_RING_WRITE = 8'h01;
  localparam logic [7:0] OP_RING_READ = 8'h02;
  localparam logic [7:0] OP_DRAIN = 8'h03;
  localparam logic [7:0] OP_WAIT = 8'h04;
  localparam logic [7:0] OP_DROPS = 8'h05;
  localparam logic [7:0] OP_RING_RANGE = 8'h06;
  localparam logic [7:0] OP_RING_ADD = 8'h07;
  localparam logic [7:0] OP_CHECK_SUM = 8'h08;
  localparam logic [7:0] OP_REPEAT = 8'h09;

  localparam logic [7:0] REG_IDENT = 8'h00;
  localparam logic [7:0] REG_CHUNK_MASK = 8'h01;
  localparam logic [7:0] REG_ERR_INJECT = 8'h01;
  localparam logic [7:0] REG_ISSUED = 8'h10;
  localparam logic [7:0] REG_DROP_QUEUE = 8'h11;
  localparam logic [7:0] REG_DROP_CREDIT = 8'h12;
  localparam logic [7:0] REG_CHUNKS = 8'h13;
  localparam logic [7:0] REG_DIX_DROP = 8'h14;
  localparam logic [7:0] REG_TOP_HITS = 8'h15;
  localparam logic [31:0] BANK_IDENT = 32'h4444_4201;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  // clocks
  real period_ns = 0.941;
  real high_ns = 0.470;
  real low_ns = 0.471;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint unsigned core_edge = 0;
  longint unsigned ring_edge = 0;

  // ports
  logic rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [7:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [95:0] match_data;
  wire match_valid;
  wire match_ready;
  wire [63:0] dix_data;
  wire dix_valid;
  wire dix_credit;
  wire dix_ready;
  wire ring_rst_n;
  wire [7:0] ring_in_data;
  wire ring_in_frame;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

  // values just before each rising edge
  logic snap_rst_n = 1'b0;
  logic snap_tvalid = 1'b0;
  logic snap_tready = 1'b0;
  logic snap_tlast = 1'b0;
  logic [15:0] snap_tkeep = '0;
  logic snap_match_valid = 1'b0;
  logic snap_match_ready = 1'b0;
  logic [95:0] snap_match_data = '0;
  logic snap_dix_valid = 1'b0;
  logic [63:0] snap_dix_data = '0;
  logic snap_dix_credit = 1'b0;
  logic snap_dix_ready = 1'b0;
  logic snap_ring_rst_n = 1'b0;
  logic snap_ring_frame = 1'b0;
  logic [7:0] snap_ring_data = '0;

  dde_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .match_data(match_data),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .dix_data(dix_data),
    .dix_valid(dix_valid),
    .dix_credit(dix_credit),
    .dix_ready(dix_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  logic core_checking = 1'b0;

  dde_match_monitor u_match (
    .clk(clk),
    .core_edge(core_edge),
    .checking(core_checking),
    .snap_valid(snap_match_valid),
    .snap_ready(snap_match_ready),
    .snap_data(snap_match_data),
    .match_ready(match_ready)
  );

  dde_dix_partner u_dix (
    .clk(clk),
    .core_edge(core_edge),
    .checking(core_checking),
    .rst_n(rst_n),
    .snap_rst_n(snap_rst_n),
    .snap_valid(snap_dix_valid),
    .snap_data(snap_dix_data),
    .snap_credit(snap_dix_credit),
    .snap_ready(snap_dix_ready),
    .live_ready(dix_ready),
    .dix_credit(dix_credit)
  );

  dde_ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_edge(ring_edge),
    .snap_frame(snap_ring_frame),
    .snap_data(snap_ring_data),
    .snap_rst_n(snap_ring_rst_n),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame)
  );

  // core clock from +period_ns, ring clock at 10 ns on its own phase
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      high_ns = $floor(period_ns * 500.0) / 1000.0;
      low_ns = period_ns - high_ns;
    end
    forever begin
      #(low_ns);
      snap_rst_n = rst_n;
      snap_tvalid = s_axis_tvalid;
      snap_tready = s_axis_tready;
      snap_tlast = s_axis_tlast;
      snap_tkeep = s_axis_tkeep;
      snap_match_valid = match_valid;
      snap_match_ready = match_ready;
      snap_match_data = match_data;
      snap_dix_valid = dix_valid;
      snap_dix_data = dix_data;
      snap_dix_credit = dix_credit;
      snap_dix_ready = dix_ready;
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

  // case files
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  int beat_limit = 0;
  bit verbose = 1'b0;
  int error_limit = 30;
  int partner_buffers = 0;

  logic [175:0] script_mem [0:SCRIPT_MAX];
  logic [47:0] result_mem [0:RESULT_MAX];
  logic [63:0] flit_mem [0:FLIT_MAX];
  logic [167:0] candidate_mem [0:CANDIDATE_MAX];
  int script_count = 0;
  int result_count = 0;
  int flit_count = 0;
  int candidate_count = 0;
  int script_beats = 0;

  bit abort_script = 1'b0;
  int script_beats_sent = 0;
  int dix_drops = 0;
  int queue_drops = 0;
  int credit_drops = 0;

  typedef struct packed {
    logic [47:0]     slot;
    longint unsigned presented;
    longint unsigned taken;
  } slot_t;

  // expected results, extended to whole addresses
  logic [39:0] result_address [0:RESULT_MAX];
  int result_misses_before [0:RESULT_MAX];

  task automatic load_case();
    string folder;
    logic [39:0] previous;

    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "script.hex"}, script_mem);
    $readmemh({folder, "results.hex"}, result_mem);
    $readmemh({folder, "flits.hex"}, flit_mem);
    $readmemh({folder, "candidates.hex"}, candidate_mem);
    script_count = int'(script_mem[0]);
    result_count = int'(result_mem[0]);
    flit_count = int'(flit_mem[0]);
    candidate_count = int'(candidate_mem[0]);
    if (script_count > SCRIPT_MAX || result_count > RESULT_MAX || flit_count > FLIT_MAX
        || candidate_count > CANDIDATE_MAX) begin
      $display("BENCH FAIL case %s is larger than the bench's tables", case_name);
      $finish;
    end

    // shift the entries down so that index 0 is the first entry
    for (int i = 0; i < script_count; i++) begin
      script_mem[i] = script_mem[i + 1];
      if (script_mem[i][175:168] == OP_REPEAT) begin
        script_beats += int'(script_mem[i][31:0]) - 1;
      end
      if (script_mem[i][175:168] == OP_BEAT) begin
        script_beats++;
      end
    end
    for (int i = 0; i < result_count; i++) begin
      result_mem[i] = result_mem[i + 1];
    end
    for (int i = 0; i < flit_count; i++) begin
      flit_mem[i] = flit_mem[i + 1];
    end
    for (int i = 0; i < candidate_count; i++) begin
      candidate_mem[i] = candidate_mem[i + 1];
    end

    // a hit carries 22 address bits, extended as a receiver does
    previous = '0;
    result_misses_before[0] = 0;
    for (int i = 0; i < result_count; i++) begin
      logic [39:0] address;

      if (result_mem[i][46]) begin
        address = {previous[39:22], result_mem[i][45:24]};
        if (i > 0 && address <= previous) begin
          address = address + 40'h40_0000;
        end
      end else begin
        address = {result_mem[i][17:0], result_mem[i][45:24]};
      end
      result_address[i] = address;
      previous = address;
      result_misses_before[i + 1] = result_misses_before[i] + (result_mem[i][46] ? 0 : 1);
    end

    $display("case %s: %0d script entries, %0d beats, %0d results, %0d flits, %0d candidates",
             case_name, script_count, script_beats, result_count, flit_count, candidate_count);
  endtask

  function automatic logic [39:0] candidate_address(input int index);
    return candidate_mem[index][87:48];
  endfunction

  function automatic logic [31:0] candidate_fingerprint(input int index);
    return candidate_mem[index][119:88];
  endfunction

  // errors
  int errors = 0;
  longint unsigned last_progress = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= error_limit || message.substr(0, 10) == "script entr") begin
      $display("ERROR: edge %0d: %s", core_edge, message);
    end
  endtask

  function automatic int total_errors();
    return errors + u_match.errors + u_dix.errors + u_ring.errors;
  endfunction

  // scoreboard state, cleared by every core reset
  longint unsigned history = 0;
  longint unsigned bytes_accepted = 0;
  longint unsigned beats_accepted = 0;
  longint unsigned offered_cycles = 0;
  longint unsigned first_accept_edge = 0;
  longint unsigned last_accept_edge = 0;
  int candidates_accepted = 0;
  int results_accepted = 0;

  typedef struct packed {
    longint unsigned start;
    longint unsigned edge_taken;
  } beat_t;
  beat_t beat_log[$];

  int candidate_next = 0;
  int candidates_skipped = 0;
  int drop_candidate_index = 32'h7fff_ffff;
  int drop_flit_index = 32'h7fff_ffff;
  bit flit_tolerant = 1'b0;

  int results_seen = 0;
  int result_next = 0;
  int hits_seen = 0;
  int misses_seen = 0;
  logic [39:0] previous_address = '0;
  logic [31:0] inserted_fingerprint [longint unsigned];
  logic [63:0] miss_flits[$];

  int flits_seen = 0;
  int flit_next = 0;
  int miss_next = 0;
  logic [63:0] flit_pending[$];

  int bank_lookups [0:7];
  int bank_hits [0:7];
  int latency_min [0:7];
  int latency_max [0:7];
  longint unsigned latency_sum [0:7];
  int latency_histogram [0:63];
  int latency_checked = 0;
  bit latency_strict = 1'b0;
  int same_cycle_pairs = 0;
  longint unsigned pair_taken = 0;
  longint unsigned pair_accepted = 0;

  longint unsigned due_edge[$];
  int due_count[$];
  int anchors_due = 0;
  int outstanding_peak = 0;

  int drain_results = 0;
  int drain_flits = 0;
  longint unsigned sum_value = 0;

  task automatic clear_scoreboard();
    history = 0;
    bytes_accepted = 0;
    beats_accepted = 0;
    offered_cycles = 0;
    first_accept_edge = 0;
    last_accept_edge = 0;
    candidates_accepted = 0;
    results_accepted = 0;
    beat_log.delete();
    candidate_next = 0;
    candidates_skipped = 0;
    drop_candidate_index = 32'h7fff_ffff;
    drop_flit_index = 32'h7fff_ffff;
    results_seen = 0;
    result_next = 0;
    hits_seen = 0;
    misses_seen = 0;
    previous_address = '0;
    inserted_fingerprint.delete();
    miss_flits.delete();
    flits_seen = 0;
    flit_next = 0;
    miss_next = 0;
    flit_pending.delete();
    for (int b = 0; b < 8; b++) begin
      bank_lookups[b] = 0;
      bank_hits[b] = 0;
      latency_min[b] = 32'h7fff_ffff;
      latency_max[b] = 0;
      latency_sum[b] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      latency_histogram[i] = 0;
    end
    same_cycle_pairs = 0;
    pair_taken = 0;
    pair_accepted = 0;
    due_edge.delete();
    due_count.delete();
    anchors_due = 0;
    drain_results = 0;
    drain_flits = 0;
    sum_value = 0;
    u_match.slots.delete();
    u_dix.flits.delete();
  endtask

  // reset edges as the interface numbers them
  bit reset_active = 1'b1;
  longint unsigned reset_edge_zero = 0;
  longint unsigned release_edge_zero = 0;
  bit release_pending = 1'b0;
  bit tready_low_seen = 1'b0;
  longint unsigned release_offset = 0;
  bit tready_seen = 1'b0;
  longint unsigned tready_rise = 0;
  longint unsigned dix_ready_rise = 0;
  bit first_beat_on_rise = 1'b0;

  function automatic int beat_bytes(input logic last, input logic [15:0] keep);
    int top;

    if (!last) begin
      return 16;
    end
    top = 0;
    for (int i = 0; i < 16; i++) begin
      if (keep[i]) begin
        top = i;
      end
    end
    return top + 1;
  endfunction

  // per-edge work: resets, ingress, results, flits
  always @(negedge clk) begin
    if (!snap_rst_n) begin
      if (!reset_active) begin
        reset_active = 1'b1;
        reset_edge_zero = core_edge;
      end
      if (core_edge >= reset_edge_zero + 2 && snap_tready) begin
        fail($sformatf("s_axis_tready high at edge %0d of the core reset", core_edge - reset_edge_zero));
      end
      if (core_edge >= reset_edge_zero + 9) begin
        core_checking = 1'b1;
        if (snap_match_valid || snap_dix_valid || snap_dix_ready) begin
          fail($sformatf("match_valid %b dix_valid %b dix_ready %b at edge %0d of the core reset",
                         snap_match_valid, snap_dix_valid, snap_dix_ready, core_edge - reset_edge_zero - 1));
        end
      end
    end else if (reset_active) begin
      reset_active = 1'b0;
      release_edge_zero = core_edge;
      release_pending = 1'b1;
      tready_low_seen = 1'b0;
      tready_seen = 1'b0;
      dix_ready_rise = 0;
    end

    // After a reset of one cycle the outputs may fall only after edge 0, so
    // s_axis_tready counts as risen once it has been low.
    if (release_pending && core_checking) begin
      release_offset = core_edge - release_edge_zero;
      if (!snap_dix_ready) begin
        dix_ready_rise = release_offset;
        if (release_offset > 9) begin
          fail($sformatf("dix_ready low at edge %0d after the core reset", release_offset - 1));
        end
      end
      if (!snap_tready) begin
        tready_low_seen = 1'b1;
      end else if (tready_low_seen && !tready_seen) begin
        tready_seen = 1'b1;
        tready_rise = release_offset - 1;
        first_beat_on_rise = snap_tvalid;
        if (tready_rise < 256) begin
          fail($sformatf("s_axis_tready rose at edge %0d after the core reset, before a sweep of 256 buckets",
                         tready_rise));
        end
      end
      if (!tready_seen && release_offset > 321) begin
        fail("s_axis_tready did not rise within 320 cycles of the end of the core reset");
        tready_seen = 1'b1;
      end
      if (tready_seen && release_offset > 9) begin
        release_pending = 1'b0;
      end
    end

    if (core_checking && snap_rst_n) begin
      if (!release_pending && !snap_dix_ready) begin
        fail("dix_ready low outside a core reset");
      end
      if (snap_tvalid) begin
        offered_cycles++;
      end
      if (snap_tvalid && snap_tready) begin
        take_beat();
      end
      while (due_edge.size() > 0 && due_edge[0] + FRONT_DEPTH <= core_edge) begin
        void'(due_edge.pop_front());
        anchors_due += due_count.pop_front();
      end
      while (u_match.slots.size() > 0) begin
        slot_t item;

        item = u_match.slots.pop_front();
        take_slot(item);
      end
      while (u_dix.flits.size() > 0) begin
        logic [127:0] flit;

        flit = u_dix.flits.pop_front();
        flit_pending.push_back(flit[127:64]);
        flits_seen++;
        last_progress = core_edge;
      end
      check_flits();
      if (anchors_due - results_seen - candidates_skipped > outstanding_peak) begin
        outstanding_peak = anchors_due - results_seen - candidates_skipped;
      end
    end else begin
      u_match.slots.delete();
      u_dix.flits.delete();
    end

    if (core_edge > last_progress + WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog: no progress for %0d cycles at edge %0d", WATCHDOG_CYCLES, core_edge);
      $finish;
    end
  end

  task automatic take_beat();
    int bytes;
    int count;

    bytes = beat_bytes(snap_tlast, snap_tkeep);
    if (beats_accepted == 0) begin
      first_accept_edge = core_edge;
    end
    last_accept_edge = core_edge;
    beats_accepted++;
    bytes_accepted += bytes;
    beat_log.push_back('{history, core_edge});
    history += bytes;
    count = 0;
    while (candidates_accepted < candidate_count && candidate_address(candidates_accepted) < history) begin
      candidates_accepted++;
      count++;
    end
    due_edge.push_back(core_edge);
    due_count.push_back(count);
    while (results_accepted < result_count && result_address[results_accepted] < history) begin
      results_accepted++;
    end
    last_progress = core_edge;
  endtask

  // the candidate that a slot answers, searched among accepted candidates
  function automatic int find_candidate(input logic [47:0] slot);
    for (int i = candidate_next; i < candidates_accepted; i++) begin
      logic [39:0] address;

      address = candidate_address(i);
      if (address[21:0] == slot[45:24] && (slot[46] || address[39:22] == slot[17:0])) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic take_slot(input slot_t item);
    logic [47:0] slot;
    logic [39:0] address;
    logic [31:0] fingerprint;
    int index;
    int bank;
    bit resynced;

    slot = item.slot;
    last_progress = core_edge;
    if (!slot[47]) begin
      fail($sformatf("result %0d is an invalid slot %h", results_seen, slot));
    end

    resynced = 1'b0;
    if (candidate_next < drop_candidate_index) begin
      if (result_next >= result_count) begin
        fail($sformatf("result %0d %h beyond the %0d expected", result_next, slot, result_count));
      end else if (slot != result_mem[result_next]) begin
        index = -1;
        for (int i = result_next + 1; i < result_count && i < result_next + 256; i++) begin
          if (result_mem[i] == slot) begin
            index = i;
            break;
          end
        end
        if (index > 0) begin
          fail($sformatf("results %0d to %0d missing, the first expected %h (anchor 0x%0h)", result_next,
                         index - 1, result_mem[result_next], result_address[result_next]));
          result_next = index;
          resynced = 1'b1;
        end else begin
          fail($sformatf("result %0d: expected %h, seen %h (anchor 0x%0h)", result_next,
                         result_mem[result_next], slot, result_address[result_next]));
        end
      end
      result_next++;
    end

    index = find_candidate(slot);
    if (index < 0) begin
      if (candidate_next >= drop_candidate_index) begin
        fail($sformatf("result %0d %h answers no accepted candidate", results_seen, slot));
      end
      address = {previous_address[39:22], slot[45:24]};
      if (address <= previous_address && results_seen > 0) begin
        address = address + 40'h40_0000;
      end
      if (!slot[46]) begin
        address = {slot[17:0], slot[45:24]};
      end
      fingerprint = '0;
      bank = -1;
    end else begin
      if (index > candidate_next && candidate_next < drop_candidate_index && !resynced) begin
        fail($sformatf("result %0d skips candidates %0d to %0d before drops are allowed",
                       results_seen, candidate_next, index - 1));
      end
      candidates_skipped += index - candidate_next;
      candidate_next = index + 1;
      address = candidate_address(index);
      fingerprint = candidate_fingerprint(index);
      bank = int'(fingerprint[2:0]);
      if (index >= drop_candidate_index && candidates_skipped == 0
          && slot != candidate_mem[index][47:0]) begin
        fail($sformatf("result %0d: expected %h with nothing dropped, seen %h",
                       results_seen, candidate_mem[index][47:0], slot));
      end
    end

    // what holds after drops too
    if (slot[46]) begin
      logic [39:0] matched;

      matched = address - 40'(slot[23:0]);
      if (slot[23:0] == 0) begin
        fail($sformatf("result %0d hits its own anchor", results_seen));
      end else if (!inserted_fingerprint.exists(matched)) begin
        fail($sformatf("result %0d at 0x%0h hits 0x%0h, which was no earlier miss", results_seen, address,
                       matched));
      end else if (index >= 0 && inserted_fingerprint[matched] != fingerprint) begin
        fail($sformatf("result %0d at 0x%0h hits 0x%0h with fingerprint %h, not %h", results_seen, address,
                       matched, inserted_fingerprint[matched], fingerprint));
      end
      hits_seen++;
    end else begin
      if (slot[23:18] != 0) begin
        fail($sformatf("miss result %0d has bits [23:18] set: %h", results_seen, slot));
      end
      misses_seen++;
      miss_flits.push_back({fingerprint, address[31:0]});
      inserted_fingerprint[address] = fingerprint;
    end
    if (verbose) begin
      $display("edge %0d: result %0d %h anchor 0x%0h bank %0d presented at edge %0d", core_edge, results_seen,
               slot, address, bank, item.presented);
    end
    previous_address = address;
    results_seen++;

    if (bank >= 0) begin
      bank_lookups[bank]++;
      if (slot[46]) begin
        bank_hits[bank]++;
      end
      record_latency(address, bank, item.presented, item.taken);
    end
  endtask

  task automatic record_latency(input logic [39:0] address, input int bank, input longint unsigned presented,
                                input longint unsigned taken);
    int latency;

    while (beat_log.size() > 1 && beat_log[1].start <= address) begin
      void'(beat_log.pop_front());
    end
    if (beat_log.size() == 0) begin
      return;
    end
    latency = int'(presented - beat_log[0].edge_taken) - FRONT_DEPTH;
    if (latency < latency_min[bank]) begin
      latency_min[bank] = latency;
    end
    if (latency > latency_max[bank]) begin
      latency_max[bank] = latency;
    end
    latency_sum[bank] += latency;
    if (taken == pair_taken && beat_log[0].edge_taken == pair_accepted) begin
      same_cycle_pairs++;
    end
    pair_taken = taken;
    pair_accepted = beat_log[0].edge_taken;
    latency_histogram[latency < 0 ? 0 : latency > 63 ? 63 : latency]++;
    if (latency_strict && latency != LATENCY_TARGET) begin
      fail($sformatf("anchor 0x%0h in bank %0d: %0d cycles issue to result, not %0d", address, bank,
                     latency, LATENCY_TARGET));
    end
    latency_checked++;
  endtask

  // flits in order, exact until drops are allowed or missing flits are expected
  task automatic check_flits();
    while (flit_pending.size() > 0) begin
      logic [63:0] flit;
      int found;

      flit = flit_pending[0];
      if (!flit_tolerant && flit_next < drop_flit_index) begin
        if (flit_next >= flit_count) begin
          fail($sformatf("flit %0d %h beyond the %0d expected", flit_next, flit, flit_count));
        end else if (flit != flit_mem[flit_next]) begin
          found = -1;
          for (int i = flit_next + 1; i < flit_count && i < flit_next + 256; i++) begin
            if (flit_mem[i] == flit) begin
              found = i;
              break;
            end
          end
          if (found > 0) begin
            fail($sformatf("flits %0d to %0d missing, the first expected %h", flit_next, found - 1,
                           flit_mem[flit_next]));
            flit_next = found;
          end else begin
            fail($sformatf("flit %0d: expected %h, seen %h", flit_next, flit_mem[flit_next], flit));
          end
        end
        flit_next++;
        for (int i = miss_next; i < miss_flits.size(); i++) begin
          if (miss_flits[i] == flit) begin
            miss_next = i + 1;
            break;
          end
        end
        void'(flit_pending.pop_front());
        continue;
      end

      // a flit may follow dropped ones, so it matches a later miss
      found = -1;
      for (int i = miss_next; i < miss_flits.size(); i++) begin
        if (miss_flits[i] == flit) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        break;
      end
      miss_next = found + 1;
      flit_next++;
      void'(flit_pending.pop_front());
    end
  endtask

  // waits
  task automatic wait_quiet(input int results_wanted, input int flits_wanted, input bit bounds_only,
                            input bit settle, input string what);
    longint unsigned start;
    longint unsigned quiet_from;
    int results_before;
    int flits_before;
    longint unsigned beats_before;
    bit complete;
    bit quiet;

    start = core_edge;
    quiet_from = core_edge;
    results_before = results_seen;
    flits_before = flits_seen;
    beats_before = beats_accepted;
    forever begin
      @(negedge clk);
      last_progress = core_edge;
      if (results_seen != results_before || flits_seen != flits_before || beats_accepted != beats_before) begin
        quiet_from = core_edge;
        results_before = results_seen;
        flits_before = flits_seen;
        beats_before = beats_accepted;
      end
      quiet = core_edge >= quiet_from + QUIET_CYCLES;
      complete = results_seen >= results_wanted && flits_seen >= flits_wanted && flit_pending.size() == 0;
      if (complete && (!settle || quiet)) begin
        break;
      end
      if (u_match.hold_low) begin
        quiet_from = core_edge;
      end
      if (quiet) begin
        if (!bounds_only && !(flit_tolerant && results_seen >= results_wanted)) begin
          fail($sformatf("%s stopped with %0d of %0d results and %0d of %0d flits", what, results_seen,
                         results_wanted, flits_seen, flits_wanted));
        end
        break;
      end
      if (core_edge >= start + DRAIN_TIMEOUT) begin
        fail($sformatf("%s timed out with %0d of %0d results and %0d of %0d flits", what, results_seen,
                       results_wanted, flits_seen, flits_wanted));
        break;
      end
    end
    check_flits();
    if (flit_pending.size() > 0) begin
      fail($sformatf("flit %h matches no miss result", flit_pending[0]));
      flit_pending.delete();
    end
  endtask

  // register reads as the model counts them
  function automatic logic [31:0] as_modelled(input int position, input logic [7:0] register,
                                              input logic [31:0] value);
    int modelled;

    if (position == 0 && register == REG_DIX_DROP && flit_tolerant) begin
      modelled = result_misses_before[drain_results > result_count ? result_count : drain_results] - drain_flits;
      return value - 32'(misses_seen - flits_seen) + 32'(modelled);
    end
    return value;
  endfunction

  task automatic ring_access(input bit write, input int position, input logic [7:0] register,
                             input logic [31:0] data, output logic [31:0] value);
    int refused;
    bit ok;

    u_ring.access(write, 8'(position), register, data, value, refused, ok);
    @(negedge clk);
    last_progress = core_edge;
  endtask

  task automatic send_beat(input logic [167:0] payload);
    int idle;

    idle = int'(payload[167:160]);
    if (idle > 0) begin
      s_axis_tvalid = 1'b0;
      repeat (idle) @(negedge clk);
    end
    s_axis_tdata = payload[127:0];
    s_axis_tkeep = payload[143:128];
    s_axis_tuser = payload[151:144];
    s_axis_tlast = payload[152];
    s_axis_tvalid = 1'b1;
    do begin
      @(negedge clk);
    end while (!(snap_tvalid && snap_tready) && !abort_script);
  endtask

  // a repeated beat goes out in the background while ring and wait entries run
  bit repeat_busy = 1'b0;
  int repeat_count = 0;
  logic [167:0] repeat_payload = '0;

  task automatic send_repeat();
    for (int k = 0; k < repeat_count && !abort_script; k++) begin
      if (beat_limit > 0 && script_beats_sent >= beat_limit) begin
        break;
      end
      send_beat(repeat_payload);
      script_beats_sent++;
    end
    s_axis_tvalid = 1'b0;
    repeat_busy = 1'b0;
  endtask

  task automatic wait_repeat();
    while (repeat_busy) begin
      @(negedge clk);
    end
  endtask

  task automatic run_script();
    script_beats_sent = 0;
    for (int i = 0; i < script_count && !abort_script; i++) begin
      logic [7:0] op;
      logic [167:0] payload;
      logic [31:0] value;
      int position;

      op = script_mem[i][175:168];
      payload = script_mem[i][167:0];
      position = int'(payload[47:40]);
      if (op != OP_BEAT && !repeat_busy) begin
        s_axis_tvalid = 1'b0;
      end
      case (op)
        OP_BEAT: begin
          wait_repeat();
          if (beat_limit > 0 && script_beats_sent >= beat_limit) begin
            continue;
          end
          send_beat(payload);
          script_beats_sent++;
        end
        OP_RING_WRITE: begin
          ring_access(1'b1, position, payload[39:32], payload[31:0], value);
        end
        OP_RING_READ: begin
          ring_access(1'b0, position, payload[39:32], 32'h0, value);
          if (as_modelled(position, payload[39:32], value) != payload[31:0]) begin
            fail($sformatf("script entry %0d: position %0d register 0x%02h read 0x%08h, expected 0x%08h",
                           i, position, payload[39:32], value, payload[31:0]));
          end
        end
        OP_DRAIN: begin
          wait_repeat();
          drain_results = int'(payload[31:0]);
          drain_flits = int'(payload[63:32]);
          if (beat_limit > 0 && script_beats_sent >= beat_limit) begin
            drain_results = results_accepted;
            drain_flits = result_misses_before[results_accepted];
          end
          wait_quiet(drain_results, drain_flits, drop_candidate_index < 32'h7fff_ffff, 1'b0,
                     $sformatf("drain at script entry %0d", i));
        end
        OP_WAIT: begin
          repeat (int'(payload[31:0])) begin
            @(negedge clk);
            last_progress = core_edge;
          end
        end
        OP_DROPS: begin
          drop_candidate_index = int'(payload[31:0]);
          drop_flit_index = int'(payload[63:32]);
        end
        OP_RING_RANGE: begin
          ring_access(1'b0, position, payload[39:32], 32'h0, value);
          $display("position %0d register 0x%02h reads %0d (range %0d to %0d)", position, payload[39:32],
                   value, payload[31:0], payload[79:48]);
          if (value < payload[31:0] || value > payload[79:48]) begin
            fail($sformatf("script entry %0d: position %0d register 0x%02h read %0d, outside %0d to %0d",
                           i, position, payload[39:32], value, payload[31:0], payload[79:48]));
          end
        end
        OP_RING_ADD: begin
          ring_access(1'b0, position, payload[39:32], 32'h0, value);
          sum_value = 32'(sum_value + as_modelled(position, payload[39:32], value));
        end
        OP_CHECK_SUM: begin
          if (32'(sum_value) != payload[31:0]) begin
            fail($sformatf("script entry %0d: sum of reads is %0d, expected %0d", i, sum_value, payload[31:0]));
          end
          sum_value = 0;
        end
        OP_REPEAT: begin
          wait_repeat();
          if (i + 1 >= script_count || script_mem[i + 1][175:168] != OP_BEAT) begin
            fail($sformatf("script entry %0d repeats no beat", i));
            continue;
          end
          i++;
          repeat_count = int'(payload[31:0]);
          repeat_payload = script_mem[i][167:0];
          repeat_busy = 1'b1;
          fork
            send_repeat();
          join_none
        end
        default: begin
          fail($sformatf("script entry %0d has unknown op 0x%02h", i, op));
        end
      endcase
      if (verbose && op != OP_BEAT) begin
        $display("edge %0d: script entry %0d op 0x%02h done", core_edge, i, op);
      end
      last_progress = core_edge;
    end
    wait_repeat();
    if (!abort_script) begin
      s_axis_tvalid = 1'b0;
    end
  endtask

  task automatic wait_ready();
    longint unsigned start;

    start = core_edge;
    while (!s_axis_tready && core_edge < start + 1000) begin
      @(negedge clk);
    end
  endtask

  // final counters against what the ports carried
  task automatic check_counters();
    logic [31:0] value;

    wait_quiet(results_accepted, 0, drop_candidate_index < results_accepted, 1'b1, "final drain");
    if (drop_candidate_index < 32'h7fff_ffff) begin
      candidates_skipped += candidates_accepted - candidate_next;
      candidate_next = candidates_accepted;
    end
    ring_access(1'b0, 0, REG_ISSUED, 32'h0, value);
    if (value != 32'(results_seen)) begin
      fail($sformatf("ISSUED reads %0d, %0d results arrived", value, results_seen));
    end
    ring_access(1'b0, 0, REG_TOP_HITS, 32'h0, value);
    if (value != 32'(hits_seen)) begin
      fail($sformatf("HITS reads %0d, %0d hit results arrived", value, hits_seen));
    end
    ring_access(1'b0, 0, REG_DIX_DROP, 32'h0, value);
    if (value != 32'(misses_seen - flits_seen)) begin
      fail($sformatf("DIX_DROP reads %0d, %0d misses gave %0d flits", value, misses_seen, flits_seen));
    end
    dix_drops = int'(value);
    ring_access(1'b0, 0, REG_DROP_QUEUE, 32'h0, value);
    queue_drops = int'(value);
    ring_access(1'b0, 0, REG_DROP_CREDIT, 32'h0, value);
    credit_drops = int'(value);
    if (candidates_skipped > queue_drops + credit_drops) begin
      fail($sformatf("%0d candidates missing, DROP_QUEUE %0d and DROP_CREDIT %0d", candidates_skipped,
                     queue_drops, credit_drops));
    end
    if (!u_dix.idle_full()) begin
      fail($sformatf("link not idle at the end: %0d of %0d credits with the engine", u_dix.engine_credits,
                     u_dix.buffers));
    end
  endtask

  task automatic report();
    $display("run %s on case %s: %0d beats, %0d bytes, %0d results (%0d hits), %0d flits, %0d candidates missing",
             test_name, case_name, beats_accepted, bytes_accepted, results_seen, hits_seen, flits_seen,
             candidates_skipped);
    $display("drops: DROP_QUEUE %0d, DROP_CREDIT %0d, DIX_DROP %0d", queue_drops, credit_drops, dix_drops);
    for (int b = 0; b < 8; b++) begin
      if (bank_lookups[b] > 0) begin
        $display("bank %0d: %0d lookups, %0d hits, latency min %0d max %0d mean %0.2f", b, bank_lookups[b],
                 bank_hits[b], latency_min[b], latency_max[b], real'(latency_sum[b]) / bank_lookups[b]);
      end
    end
  endtask

  task automatic report_workload();
    $display("latency histogram (cycles: results)");
    for (int i = 0; i < 64; i++) begin
      if (latency_histogram[i] > 0) begin
        $display("  %0d%s: %0d", i, i == 63 ? "+" : "", latency_histogram[i]);
      end
    end
    $display("peak outstanding anchors %0d, match beats %0d with two slots %0d, partner peak %0d flits",
             outstanding_peak, u_match.beats, u_match.double_beats, u_dix.peak_held);
    $display("accepted %0d bytes in %0d offered cycles (%0d to %0d)", bytes_accepted, offered_cycles,
             first_accept_edge, last_accept_edge);
    $display("FIGURE bytes_per_cycle %0.3f", offered_cycles == 0 ? 0.0 : real'(bytes_accepted) / offered_cycles);
  endtask

  // runs
  task automatic run_plain();
    run_script();
    check_counters();
  endtask

  task automatic run_latency();
    latency_strict = 1'b1;
    run_script();
    check_counters();
    for (int b = 0; b < 8; b++) begin
      if (bank_lookups[b] == 0) begin
        fail($sformatf("no anchor reached bank %0d", b));
      end
    end
    if (latency_checked == 0) begin
      fail("no latency was measured");
    end
    if (same_cycle_pairs == 0) begin
      fail("no two anchors of one beat left in one match beat");
    end
    $display("%0d pairs of anchors from one ingress beat left in one match beat", same_cycle_pairs);
  endtask

  // long match_ready low stretches while the workload runs
  task automatic run_backpressure();
    fork
      run_script();
      begin : stretches
        int lengths [0:3] = '{3000, 600, 64, 2000};

        foreach (lengths[k]) begin
          longint unsigned low_tready;

          wait_beats(beats_accepted + 1200);
          if (abort_script || script_beats_sent >= script_beats) begin
            break;
          end
          u_match.hold_low = 1'b1;
          low_tready = 0;
          repeat (lengths[k]) begin
            @(negedge clk);
            low_tready = snap_tready ? 0 : low_tready + 1;
            last_progress = core_edge;
          end
          if (lengths[k] >= 600 && low_tready < 100) begin
            fail($sformatf("ingress still moving after match_ready was low for %0d cycles", lengths[k]));
          end
          $display("match_ready low for %0d cycles: s_axis_tready low for the last %0d", lengths[k], low_tready);
          u_match.hold_low = 1'b0;
        end
      end
    join
    check_counters();
  endtask

  task automatic wait_beats(input longint unsigned count);
    while (beats_accepted < count && script_beats_sent < script_beats && !abort_script) begin
      @(negedge clk);
    end
  endtask

  // A core reset in mid-traffic, with the case again from its ring writes
  // while the reset lasts. Then two resets of one cycle, the first with a beat
  // waiting for s_axis_tready, the second followed by the whole case.
  task automatic run_core_reset();
    logic [31:0] value;
    logic [1:0] status;
    longint unsigned delay;
    int refused_before;

    fork
      run_script();
      begin
        wait_beats(script_beats / 2);
        abort_script = 1'b1;
      end
    join
    if (script_beats_sent >= script_beats) begin
      fail("the case ended before the core reset");
    end
    $display("core reset after %0d beats, %0d results and %0d flits", beats_accepted, results_seen, flits_seen);

    // the waiting beat stays on the bus into the reset
    u_match.hold_low = 1'b1;
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    clear_scoreboard();
    abort_script = 1'b0;

    // one frame to every node, refused with its data unchanged
    for (int position = 0; position <= 8; position++) begin
      u_ring.probe(8'(position), status, delay, value);
      @(negedge clk);
      last_progress = core_edge;
      if (status != STATUS_REFUSED || value != 32'h5a5a_a5a5) begin
        fail($sformatf("position %0d answered status %0d data 0x%08h during the core reset, not refused",
                       position, status, value));
      end
    end
    refused_before = u_ring.refused_total;
    fork
      run_script();
      begin
        repeat (600) @(negedge clk);
        rst_n = 1'b1;
        u_match.hold_low = 1'b0;
      end
      begin
        ring_access(1'b1, 2, REG_ERR_INJECT, 32'h0000_0205, value);
        ring_access(1'b0, 2, REG_ERR_INJECT, 32'h0, value);
        if (value != 32'h0000_0205) begin
          fail($sformatf("ERR_INJECT at position 2 reads 0x%08h, written 0x00000205 during the core reset", value));
        end
      end
    join
    if (u_ring.refused_total == refused_before) begin
      fail("no ring access was refused during the core reset");
    end
    $display("ring accesses refused %0d times during the core reset", u_ring.refused_total - refused_before);
    $display("after the reset: dix_ready rose at edge %0d, s_axis_tready at edge %0d", dix_ready_rise,
             tready_rise);
    check_counters();
    report();

    // A reset of one cycle, then a zero TLAST beat waiting for s_axis_tready.
    // The beat has no anchor and closes exactly one chunk.
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    clear_scoreboard();
    s_axis_tdata = '0;
    s_axis_tkeep = 16'hffff;
    s_axis_tlast = 1'b1;
    s_axis_tuser = 8'h00;
    s_axis_tvalid = 1'b1;
    while (!(snap_tvalid && snap_tready)) begin
      @(negedge clk);
      last_progress = core_edge;
    end
    s_axis_tvalid = 1'b0;
    @(negedge clk);
    if (!first_beat_on_rise) begin
      fail("the waiting beat was not accepted at the first edge with s_axis_tready high");
    end
    $display("one-cycle reset: dix_ready rose at edge %0d, s_axis_tready at edge %0d, beat taken at once %0d",
             dix_ready_rise, tready_rise, first_beat_on_rise);
    repeat (100) @(negedge clk);
    ring_access(1'b0, 0, REG_CHUNKS, 32'h0, value);
    if (value != 32'd1) begin
      fail($sformatf("CHUNKS reads %0d after one beat", value));
    end
    ring_access(1'b0, 0, REG_ISSUED, 32'h0, value);
    if (value != 32'd0) begin
      fail($sformatf("ISSUED reads %0d after a beat of zeros", value));
    end
    ring_access(1'b0, 0, REG_CHUNK_MASK, 32'h0, value);
    if (value != 32'hfff) begin
      fail($sformatf("CHUNK_MASK reads 0x%0h after the core reset", value));
    end
    ring_access(1'b0, 2, REG_ERR_INJECT, 32'h0, value);
    if (value != 32'h0) begin
      fail($sformatf("ERR_INJECT at position 2 reads 0x%0h after the core reset", value));
    end

    reset_edge_writes();

    // the case again after a second short reset, every flit expected
    u_dix.buffers = 16;
    u_dix.hold_min = 1;
    u_dix.hold_max = 2;
    flit_tolerant = 1'b0;
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    clear_scoreboard();
    run_script();
    check_counters();
  endtask

  // A write to each node whose frame reaches it as the core leaves reset. A
  // passing frame loses two ring cycles at each node, and the node that takes
  // it holds it about ten more, so these releases fall after the node has
  // refused the frame and before the next node decides. A refusal that left the
  // frame pending would let the next node take it. Register 0x01 is CHUNK_MASK
  // at the top and ERR_INJECT in a bank, and the next node's copy must keep its
  // reset value.
  task automatic reset_edge_writes();
    logic [31:0] value;
    logic [31:0] data;
    int release_after;

    for (int position = 0; position <= 8; position++) begin
      for (int step = 0; step < 3; step++) begin
        release_after = 9 + 2 * position + 3 * step;
        data = 32'h0000_0100 | 32'(release_after);
        rst_n = 1'b0;
        fork
          ring_access(1'b1, position, REG_ERR_INJECT, data, value);
          begin
            repeat (release_after) @(negedge ring_clk);
            @(negedge clk);
            rst_n = 1'b1;
          end
        join
        ring_access(1'b0, position, REG_ERR_INJECT, 32'h0, value);
        if (value != data) begin
          fail($sformatf("position %0d register 0x01 reads 0x%08h after a write of 0x%08h as the core left reset",
                         position, value, data));
        end
        if (position < 8) begin
          ring_access(1'b0, position + 1, REG_ERR_INJECT, 32'h0, value);
          if (value != 32'h0) begin
            fail($sformatf("position %0d register 0x01 reads 0x%08h after a write to position %0d", position + 1,
                           value, position));
          end
        end
      end
    end
  endtask

  // ring reset in mid-traffic, cutting a frame in flight
  task automatic run_ring_reset();
    logic [31:0] value;

    ring_access(1'b1, 3, REG_ERR_INJECT, 32'h0000_0306, value);
    u_ring.reset_length = 16;
    fork
      run_script();
      begin
        wait_beats(script_beats / 4);
        if (script_beats_sent >= script_beats) begin
          fail("the case ended before the ring reset");
        end
        u_ring.reset_after = 10;
        ring_access(1'b0, 5, REG_IDENT, 32'h0, value);
        if (value != BANK_IDENT) begin
          fail($sformatf("IDENT at position 5 reads 0x%08h after the ring reset", value));
        end
        if (u_ring.lost_total == 0) begin
          fail("the ring reset cut no frame");
        end
        ring_access(1'b0, 3, REG_ERR_INJECT, 32'h0, value);
        if (value != 32'h0000_0306) begin
          fail($sformatf("ERR_INJECT at position 3 reads 0x%08h after the ring reset", value));
        end
        $display("ring reset at edge %0d cut %0d frame", ring_edge, u_ring.lost_total);
      end
    join
    check_counters();
  endtask

  // ring extras after the case: a frame to no node and a short frame
  task automatic run_ring();
    logic [1:0] status;
    longint unsigned delay;
    logic [31:0] mask_before;
    logic [31:0] value;
    int returned;

    run_script();
    check_counters();

    u_ring.probe(8'd9, status, delay, value);
    @(negedge clk);
    if (status != 2'd0 || delay != 18) begin
      fail($sformatf("frame to no node came back with status %0d after %0d ring cycles, not pending after 18",
                     status, delay));
    end
    ring_access(1'b0, 0, REG_CHUNK_MASK, 32'h0, mask_before);
    returned = u_ring.frames_returned;
    u_ring.send_short({32'h0000_0123, REG_CHUNK_MASK, 8'h00, 8'h01}, 6);
    repeat (100) @(negedge ring_clk);
    @(negedge clk);
    if (u_ring.frames_returned != returned) begin
      fail("a six-byte frame came back");
    end
    ring_access(1'b0, 0, REG_CHUNK_MASK, 32'h0, value);
    if (value != mask_before) begin
      fail($sformatf("a six-byte write changed CHUNK_MASK from 0x%0h to 0x%0h", mask_before, value));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    if (test_name == "stall" || test_name == "backpressure") begin
      case_name = "workload";
    end else if (test_name == "reset_core" || test_name == "reset_ring") begin
      case_name = "smoke";
    end
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("beats=%d", beat_limit));
    verbose = $test$plusargs("verbose");
    u_ring.verbose = verbose;
    void'($value$plusargs("errors=%d", error_limit));
    void'($value$plusargs("buffers=%d", partner_buffers));
    void'($urandom(seed));
    load_case();
    clear_scoreboard();

    if (test_name == "stall") begin
      u_match.low_permille = 20;
      u_dix.buffers = 16;
      u_dix.hold_min = 8;
      u_dix.hold_max = 40;
      flit_tolerant = 1'b1;
    end
    if (test_name == "reset_core") begin
      u_dix.buffers = 4;
      u_dix.hold_min = 6;
      u_dix.hold_max = 12;
      u_dix.credit_while_not_ready = 1'b1;
      flit_tolerant = 1'b1;
    end
    if (partner_buffers > 255) begin
      $display("BENCH FAIL +buffers=%0d, but the partner may hold at most 255 credits", partner_buffers);
      $finish;
    end else if (partner_buffers > 0) begin
      u_dix.buffers = partner_buffers;
    end

    // both resets at once, long enough for the ring reset to act
    repeat (32) @(negedge clk);
    while (u_ring.reset_cycles_left > 0) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    wait_ready();
    last_progress = core_edge;

    case (test_name)
      "latency": run_latency();
      "backpressure": run_backpressure();
      "reset_core": run_core_reset();
      "reset_ring": run_ring_reset();
      "ring": run_ring();
      default: run_plain();
    endcase

    report();
    if (test_name == "workload") begin
      report_workload();
    end
    $display("FIGURE cycles %0d", core_edge);
    if (total_errors() > 0) begin
      $display("BENCH FAIL %0d errors", total_errors());
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
