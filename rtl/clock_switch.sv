// ============================================================================
// clock_switch.sv  Rate and test clock muxes, resets, quiet sequence
// ============================================================================

module clock_switch (
  input  logic clk_wide,
  input  logic clk_narrow,
  input  logic clk_scan,
  input  logic rst_n,
  input  logic rate_sel,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_core,
  output logic core_rst_n,
  output logic ports_quiet,
  output logic rate_now
);

  // Sequence lengths in clk_core cycles
  // Two old-clock edges always follow a select change, because the old side
  // takes the select one edge after clk_core launches it.
  localparam int DRAIN_CYCLES  = 4;
  localparam int OLD_EDGES     = 2;
  localparam int REOPEN_CYCLES = 8;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SWITCH
  } phase_t;

  logic   wide_rst_n;
  logic   narrow_rst_n;
  logic   scan_rst_n;
  logic   clk_rate;
  logic   rate_synced;
  logic   rate_next;
  logic   switch_now;
  phase_t phase;
  logic [3:0] count;

  // Source domain resets
  reset_sync u_wide_reset (
    .clk        (clk_wide),
    .rst_n      (rst_n),
    .rst_sync_n (wide_rst_n)
  );

  reset_sync u_narrow_reset (
    .clk        (clk_narrow),
    .rst_n      (rst_n),
    .rst_sync_n (narrow_rst_n)
  );

  reset_sync u_scan_reset (
    .clk        (clk_scan),
    .rst_n      (rst_n),
    .rst_sync_n (scan_rst_n)
  );

  // Rate mux
  glitch_free_mux u_rate_mux (
    .clk_a     (clk_wide),
    .clk_b     (clk_narrow),
    .clear_a_n (wide_rst_n),
    .clear_b_n (narrow_rst_n),
    .select    (rate_now),
    .clk_out   (clk_rate)
  );

  // Test mux
  // The clk_rate side is cleared by rst_n itself. clk_rate has no edge until
  // four source edges after rst_n rises, so its release is free of hazards.
  glitch_free_mux u_test_mux (
    .clk_a     (clk_rate),
    .clk_b     (clk_scan),
    .clear_a_n (rst_n),
    .clear_b_n (scan_rst_n),
    .select    (test_mode),
    .clk_out   (clk_core)
  );

  // Core reset
  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_n)
  );

  // Rate request
  // Cleared by rst_n for the same reason as the clk_rate side of the test mux.
  sync_2ff u_rate_sync (
    .clk     (clk_core),
    .clear_n (rst_n),
    .d       (rate_sel),
    .q       (rate_synced)
  );

  // Rate mux select
  // rate_now follows rate_sel while rst_n is low, so the first selection
  // needs no clk_core edge. It holds during shift, and in the two reset edges
  // where the sequence state may still be that of an interrupted switch.
  assign switch_now = (phase == DRAIN) && (count == 4'(DRAIN_CYCLES - 1));
  assign rate_next  = (switch_now && core_rst_n && !scan_en) ? rate_synced : rate_now;

  load_flop u_rate_now (
    .clk        (clk_core),
    .load_n     (rst_n),
    .load_value (rate_sel),
    .d          (rate_next),
    .q          (rate_now)
  );

  // Quiet sequence
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      phase       <= IDLE;
      count       <= '0;
      ports_quiet <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (rate_synced != rate_now) begin
            phase       <= DRAIN;
            count       <= '0;
            ports_quiet <= 1'b1;
          end
        end

        DRAIN: begin
          if (switch_now) begin
            phase <= SWITCH;
            count <= '0;
          end else begin
            count <= count + 4'd1;
          end
        end

        default: begin
          if (count == 4'(OLD_EDGES + REOPEN_CYCLES - 1)) begin
            phase       <= IDLE;
            count       <= '0;
            ports_quiet <= 1'b0;
          end else begin
            count <= count + 4'd1;
          end
        end
      endcase
    end
  end

endmodule
