// ============================================================================
// hold_order_props.sv  Forward sample hold order properties for formal proof
// ============================================================================

// Read by tests/mutants/prove_hold_order.sh only. Every input of the
// detector is left free, so the proof covers whatever the rest of the slice
// drives. The record below is the one that hold_order_check in the bench
// keeps, and the two assertions are its two failure cases.
module hold_order_proof
  import flint_pkg::*;
  import bcjr_pkg::*;
(
  input logic              clk,
  input logic              core_rst_n,
  input logic              ports_quiet,
  input logic              eq_alloc_req,
  input param_set_t        eq_alloc_params,
  input logic              eq_filled,
  input logic [1:0]        eq_filled_index,
  input logic [5:0][63:0]  eq_rd_data,
  input logic              dec_ext_credit,
  input logic [32:0]       dec_apr_data,
  input logic              dec_apr_valid
);

  bcjr_core u_core (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .ports_quiet     (ports_quiet),
    .eq_alloc_req    (eq_alloc_req),
    .eq_alloc_params (eq_alloc_params),
    .eq_alloc_grant  (),
    .eq_alloc_index  (),
    .eq_filled       (eq_filled),
    .eq_filled_index (eq_filled_index),
    .eq_rd_ce        (),
    .eq_rd_addr      (),
    .eq_rd_data      (eq_rd_data),
    .dec_ext_data    (),
    .dec_ext_valid   (),
    .dec_ext_credit  (dec_ext_credit),
    .dec_apr_data    (dec_apr_data),
    .dec_apr_valid   (dec_apr_valid),
    .dec_apr_credit  ()
  );

  // ==========================================================================
  // Reset in the first cycle
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  // ==========================================================================
  // Hold loads
  // ==========================================================================

  op_t             op;
  logic            fresh;
  logic [1:0]      loaded;
  logic [1:0][7:0] load_step;
  logic [1:0]      load_rail;
  logic [1:0]      load_pass2;
  logic            last_slot;

  assign op    = u_core.u_fetch.op2;
  assign fresh = u_core.u_fetch.fresh2;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      loaded <= '0;
    end else if (fresh) begin
      loaded[op.slot]     <= 1'b1;
      load_step[op.slot]  <= op.step;
      load_rail[op.slot]  <= op.rail;
      load_pass2[op.slot] <= op.pass2;
      last_slot           <= op.slot;
    end
  end

  // ==========================================================================
  // Odd steps read their own even step's hold
  // ==========================================================================

  logic odd_read;

  assign odd_read = started & core_rst_n & op.valid & op.busy & op.step[0];

  always_comb begin
    if (odd_read) begin
      own_load   : assert (loaded[op.slot] && load_step[op.slot] == op.step - 8'd1 &&
                           load_rail[op.slot] == op.rail && load_pass2[op.slot] == op.pass2);
      slot_order : assert (!op.slot || last_slot);
    end
  end

endmodule
