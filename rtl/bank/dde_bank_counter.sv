module dde_bank_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  increment,
  output logic [31:0] count
);

  logic counter_clk;

  // the gate stays open in reset so that the clear reaches the flops
  dde_clock_gate u_clock_gate (
    .clk(clk),
    .enable(increment != '0 || !rst_n),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'(increment);
    end
  end

endmodule
