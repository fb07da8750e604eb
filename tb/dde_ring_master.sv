`timescale 1ns/1ps

module dde_ring_master (
  input  logic            ring_clk,
  input  longint unsigned ring_edge,
  input  logic            snap_frame,
  input  logic [7:0]      snap_data,
  input  logic            snap_rst_n,
  output logic            ring_rst_n,
  output logic [7:0]      ring_in_data,
  output logic            ring_in_frame
);

  localparam int FRAME_BYTES = 7;
  localparam int RETURN_TIMEOUT = 400;
  localparam int RETRY_LIMIT = 4000;
  localparam int QUIET_EDGE = 8;

  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  typedef logic [FRAME_BYTES*8-1:0] frame_t;

  int errors = 0;
  int frames_returned = 0;
  int refused_total = 0;
  int lost_total = 0;

  // reset control
  int reset_cycles_left = 16;
  bit checking = 1'b0;
  bit reset_seen_low = 1'b0;
  longint unsigned reset_start_edge = 0;

  // transmit state
  bit tx_request = 1'b0;
  bit tx_busy = 1'b0;
  bit tx_outstanding = 1'b0;
  bit tx_lost = 1'b0;
  frame_t tx_frame = '0;
  int tx_length = FRAME_BYTES;
  int tx_index = 0;
  longint unsigned reset_release_edge = 0;

  // a ring reset of reset_length cycles, reset_after cycles into the next frame
  int reset_after = -1;
  int reset_length = 16;
  longint unsigned tx_start_edge = 0;

  // receive state
  frame_t rx_frame = '0;
  int rx_count = 0;
  frame_t returned[$];
  longint unsigned returned_edge[$];

  bit lock = 1'b0;
  bit verbose = 1'b0;

  initial begin
    ring_rst_n = 1'b0;
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: ring edge %0d: %s", ring_edge, message);
    end
  endtask

  function automatic logic [7:0] frame_byte(input frame_t frame, input int index);
    return frame[index*8 +: 8];
  endfunction

  function automatic bit in_reset();
    return reset_cycles_left > 0 || !ring_rst_n;
  endfunction

  // The ring takes a frame whose first byte is sampled at the second edge
  // after ring_rst_n is first high again, so a posted frame waits that long.
  localparam int RELEASE_EDGES = 2;
  int release_wait = 0;

  // receive, then reset, then transmit
  always @(negedge ring_clk) begin
    if (!snap_rst_n) begin
      if (!reset_seen_low) begin
        reset_seen_low = 1'b1;
        reset_start_edge = ring_edge;
      end
      rx_count = 0;
      if (ring_edge >= reset_start_edge + QUIET_EDGE) begin
        checking = 1'b1;
        if (snap_frame) begin
          fail("ring_out_frame high during ring reset");
        end
      end
    end else begin
      reset_seen_low = 1'b0;
      if (checking) begin
        if (snap_frame) begin
          if (rx_count < FRAME_BYTES) begin
            rx_frame[rx_count*8 +: 8] = snap_data;
          end
          rx_count++;
        end else if (rx_count > 0) begin
          if (rx_count != FRAME_BYTES) begin
            fail($sformatf("ring frame of %0d bytes returned", rx_count));
          end else begin
            returned.push_back(rx_frame);
            returned_edge.push_back(ring_edge - FRAME_BYTES);
            frames_returned++;
          end
          rx_count = 0;
        end
      end
    end

    if (reset_cycles_left > 0) begin
      if (verbose && ring_rst_n) begin
        $display("ring edge %0d: ring_rst_n falls", ring_edge + 1);
      end
      reset_cycles_left--;
      if (reset_cycles_left == 0) begin
        reset_release_edge = ring_edge + 2;
        release_wait = RELEASE_EDGES;
      end
      ring_rst_n = 1'b0;
      if (tx_busy || tx_outstanding) begin
        tx_lost = 1'b1;
      end
      tx_busy = 1'b0;
      tx_outstanding = 1'b0;
      ring_in_frame = 1'b0;
      ring_in_data = 8'h00;
    end else begin
      ring_rst_n = 1'b1;
      if (release_wait > 0) begin
        release_wait--;
      end else if (tx_request && !tx_busy) begin
        if (verbose) begin
          $display("ring edge %0d: frame %h starts, ring_rst_n high since edge %0d", ring_edge + 1, tx_frame,
                   reset_release_edge);
        end
        tx_request = 1'b0;
        tx_busy = 1'b1;
        tx_outstanding = 1'b1;
        tx_index = 0;
        tx_start_edge = ring_edge + 1;
      end
      if (tx_busy) begin
        ring_in_frame = 1'b1;
        ring_in_data = frame_byte(tx_frame, tx_index);
        tx_index++;
        if (tx_index == tx_length) begin
          tx_busy = 1'b0;
        end
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'h00;
      end
      if (reset_after >= 0 && tx_outstanding && ring_edge + 1 - tx_start_edge == longint'(reset_after)) begin
        reset_after = -1;
        reset_cycles_left = reset_length;
      end
    end
  end

  // One frame out and back. A frame posted during a ring reset goes out at
  // the first edge that the ring takes after it.
  typedef enum int {RETURNED, LOST, TIMED_OUT} outcome_t;

  task automatic transfer(input frame_t frame, output frame_t answer, output outcome_t outcome,
                          output longint unsigned delay);
    int waited;

    returned.delete();
    returned_edge.delete();
    tx_lost = 1'b0;
    tx_frame = frame;
    tx_length = FRAME_BYTES;
    tx_request = 1'b1;
    waited = 0;
    answer = '0;
    delay = 0;
    forever begin
      @(negedge ring_clk);
      if (tx_lost) begin
        lost_total++;
        tx_lost = 1'b0;
        outcome = LOST;
        return;
      end
      if (tx_outstanding && returned.size() > 0) begin
        tx_outstanding = 1'b0;
        answer = returned.pop_front();
        delay = returned_edge.pop_front() - tx_start_edge;
        outcome = RETURNED;
        return;
      end
      if (!tx_request && !in_reset()) begin
        waited++;
      end
      if (waited > RETURN_TIMEOUT) begin
        fail($sformatf("frame to position %0d register 0x%02h did not come back", frame[15:8], frame[23:16]));
        tx_outstanding = 1'b0;
        outcome = TIMED_OUT;
        return;
      end
    end
  endtask

  // one register access, retried while refused or lost
  task automatic access(input bit write, input logic [7:0] position, input logic [7:0] register,
                        input logic [31:0] data, output logic [31:0] read_data, output int refused,
                        output bit ok);
    frame_t frame;
    frame_t answer;
    outcome_t outcome;
    logic [1:0] status;
    longint unsigned delay;
    int attempts;

    while (lock) begin
      @(negedge ring_clk);
    end
    lock = 1'b1;

    frame = {data, register, position, 7'b0, write};
    refused = 0;
    read_data = '0;
    ok = 1'b0;
    attempts = 0;
    forever begin
      attempts++;
      if (attempts > RETRY_LIMIT) begin
        fail($sformatf("access to position %0d register 0x%02h not done after %0d attempts",
                       position, register, RETRY_LIMIT));
        break;
      end
      transfer(frame, answer, outcome, delay);
      if (outcome == LOST) begin
        continue;
      end
      if (outcome == TIMED_OUT) begin
        break;
      end
      status = answer[5:4];
      if (frame_byte(answer, 0)[0] != write || frame_byte(answer, 2) != register) begin
        fail($sformatf("frame for position %0d register 0x%02h came back as byte 0 0x%02h register 0x%02h",
                       position, register, frame_byte(answer, 0), frame_byte(answer, 2)));
        break;
      end
      if (status == STATUS_REFUSED) begin
        refused++;
        refused_total++;
        if (answer[55:24] != data) begin
          fail($sformatf("refused frame changed its data from 0x%08h to 0x%08h", data, answer[55:24]));
        end
        continue;
      end
      if (status != STATUS_DONE) begin
        fail($sformatf("frame to position %0d register 0x%02h came back with status %0d",
                       position, register, status));
        break;
      end
      read_data = answer[55:24];
      ok = 1'b1;
      break;
    end

    lock = 1'b0;
  endtask

  // a frame of another length, which no node may take or pass to ring_out
  task automatic send_short(input frame_t frame, input int length);
    while (lock) begin
      @(negedge ring_clk);
    end
    lock = 1'b1;
    tx_frame = frame;
    tx_length = length;
    tx_request = 1'b1;
    while (tx_request || tx_busy) begin
      @(negedge ring_clk);
    end
    tx_outstanding = 1'b0;
    tx_length = FRAME_BYTES;
    lock = 1'b0;
  endtask

  // a read of register 0, sent once, for the ring delay and for refusals
  task automatic probe(input logic [7:0] hops, output logic [1:0] status, output longint unsigned delay,
                       output logic [31:0] data);
    frame_t answer;
    outcome_t outcome;

    while (lock) begin
      @(negedge ring_clk);
    end
    lock = 1'b1;
    transfer({32'h5a5a_a5a5, 8'h00, hops, 8'h00}, answer, outcome, delay);
    status = outcome == RETURNED ? answer[5:4] : 2'd3;
    data = answer[55:24];
    lock = 1'b0;
  endtask

endmodule
