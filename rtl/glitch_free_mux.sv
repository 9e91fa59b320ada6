// ============================================================================
// glitch_free_mux.sv  Glitch-free two-input clock multiplexer
// ============================================================================

module glitch_free_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clear_a_n,
  input  logic clear_b_n,
  input  logic select,
  output logic clk_out
);

  logic request_a;
  logic request_b;
  logic enable_a;
  logic enable_b;
  logic closing_a;
  logic closing_b;
  logic busy_a;
  logic busy_b;
  logic gated_a;
  logic gated_b;

  // Break before make
  // A side counts as busy until one edge after its enable falls. Its gate has
  // closed by then, so the other side never opens while this output is high.
  assign busy_a    = enable_a | closing_a;
  assign busy_b    = enable_b | closing_b;
  assign request_a = ~select & ~busy_b;
  assign request_b = select & ~busy_a;

  // Enable synchronizers
  sync_2ff u_sync_a (
    .clk     (clk_a),
    .clear_n (clear_a_n),
    .d       (request_a),
    .q       (enable_a)
  );

  sync_2ff u_sync_b (
    .clk     (clk_b),
    .clear_n (clear_b_n),
    .d       (request_b),
    .q       (enable_b)
  );

  clear_flop u_closing_a (
    .clk     (clk_a),
    .clear_n (clear_a_n),
    .d       (enable_a),
    .q       (closing_a)
  );

  clear_flop u_closing_b (
    .clk     (clk_b),
    .clear_n (clear_b_n),
    .d       (enable_b),
    .q       (closing_b)
  );

  // Gates and output
  // The test pins stay low, so scan_en never opens a side of the multiplexer.
  clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (enable_a),
    .test_enable (1'b0),
    .gated_clk   (gated_a)
  );

  clock_gate u_gate_b (
    .clk         (clk_b),
    .enable      (enable_b),
    .test_enable (1'b0),
    .gated_clk   (gated_b)
  );

  clock_or u_or (
    .clk_a   (gated_a),
    .clk_b   (gated_b),
    .clk_out (clk_out)
  );

endmodule
