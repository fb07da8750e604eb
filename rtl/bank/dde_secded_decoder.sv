module dde_secded_decoder
  import dde_pkg::*;
(
  input  logic [ENTRY_W-1:0]         word,
  output logic [ENTRY_PAYLOAD_W-1:0] payload,
  output logic                       corrected,
  output logic                       uncorrectable
);

  localparam int CHECK_W = ENTRY_W - ENTRY_PAYLOAD_W - 1;

  function automatic int position_of(int payload_index);
    int position;
    position = 3;
    for (int index = 0; index < payload_index; index++) begin
      position++;
      if ((position & (position - 1)) == 0) begin
        position++;
      end
    end
    return position;
  endfunction

  function automatic logic [ENTRY_PAYLOAD_W-1:0] check_mask(int check);
    logic [ENTRY_PAYLOAD_W-1:0] mask;
    for (int index = 0; index < ENTRY_PAYLOAD_W; index++) begin
      mask[index] = ((position_of(index) >> check) & 1) == 1;
    end
    return mask;
  endfunction

  logic [CHECK_W-1:0] syndrome;
  logic               odd_parity;

  for (genvar check = 0; check < CHECK_W; check++) begin : g_syndrome
    localparam logic [ENTRY_PAYLOAD_W-1:0] MASK = check_mask(check);
    assign syndrome[check] = word[ENTRY_PAYLOAD_W + check] ^ ^(word[ENTRY_PAYLOAD_W-1:0] & MASK);
  end

  assign odd_parity = ^word;

  // odd parity is one error at the syndrome's position, where zero names bit 63
  // and a power of two names a check bit, so only payload positions flip here
  for (genvar index = 0; index < ENTRY_PAYLOAD_W; index++) begin : g_correct
    localparam logic [CHECK_W-1:0] POSITION = CHECK_W'(position_of(index));
    assign payload[index] = word[index] ^ (odd_parity && syndrome == POSITION);
  end

  assign corrected = odd_parity;
  assign uncorrectable = !odd_parity && syndrome != '0;

endmodule
