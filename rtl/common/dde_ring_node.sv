module dde_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  localparam logic [1:0] STATUS_PENDING = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    ACCESS,
    SEND
  } node_state_t;

  node_state_t state;
  logic [2:0]  byte_index;
  logic [5:0]  frame_flags;
  logic [7:0]  frame_address;
  logic [31:0] frame_data;
  logic [1:0]  frame_status;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic        performed;
  logic [31:0] read_held;
  logic        core_active;

  // input register
  logic [7:0] hold_data;
  logic       hold_frame;
  logic       hold_start;
  logic       hold_hop;

  always_ff @(posedge ring_clk) begin
    hold_data <= ring_in_data;
    if (!ring_rst_n) begin
      hold_frame <= 1'b0;
      hold_start <= 1'b0;
      hold_hop <= 1'b0;
    end else begin
      hold_frame <= ring_in_frame;
      hold_start <= ring_in_frame && !hold_frame;
      hold_hop <= ring_in_frame && hold_start;
    end
  end

  // frame decision
  // the hop count arrives one byte after the status, so byte 0 waits in the
  // input register while the live byte 1 decides whether this node takes the
  // frame. Every node therefore delays the ring by two ring_clk cycles.
  logic start_pending;
  logic addressed;
  logic claim;
  logic pass_start;
  logic forward;
  logic forward_pending;
  logic forwarding;
  logic [7:0] forward_data;

  assign start_pending = hold_data[5:4] == STATUS_PENDING;
  assign addressed = start_pending && ring_in_frame && ring_in_data == 8'd0;
  assign claim = hold_start && state == IDLE && addressed;
  assign pass_start = hold_start && state == IDLE && ring_in_frame && !addressed;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      forward <= 1'b0;
    end else if (hold_start) begin
      forward <= pass_start;
    end else if (!hold_frame) begin
      forward <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (hold_start) begin
      forward_pending <= start_pending;
    end
  end

  assign forwarding = hold_start ? pass_start : hold_frame && forward;

  always_comb begin
    forward_data = hold_data;
    if (hold_hop && forward_pending && hold_data != 8'd0) begin
      forward_data = hold_data - 8'd1;
    end
  end

  // node state
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      byte_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (claim) begin
            state <= CAPTURE;
            byte_index <= 3'd1;
          end
        end
        CAPTURE: begin
          if (!hold_frame) begin
            if (byte_index == 3'd7) begin
              if (!core_active || request || acknowledge_ring) begin
                state <= SEND;
                byte_index <= '0;
              end else begin
                state <= ACCESS;
                request <= 1'b1;
              end
            end else begin
              state <= IDLE;
            end
          end else if (byte_index == 3'd7) begin
            state <= IDLE;
          end else begin
            byte_index <= byte_index + 3'd1;
          end
        end
        ACCESS: begin
          if (acknowledge_ring) begin
            state <= SEND;
            request <= 1'b0;
            byte_index <= '0;
          end
        end
        SEND: begin
          byte_index <= byte_index + 3'd1;
          if (byte_index == 3'd6) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // frame buffer
  always_ff @(posedge ring_clk) begin
    if (claim) begin
      frame_flags <= {hold_data[7:6], hold_data[3:0]};
    end
    if (state == CAPTURE && hold_frame && byte_index == 3'd2) begin
      frame_address <= hold_data;
    end
    if (state == CAPTURE && hold_frame && byte_index >= 3'd3 && byte_index <= 3'd6) begin
      frame_data <= {hold_data, frame_data[31:8]};
    end
    if (state == ACCESS && acknowledge_ring && performed && !frame_flags[0]) begin
      frame_data <= read_held;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == CAPTURE) begin
      frame_status <= STATUS_REFUSED;
    end else if (state == ACCESS && acknowledge_ring) begin
      frame_status <= performed ? STATUS_DONE : STATUS_REFUSED;
    end
  end

  // output register
  logic [7:0] send_byte;
  logic [7:0] send_data;

  // bytes 3 to 6 carry data bytes 0 to 3
  assign send_data = 8'(frame_data >> {byte_index[1:0] + 2'd1, 3'd0});
  assign send_byte = byte_index == 3'd0 ? {frame_flags[5:4], frame_status, frame_flags[3:0]}
                   : byte_index == 3'd1 ? 8'd0
                   : byte_index == 3'd2 ? frame_address
                   : send_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else if (state == SEND) begin
      ring_out_frame <= 1'b1;
      ring_out_data <= send_byte;
    end else if (forwarding) begin
      ring_out_frame <= 1'b1;
      ring_out_data <= forward_data;
    end else begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end
  end

  // crossing to the core domain
  // the access fields and the read data cross unsynchronized. They are held
  // stable from before the request or acknowledge that qualifies them rises
  // until it falls.
  logic request_core;

  dde_sync2 u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_core)
  );

  dde_sync2 u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_ring)
  );

  dde_sync2 u_core_reset_sync (
    .clk(ring_clk),
    .d(rst_n),
    .q(core_active)
  );

  assign access_valid = request_core && !acknowledge && rst_n;
  assign access_write = frame_flags[0];
  assign access_address = frame_address;
  assign access_write_data = frame_data;

  // the acknowledge follows the request in core reset as well, so a request
  // that rises while the core is in reset is answered as not performed and
  // the node refuses its frame instead of waiting.
  always_ff @(posedge clk) begin
    acknowledge <= request_core;
    if (request_core && !acknowledge) begin
      performed <= rst_n;
    end
    if (access_valid) begin
      read_held <= access_read_data;
    end
  end

endmodule
