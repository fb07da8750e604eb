module dde_secded_encoder
  import dde_pkg::*;
(
  input  logic [ENTRY_PAYLOAD_W-1:0] payload,
  output logic [ENTRY_W-1:0]         word
);

  localparam int CHECK_W = ENTRY_W - ENTRY_PAYLOAD_W - 1;

  // payload bits sit at the codeword positions that are not powers of two
  function automatic logic [ENTRY_PAYLOAD_W-1:0] check_mask(int check);
    logic [ENTRY_PAYLOAD_W-1:0] mask;
    int position;
    mask = '0;
    position = 3;
    for (int index = 0; index < ENTRY_PAYLOAD_W; index++) begin
      mask[index] = ((position >> check) & 1) == 1;
      position++;
      if ((position & (position - 1)) == 0) begin
        position++;
      end
    end
    return mask;
  endfunction

  logic [CHECK_W-1:0] check_bits;

  for (genvar check = 0; check < CHECK_W; check++) begin : g_check
    localparam logic [ENTRY_PAYLOAD_W-1:0] MASK = check_mask(check);
    assign check_bits[check] = ^(payload & MASK);
  end

  assign word = {^{check_bits, payload}, check_bits, payload};

endmodule
