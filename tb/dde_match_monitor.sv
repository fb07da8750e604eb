`timescale 1ns/1ps

module dde_match_monitor (
  input  logic            clk,
  input  longint unsigned core_edge,
  input  logic            checking,
  input  logic            snap_valid,
  input  logic            snap_ready,
  input  logic [95:0]     snap_data,
  output logic            match_ready
);

  typedef struct packed {
    logic [47:0]     slot;
    longint unsigned presented;
    longint unsigned taken;
  } slot_t;

  // ready pattern, set by the bench
  bit hold_low = 1'b0;
  int low_permille = 0;

  int errors = 0;
  slot_t slots[$];
  int beats = 0;
  int double_beats = 0;

  bit waiting = 1'b0;
  logic [95:0] waiting_data = '0;
  longint unsigned presented = 0;

  initial begin
    match_ready = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: edge %0d: %s", core_edge, message);
    end
  endtask

  always @(negedge clk) begin
    if (!checking) begin
      waiting = 1'b0;
    end else begin
      if (snap_valid) begin
        if (!waiting) begin
          presented = core_edge - 1;
        end else if (snap_data != waiting_data) begin
          fail($sformatf("match_data changed from %h to %h while match_ready was low", waiting_data, snap_data));
        end
        if (!snap_data[47]) begin
          fail($sformatf("match beat %h without slot 0", snap_data));
        end
        if (!snap_data[95] && snap_data[95:48] != '0) begin
          fail($sformatf("invalid slot 1 is not zero in match beat %h", snap_data));
        end
        if (snap_ready) begin
          beats++;
          slots.push_back('{snap_data[47:0], presented, core_edge});
          if (snap_data[95]) begin
            double_beats++;
            slots.push_back('{snap_data[95:48], presented, core_edge});
          end
        end
      end
      waiting = snap_valid && !snap_ready;
      waiting_data = snap_data;
    end

    if (hold_low) begin
      match_ready = 1'b0;
    end else if (low_permille > 0) begin
      match_ready = $urandom_range(999) >= low_permille;
    end else begin
      match_ready = 1'b1;
    end
  end

endmodule
