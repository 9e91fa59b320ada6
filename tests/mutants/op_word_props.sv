// ============================================================================
// op_word_props.sv  Detector operation word properties for formal proof
// ============================================================================

// Read by tests/mutants/prove_op_word.sh only. Every input of the detector
// is left free, so the proof covers whatever the rest of the slice drives.
module op_word_proof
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
  // Busy second-half words are valid
  // ==========================================================================

  function automatic logic well_formed(input op_t op);
    return !(op.busy && op.second) || op.valid;
  endfunction

  always_comb begin
    if (started) begin
      ctrl_next    : assert (well_formed(u_core.u_ctrl.op_next));
      ctrl_issue   : assert (well_formed(u_core.u_ctrl.op_issue));
      fetch_op2    : assert (well_formed(u_core.u_fetch.op2));
      fetch_op3    : assert (well_formed(u_core.u_fetch.op3));
      fetch_out    : assert (well_formed(u_core.u_fetch.op_out));
      forward_op5  : assert (well_formed(u_core.u_fwd.op5));
      forward_op6  : assert (well_formed(u_core.u_fwd.op6));
      forward_op7  : assert (well_formed(u_core.u_fwd.op7));
      backward_op5 : assert (well_formed(u_core.u_bwd.op5));
      backward_op6 : assert (well_formed(u_core.u_bwd.op6));
      backward_op7 : assert (well_formed(u_core.u_bwd.op7));

      // Mutant 92 forces op6.valid in this enable only
      partner_read : assert (u_core.u_fwd.partner_rd_en == (u_core.u_fwd.op6.busy && u_core.u_fwd.op6.second));
    end
  end

endmodule
