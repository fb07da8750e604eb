`timescale 1ns/1ps

module dde_dix_partner (
  input  logic            clk,
  input  longint unsigned core_edge,
  input  logic            checking,
  input  logic            rst_n,
  input  logic            snap_rst_n,
  input  logic            snap_valid,
  input  logic [63:0]     snap_data,
  input  logic            snap_credit,
  input  logic            snap_ready,
  input  logic            live_ready,
  output logic            dix_credit
);

  typedef struct packed {
    logic [63:0]     data;
    longint unsigned taken;
  } flit_t;

  // set by the bench before traffic
  int buffers = 32;
  int hold_min = 2;
  int hold_max = 2;
  bit credit_while_not_ready = 1'b0;

  int errors = 0;
  flit_t flits[$];
  int flits_total = 0;

  int engine_credits = 0;
  int initial_left = 0;
  int freed = 0;
  longint unsigned release_edge[$];
  longint unsigned last_release = 0;
  int peak_held = 0;
  bit ready_fell = 1'b0;

  initial begin
    dix_credit = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: edge %0d: %s", core_edge, message);
    end
  endtask

  function automatic bit idle_full();
    return engine_credits == buffers && release_edge.size() == 0 && freed == 0 && initial_left == 0;
  endfunction

  // The partner resets its end of the link with rst_n and then owes the
  // engine one credit for every buffer. It returns them only after dix_ready
  // has fallen, because after a short reset dix_ready can still be high from
  // before, and credits counted then would be cleared by the engine.
  always @(negedge clk) begin
    longint unsigned hold;

    if (!snap_ready) begin
      ready_fell = 1'b1;
    end
    if (!snap_rst_n) begin
      ready_fell = !snap_ready;
      release_edge.delete();
      freed = 0;
      initial_left = buffers;
      engine_credits = 0;
      last_release = 0;
    end else if (checking) begin
      if (snap_valid) begin
        if (engine_credits == 0) begin
          fail("dix_valid without a credit");
        end else begin
          engine_credits--;
        end
        if (release_edge.size() >= buffers) begin
          fail($sformatf("partner holds %0d flits in %0d buffers", release_edge.size() + 1, buffers));
        end
        hold = core_edge + longint'($urandom_range(hold_max, hold_min));
        if (hold > last_release) begin
          last_release = hold;
        end
        release_edge.push_back(last_release);
        if (release_edge.size() > peak_held) begin
          peak_held = release_edge.size();
        end
        flits.push_back('{snap_data, core_edge});
        flits_total++;
      end
      if (snap_credit && snap_ready) begin
        engine_credits++;
        if (initial_left > 0) begin
          initial_left--;
        end else if (freed > 0) begin
          freed--;
        end else begin
          fail("credit counted that the partner did not owe");
        end
      end
      while (release_edge.size() > 0 && release_edge[0] <= core_edge) begin
        void'(release_edge.pop_front());
        freed++;
      end
    end

    if (live_ready) begin
      dix_credit = rst_n && ready_fell && initial_left + freed > 0;
    end else begin
      dix_credit = credit_while_not_ready;
    end
  end

endmodule
