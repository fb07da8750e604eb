module dde_front_ingress #(
  parameter int DESCRIPTOR_DEPTH = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [127:0]                        s_axis_tdata,
  input  logic [15:0]                         s_axis_tkeep,
  input  logic                                s_axis_tlast,
  input  logic [7:0]                          s_axis_tuser,
  input  logic                                s_axis_tvalid,
  output logic                                s_axis_tready,

  input  logic                                issue_open,
  input  logic [$clog2(DESCRIPTOR_DEPTH):0]   descriptor_count,

  output logic                                beat_valid,
  output logic [127:0]                        beat_data,
  output logic [15:0]                         beat_keep,
  output logic                                beat_last,
  output logic [7:0]                          beat_user
);

  // Nothing after this register stalls, so the beat register needs no skid
  // entry. Ready is instead computed a cycle ahead for the worst case.
  localparam int IN_FLIGHT = 6;

  logic ready;
  logic accept;
  logic [IN_FLIGHT-1:0] in_flight;
  logic [3:0] in_flight_count;
  logic [5:0] reserved;
  logic descriptor_room;

  // Gated after the register, which alone is still high at the edge where
  // the synchronized reset asserts.
  assign s_axis_tready = ready && rst_n;
  assign accept = s_axis_tvalid && s_axis_tready;

  // descriptor room
  always_comb begin
    in_flight_count = 4'(beat_valid);
    for (int stage = 0; stage < IN_FLIGHT; stage++) begin
      in_flight_count = in_flight_count + 4'(in_flight[stage]);
    end
  end

  // Each beat in flight may still close a chunk, and so may the beat taken at
  // the next edge and the one after it.
  assign reserved = 6'(descriptor_count) + 6'(in_flight_count) + 6'(ready) + 6'd1;
  assign descriptor_room = reserved <= 6'(DESCRIPTOR_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      beat_valid <= 1'b0;
      in_flight <= '0;
    end else begin
      ready <= issue_open && descriptor_room;
      beat_valid <= accept;
      in_flight <= {in_flight[IN_FLIGHT-2:0], beat_valid};
    end
  end

  // beat register
  logic beat_clk;

  dde_clock_gate u_beat_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= s_axis_tdata;
    beat_keep <= s_axis_tkeep;
    beat_last <= s_axis_tlast;
    beat_user <= s_axis_tuser;
  end

endmodule
