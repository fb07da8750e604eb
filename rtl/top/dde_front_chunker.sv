module dde_front_chunker
  import dde_pkg::*;
#(
  parameter int LOW_W = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   beat_valid,
  input  logic                   beat_last,
  input  logic [15:0]            beat_keep,
  input  logic [7:0]             beat_user,

  // stage 3, bytes of the beat for the anchor compare
  output logic [15:0]            byte_valid_3,

  // stage 4
  input  logic [15:0]            boundary_match,

  // stage 5, the close of the beat for the sampler
  output logic                   close_5,
  output logic [3:0]             close_byte_5,
  output logic [LOW_W-1:0]       chunk_low_5,
  output logic                   valid_5,
  output logic [3:0]             last_byte_5,

  // stage 6, length and stream of the closed chunk
  output logic                   descriptor_write,
  output logic [14:0]            descriptor_length,
  output logic [7:0]             descriptor_stream
);

  // stage 1: last byte of the beat
  logic [3:0] last_byte;

  always_comb begin
    last_byte = 4'd15;
    if (beat_last) begin
      last_byte = 4'd0;
      for (int index = 1; index < 16; index++) begin
        if (beat_keep[index]) begin
          last_byte = 4'(index);
        end
      end
    end
  end

  // stages 1 to 4, beat side band
  logic [4:1] valid;
  logic [4:1] last;
  logic [4:1][3:0] last_byte_pipe;
  logic [4:1][7:0] user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      byte_valid_3 <= '0;
    end else begin
      valid <= {valid[3:1], beat_valid};
      for (int index = 0; index < 16; index++) begin
        byte_valid_3[index] <= valid[2] && 4'(index) <= last_byte_pipe[2];
      end
    end
    last <= {last[3:1], beat_last};
    last_byte_pipe <= {last_byte_pipe[3:1], last_byte};
    user <= {user[3:1], beat_user};
  end

  // stage 5: close rules, first match wins
  logic [14:0] length;
  logic [15:0] eligible;
  logic [LOW_W-1:0] chunk_low;
  logic [15:0] mask_close;
  logic [3:0] mask_byte;
  logic limit_close;
  logic close;
  logic [3:0] close_byte;

  assign mask_close = last[4] ? '0 : boundary_match & eligible;

  always_comb begin
    mask_byte = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (mask_close[index]) begin
        mask_byte = 4'(index);
      end
    end
  end

  assign limit_close = !last[4] && 32'(length) + BEAT_BYTES > CHUNK_MAX - BEAT_BYTES;
  assign close = last[4] || mask_close != '0 || limit_close;

  always_comb begin
    if (last[4]) begin
      close_byte = last_byte_pipe[4];
    end else if (mask_close != '0) begin
      close_byte = mask_byte;
    end else begin
      close_byte = 4'd15;
    end
  end

  // The minimum length test for the next beat is made here from the length
  // after a full beat, to keep it out of the loop. After a close the next
  // chunk holds at most 15 bytes, so nothing is eligible.
  logic [15:0] eligible_after;
  logic [14:0] length_next;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      eligible_after[index] = 32'(length) + BEAT_BYTES + index + 1 >= CHUNK_MIN;
    end
    if (!close) begin
      length_next = length + 15'(BEAT_BYTES);
    end else if (last[4]) begin
      length_next = '0;
    end else begin
      length_next = 15'(4'd15 - close_byte);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length <= '0;
      eligible <= '0;
      chunk_low <= '0;
    end else if (valid[4]) begin
      length <= length_next;
      eligible <= close ? '0 : eligible_after;
      chunk_low <= chunk_low + LOW_W'(close);
    end
  end

  logic [14:0] length_5;
  logic [7:0] user_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      close_5 <= 1'b0;
    end else begin
      valid_5 <= valid[4];
      close_5 <= valid[4] && close;
    end
    last_byte_5 <= last_byte_pipe[4];
    close_byte_5 <= close_byte;
    length_5 <= length;
    chunk_low_5 <= chunk_low;
    user_5 <= user[4];
  end

  // stage 6: descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_write <= 1'b0;
    end else begin
      descriptor_write <= close_5;
    end
    descriptor_length <= length_5 + 15'(close_byte_5) + 15'd1;
    descriptor_stream <= user_5;
  end

endmodule
