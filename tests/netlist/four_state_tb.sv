`timescale 1ns/1ps

module four_state_tb;

  localparam int CORE_RESET_EDGES = 32;
  localparam int RING_RESET_EDGES = 8;

  // edges counted from the first rising edge with the reset low
  localparam int CORE_KNOWN_EDGE = 8;
  localparam int RING_KNOWN_EDGE = 4;
  localparam int READY_LIMIT = 400;
  localparam int RESULT_LIMIT = 100;

  // The fingerprint at the last byte of this four-byte frame is the bytes
  // themselves (0x10aabb07). ANCHOR at its reset value takes that byte alone, in bank 7.
  localparam logic [127:0] BEAT_DATA = 128'h07_bb_aa_10;
  localparam logic [15:0] BEAT_KEEP = 16'h000f;
  localparam logic [47:0] EXPECTED_SLOT = {1'b1, 1'b0, 22'd3, 6'd0, 18'd0};
  localparam logic [63:0] EXPECTED_FLIT = {32'h10aa_bb07, 32'd3};

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [7:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic match_ready = 1'b1;
  logic dix_credit = 1'b0;
  wire s_axis_tready;
  wire [95:0] match_data;
  wire match_valid;
  wire [63:0] dix_data;
  wire dix_valid;
  wire dix_ready;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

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
    .ring_in_data(8'd0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  int errors = 0;
  int core_edge = 0;
  int ring_edge = 0;
  int core_reset_edge = -1;
  int release_edge = 0;
  int ring_reset_edge = -1;
  int accepted_edge = -1;
  int result_edge = -1;
  int flit_edge = -1;

  // Icarus 13 reads $isunknown of a concatenation as true, so test the reduction instead
  function automatic bit unknown(input logic [95:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %s", message);
    end
  endtask

  // core clock, outputs sampled just before each rising edge
  initial begin
    forever begin
      #0.471;
      if (core_reset_edge >= 0 && core_edge > core_reset_edge + CORE_KNOWN_EDGE) begin
        if (unknown({s_axis_tready, match_valid, dix_valid, dix_ready})) begin
          fail($sformatf("after core edge %0d: s_axis_tready %b match_valid %b dix_valid %b dix_ready %b",
                         core_edge - 1, s_axis_tready, match_valid, dix_valid, dix_ready));
        end
        if (match_valid === 1'b1 && unknown(match_data)) begin
          fail($sformatf("after core edge %0d: match_data %h", core_edge - 1, match_data));
        end
        if (dix_valid === 1'b1 && unknown(dix_data)) begin
          fail($sformatf("after core edge %0d: dix_data %h", core_edge - 1, dix_data));
        end
        if (!rst_n && {s_axis_tready, match_valid, dix_valid, dix_ready} !== 4'b0000) begin
          fail($sformatf("after core edge %0d of the reset: s_axis_tready %b match_valid %b dix_valid %b dix_ready %b",
                         core_edge - 1 - core_reset_edge, s_axis_tready, match_valid, dix_valid, dix_ready));
        end
      end
      if (rst_n && s_axis_tvalid && s_axis_tready === 1'b1) begin
        accepted_edge = core_edge;
      end
      if (rst_n && match_valid === 1'b1 && result_edge < 0) begin
        result_edge = core_edge - 1;
        if (match_data !== {48'd0, EXPECTED_SLOT}) begin
          fail($sformatf("match_data %h, expected %h", match_data, {48'd0, EXPECTED_SLOT}));
        end
      end
      if (rst_n && dix_valid === 1'b1 && flit_edge < 0) begin
        flit_edge = core_edge - 1;
        if (dix_data !== EXPECTED_FLIT) begin
          fail($sformatf("dix_data %h, expected %h", dix_data, EXPECTED_FLIT));
        end
      end
      if (!rst_n && core_reset_edge < 0) begin
        core_reset_edge = core_edge;
      end
      clk = 1'b1;
      core_edge++;
      #0.470;
      clk = 1'b0;
    end
  end

  // ring clock on its own phase
  initial begin
    #3.17;
    forever begin
      #5.0;
      if (ring_reset_edge >= 0 && ring_edge > ring_reset_edge + RING_KNOWN_EDGE) begin
        if (unknown(ring_out_frame)) begin
          fail($sformatf("after ring edge %0d: ring_out_frame %b", ring_edge - 1, ring_out_frame));
        end else if (!ring_rst_n && ring_out_frame) begin
          fail($sformatf("after ring edge %0d of the ring reset: ring_out_frame high",
                         ring_edge - 1 - ring_reset_edge));
        end
      end
      if (!ring_rst_n && ring_reset_edge < 0) begin
        ring_reset_edge = ring_edge;
      end
      ring_clk = 1'b1;
      ring_edge++;
      #5.0;
      ring_clk = 1'b0;
    end
  end

  // resets, one beat, two credits, then a quiet stretch
  initial begin
    int wait_edges;

    fork
      begin
        repeat (RING_RESET_EDGES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        while (core_edge < CORE_RESET_EDGES) begin
          @(negedge clk);
        end
        rst_n = 1'b1;
        release_edge = core_edge;
      end
    join
    $display("core reset released after edge %0d, ring reset after ring edge %0d", CORE_RESET_EDGES - 1,
             RING_RESET_EDGES - 1);

    while (s_axis_tready !== 1'b1 && core_edge < release_edge + READY_LIMIT) begin
      @(negedge clk);
    end
    if (s_axis_tready !== 1'b1) begin
      fail($sformatf("s_axis_tready not high %0d cycles after the core reset", READY_LIMIT));
    end else begin
      $display("s_axis_tready rose at edge %0d after the core reset", core_edge - 1 - release_edge);
    end
    if (dix_ready !== 1'b1) begin
      fail("dix_ready not high with s_axis_tready");
    end

    repeat (2) begin
      @(negedge clk);
      dix_credit = 1'b1;
      @(negedge clk);
      dix_credit = 1'b0;
    end

    s_axis_tdata = BEAT_DATA;
    s_axis_tkeep = BEAT_KEEP;
    s_axis_tlast = 1'b1;
    s_axis_tuser = 8'h5a;
    s_axis_tvalid = 1'b1;
    wait_edges = 0;
    while (accepted_edge < 0 && wait_edges < RESULT_LIMIT) begin
      @(negedge clk);
      wait_edges++;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    if (accepted_edge < 0) begin
      fail("the beat was not accepted");
    end

    repeat (RESULT_LIMIT) @(negedge clk);
    if (result_edge < 0) begin
      fail($sformatf("no match beat within %0d cycles of the beat", RESULT_LIMIT));
    end
    if (flit_edge < 0) begin
      fail($sformatf("no miss flit within %0d cycles of the beat", RESULT_LIMIT));
    end
    $display("beat accepted at edge %0d, result at edge %0d, flit at edge %0d", accepted_edge, result_edge,
             flit_edge);
    $display("control outputs checked from core edge %0d and ring edge %0d to core edge %0d",
             core_reset_edge + CORE_KNOWN_EDGE, ring_reset_edge + RING_KNOWN_EDGE, core_edge);
    if (errors > 0) begin
      $display("FOUR-STATE FAIL %0d errors", errors);
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
