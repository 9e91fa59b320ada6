// ============================================================================
// schedule_checks.sv  Detector schedule assertions for the RTL bench
// ============================================================================

// Built only by tests/mutants/run_schedule_checks.py, which defines
// SCHEDULE_CHECKS and adds this file ahead of the bench. Sign-off's bench
// may not reach inside the design, and its design check counts a bind as
// doing so. The netlists of gatesim and the mutants hold no bcjr_fetch or
// bcjr_fwd either. Plain if tests are used, not assert statements, so that
// no --assert option is needed.

package schedule_checks;

  int unsigned     hold_units;
  longint unsigned hold_cycles;
  longint unsigned hold_reads [2];

  int unsigned     word_units;
  longint unsigned word_cycles;
  longint unsigned partner_reads;
  longint unsigned prefetch_words;

  function automatic bit report();
    $display("SCHEDULE hold order: %0d unit, %0d cycles, odd steps checked %0d in slot 0, %0d in slot 1",
             hold_units, hold_cycles, hold_reads[0], hold_reads[1]);
    $display("SCHEDULE operation words: %0d unit, %0d cycles, second-half reads %0d, prefetch words %0d",
             word_units, word_cycles, partner_reads, prefetch_words);
    return hold_units == 1 && word_units == 1 && hold_reads[0] > 0 && hold_reads[1] > 0 &&
           partner_reads > 0 && prefetch_words > 0;
  endfunction

endpackage

// ============================================================================
// Forward sample holds
// ============================================================================

// An odd step takes its forward sample from the hold that its slot's even
// step loaded. Slot 1's odd step also needs that no even step of slot 0 has
// written any hold since, because the order slot 0, slot 1 per step is what
// keeps a write to the wrong slot's hold from being read.
module hold_order_check
  import bcjr_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input op_t  op,
  input logic fresh
);

  bit              armed = 1'b0;
  logic [1:0]      loaded;
  logic [1:0][7:0] load_step;
  logic [1:0]      load_rail;
  logic [1:0]      load_pass2;
  logic            last_slot;

  initial schedule_checks::hold_units++;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed  <= 1'b1;
      loaded <= '0;
    end else if (armed) begin
      schedule_checks::hold_cycles++;

      if (op.valid & op.busy & op.step[0]) begin
        schedule_checks::hold_reads[op.slot]++;
        if (!loaded[op.slot] || load_step[op.slot] != op.step - 8'd1 ||
            load_rail[op.slot] != op.rail || load_pass2[op.slot] != op.pass2) begin
          $display("BENCH FAIL: schedule: slot %0d step %0d rail %0d reads a forward hold that its step %0d did not load (%m)",
                   op.slot, op.step, op.rail, op.step - 8'd1);
          $finish;
        end else if (op.slot && !last_slot) begin
          $display("BENCH FAIL: schedule: an even step of slot 0 wrote the holds between steps %0d and %0d of slot 1 (%m)",
                   op.step - 8'd1, op.step);
          $finish;
        end
      end

      if (fresh) begin
        loaded[op.slot]     <= 1'b1;
        load_step[op.slot]  <= op.step;
        load_rail[op.slot]  <= op.rail;
        load_pass2[op.slot] <= op.pass2;
        last_slot           <= op.slot;
      end
    end
  end

endmodule

// ============================================================================
// Operation words
// ============================================================================

// A word that is busy and in its second half must be a valid step. The
// controller makes only steps valid, prefetches in the first half and the
// idle word not busy.
module op_word_check
  import bcjr_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input op_t  op
);

  bit armed = 1'b0;

  initial schedule_checks::word_units++;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else if (armed) begin
      schedule_checks::word_cycles++;
      if (op.busy & op.second) begin
        schedule_checks::partner_reads++;
      end
      if (op.busy & ~op.valid) begin
        schedule_checks::prefetch_words++;
      end
      if (op.busy & op.second & ~op.valid) begin
        $display("BENCH FAIL: schedule: busy second-half word of slot %0d step %0d is not valid (%m)",
                 op.slot, op.step);
        $finish;
      end
    end
  end

endmodule

bind bcjr_fetch hold_order_check u_hold_order_check (
  .clk   (clk),
  .rst_n (rst_n),
  .op    (op2),
  .fresh (fresh2)
);

bind bcjr_fwd op_word_check u_op_word_check (
  .clk   (clk),
  .rst_n (rst_n),
  .op    (op6)
);
