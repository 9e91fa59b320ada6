// ============================================================================
// tb_recursion.sv  Forward and backward steps against the model, both slots
// ============================================================================

module tb_recursion;
  import bcjr_pkg::*;

  parameter int STATES = 8;

  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #1 clk = ~clk;

  logic [239:0] cycles_in [MAX_CYCLES];
  logic [383:0] expected [1024];
  logic [63:0]  meta [3];
  int           cycle_count;
  string        dir;
  int           errors = 0;
  int           checked_forward = 0;
  int           checked_backward = 0;

  // ==========================================================================
  // Units under test, fed as the fetch stage would
  // ==========================================================================

  op_t                 op_in;
  logic [15:0]         sample_fwd;
  logic [15:0]         apriori_fwd;
  logic [15:0]         sample_bwd;
  logic [15:0]         apriori_bwd;
  logic [3:0][1:0]     decisions;
  logic [STATES*8-1:0] tails;
  slot_ctx_t [1:0]     ctx;
  slot_ctx_t           ctx_step;

  bcjr_fwd #(.STATES(STATES)) u_fwd (
    .clk (clk), .rst_n (rst_n), .op_in (op_in), .sample (sample_fwd), .apriori (apriori_fwd), .ctx (ctx),
    .store_wr_en (), .store_wr_addr (), .store_wr_data (), .partner_rd_en (), .partner_rd_addr (),
    .llr_load (), .llr_op (), .llr_apriori (), .llr_metric (), .llr_offset ()
  );

  bcjr_bwd #(.STATES(STATES)) u_bwd (
    .clk (clk), .rst_n (rst_n), .op_in (op_in), .sample (sample_bwd), .apriori (apriori_bwd),
    .decisions (decisions), .tails (tails), .ctx (ctx), .ctx_step (ctx_step),
    .store_wr_en (), .store_wr_addr (), .store_wr_data (), .partner_rd_en (), .partner_rd_addr (),
    .llr_load (), .llr_op (), .llr_apriori (), .llr_metric ()
  );

  // Slot contexts from the parameter words, as the schedule computes them
  for (genvar slot = 0; slot < 2; slot++) begin : g_ctx
    always_comb begin
      logic signed [12:0] total;
      int msb;
      total = '0;
      msb = 0;
      for (int tap = 0; tap < 6; tap++) begin
        ctx[slot].taps[tap]   = meta[1 + slot][8 * tap +: 8];
        ctx[slot].triple[tap] = 10'($signed(meta[1 + slot][8 * tap +: 8]) * 3);
        total = total + 13'($signed(meta[1 + slot][8 * tap +: 8]));
      end
      ctx[slot].base = 13'(total * 3);
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (meta[1 + slot][48 + bit_index]) msb = bit_index;
      end
      ctx[slot].shift  = (msb >= 11) ? 3'd7 : ((msb < 4) ? 3'd0 : 3'(msb - 4));
      ctx[slot].buffer = 2'(slot);
    end
  end

  // ==========================================================================
  // Drive and check
  // ==========================================================================

  int step_count [2][2];

  always_ff @(posedge clk) begin
    logic [239:0] line;
    if (rst_n) begin
      line        = (cycle < cycle_count) ? cycles_in[cycle] : '0;
      op_in       <= line[15:0];
      ctx_step    <= ctx[line[13]];
      sample_fwd  <= line[31:16];
      apriori_fwd <= line[47:32];
      sample_bwd  <= line[63:48];
      apriori_bwd <= line[79:64];
      decisions   <= line[87:80];
      tails       <= line[88 +: STATES * 8];
      cycle       <= cycle + 1;
    end else begin
      op_in <= '0;
    end
  end

  // Forward state of step n at stage one
  always_ff @(posedge clk) begin
    if (u_fwd.op6.valid && u_fwd.op6.busy) begin
      int slot;
      int n;
      logic [383:0] want;
      slot = int'(u_fwd.op6.slot);
      n    = step_count[0][slot];
      want = expected[512 * slot + n];
      for (int state = 0; state < STATES; state++) begin
        if (u_fwd.alpha[state] !== want[8 * state +: 8] || u_fwd.tail[state] !== want[128 + 8 * state +: 8]) begin
          if (errors < 10) $display("ERROR forward slot %0d step %0d state %0d: alpha %0d tail %02h, want %0d %02h", slot, n, state, u_fwd.alpha[state], u_fwd.tail[state], want[8 * state +: 8], want[128 + 8 * state +: 8]);
          errors <= errors + 1;
        end
      end
      checked_forward <= checked_forward + 1;
      step_count[0][slot] <= n + 1;
    end
  end

  // Backward state beta_{n+1} at stage one
  always_ff @(posedge clk) begin
    if (u_bwd.op6.valid && u_bwd.op6.busy) begin
      int slot;
      int k;
      logic [383:0] want;
      slot = int'(u_bwd.op6.slot);
      k    = step_count[1][slot];
      want = expected[512 * slot + k];
      for (int state = 0; state < STATES; state++) begin
        if (u_bwd.beta[state] !== want[256 + 8 * state +: 8]) begin
          if (errors < 10) $display("ERROR backward slot %0d step %0d state %0d: beta %0d, want %0d", slot, 511 - k, state, u_bwd.beta[state], want[256 + 8 * state +: 8]);
          errors <= errors + 1;
        end
      end
      checked_backward <= checked_backward + 1;
      step_count[1][slot] <= k + 1;
    end
  end

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = "build/bcjr/cases/recursion";
    $readmemh({dir, "/cycles.hex"}, cycles_in);
    $readmemh({dir, "/expected.hex"}, expected);
    $readmemh({dir, "/meta.hex"}, meta);
    cycle_count = int'(meta[0]);
    step_count = '{'{0, 0}, '{0, 0}};
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (cycle >= cycle_count);
    repeat (10) @(posedge clk);
    if (checked_forward != 2 * 512 || checked_backward != 2 * 512) begin
      $display("ERROR: %0d and %0d of %0d steps checked", checked_forward, checked_backward, 2 * 512);
      errors = errors + 1;
    end
    $display("FIGURE steps %0d", checked_forward + checked_backward);
    $display("RESULT %s errors %0d", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
