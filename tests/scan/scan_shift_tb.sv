// ============================================================================
// scan_shift_tb.sv  Shift test of the placed scan chains
// ============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                clk_wide = 1'b0;
  logic                clk_narrow = 1'b0;
  logic                clk_scan = 1'b0;
  logic                rate_sel;
  logic                test_mode;
  logic                rst_n;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;
  logic [63:0]         xf_spec_in_data;
  logic                xf_spec_in_valid;
  wire                 xf_spec_in_ready;
  wire  [63:0]         xf_spec_out_data;
  wire                 xf_spec_out_valid;
  logic                xf_spec_out_ready;
  logic [47:0]         xf_time_data;
  logic                xf_time_valid;
  wire                 xf_time_ready;
  wire  [41:0]         dec_ext_data;
  wire                 dec_ext_valid;
  logic                dec_ext_credit;
  logic [32:0]         dec_apr_data;
  logic                dec_apr_valid;
  wire                 dec_apr_credit;

  flint_det dut (
    .clk_wide          (clk_wide),
    .clk_narrow        (clk_narrow),
    .clk_scan          (clk_scan),
    .rate_sel          (rate_sel),
    .test_mode         (test_mode),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .xf_spec_in_data   (xf_spec_in_data),
    .xf_spec_in_valid  (xf_spec_in_valid),
    .xf_spec_in_ready  (xf_spec_in_ready),
    .xf_spec_out_data  (xf_spec_out_data),
    .xf_spec_out_valid (xf_spec_out_valid),
    .xf_spec_out_ready (xf_spec_out_ready),
    .xf_time_data      (xf_time_data),
    .xf_time_valid     (xf_time_valid),
    .xf_time_ready     (xf_time_ready),
    .dec_ext_data      (dec_ext_data),
    .dec_ext_valid     (dec_ext_valid),
    .dec_ext_credit    (dec_ext_credit),
    .dec_apr_data      (dec_apr_data),
    .dec_apr_valid     (dec_apr_valid),
    .dec_apr_credit    (dec_apr_credit)
  );

  // ==========================================================================
  // Chains of the netlist
  // ==========================================================================

  // Lengths, inversions and the clock pin of each chain's last flop
  wire [CHAINS-1:0] clock_probe;
  `include "scan_chains.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Offsets keep the three clocks free of common edges
  initial begin
    #413;
    forever #625 clk_wide = ~clk_wide;
  end

  initial begin
    #1291;
    forever #1000 clk_narrow = ~clk_narrow;
  end

  initial begin
    #3377;
    forever #5000 clk_scan = ~clk_scan;
  end

  // ==========================================================================
  // Edge counts over the shift
  // ==========================================================================

  bit counting = 1'b0;
  int scan_edges = 0;
  int wide_edges = 0;
  int narrow_edges = 0;
  int core_edges [CHAINS];

  always @(posedge clk_scan) if (counting) scan_edges++;
  always @(posedge clk_wide) if (counting) wide_edges++;
  always @(posedge clk_narrow) if (counting) narrow_edges++;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_probe
    initial core_edges[chain] = 0;
    always @(posedge clock_probe[chain]) if (counting) core_edges[chain]++;
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================

  logic [CYCLES-1:0] pattern [CHAINS];
  logic [CYCLES-1:0] observed [CHAINS];

  // One xorshift stream per chain, so that two chains swapped at their pins
  // do not match
  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[31];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic int chain_length(int chain);
    return int'(CHAIN_LENGTHS[chain*16 +: 16]);
  endfunction

  // The shortest delay under which the whole output stream matches the
  // pattern, times two, plus one when it matches inverted, or -1. A return
  // from inside the loops crashes Icarus, so the search runs to its end.
  function automatic int matching_delay(int chain);
    int found;
    bit match;
    found = -1;
    for (int delay = CYCLES - 17; delay > 0; delay--) begin
      for (int sense = 1; sense >= 0; sense--) begin
        match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ sense[0])) begin
            match = 1'b0;
          end
        end
        if (match) found = 2 * delay + sense;
      end
    end
    return found;
  endfunction

  int failures = 0;

  task automatic check_chain(int chain);
    int   length;
    logic invert;
    logic expected;
    logic actual;
    int   wrong;
    int   unknown;
    int   first;
    int   delay;
    string sense;
    string found;
    length = chain_length(chain);
    invert = CHAIN_INVERTS[chain];
    wrong = 0;
    unknown = 0;
    first = -1;
    sense = "not inverting";
    if (invert) sense = "inverting";
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      // Icarus reports every indexed bit of an array word as unknown, so
      // the bit is copied out first
      expected = pattern[chain][cycle - length] ^ invert;
      actual = observed[chain][cycle];
      if (actual !== expected) begin
        wrong++;
        if ($isunknown(actual)) unknown++;
        if (first < 0) first = cycle;
      end
    end
    if (length == 0) begin
      failures++;
      $display("FAIL chain %0d: no flops traced", chain);
    end else if (wrong == 0) begin
      $display("PASS chain %0d: %0d flops, %0s, %0d bits checked at scan_out", chain, length, sense,
               CYCLES - length);
    end else begin
      failures++;
      delay = matching_delay(chain);
      if (delay < 0) begin
        found = "output matches no delay of the pattern";
      end else if (delay % 2) begin
        found = $sformatf("output matches %0d flops, inverting", delay / 2);
      end else begin
        found = $sformatf("output matches %0d flops, not inverting", delay / 2);
      end
      $display("FAIL chain %0d: %0d of %0d bits wrong (%0d unknown), first at shift %0d; expected %0d flops %0s, %0s",
               chain, wrong, CYCLES - length, unknown, first, length, sense, found);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    bit started;
    bit clocks_right;
    rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    rate_sel = 1'b0;
    scan_in = '0;
    xf_spec_in_data = '0;
    xf_spec_in_valid = 1'b0;
    xf_spec_out_ready = 1'b0;
    xf_time_data = '0;
    xf_time_valid = 1'b0;
    dec_ext_credit = 1'b0;
    dec_apr_data = '0;
    dec_apr_valid = 1'b0;

    // Release and wait for the test mux
    #20000;
    rst_n = 1'b1;
    started = 1'b0;
    fork
      begin
        repeat (8) @(posedge clock_probe[0]);
        started = 1'b1;
      end
      #300000;
    join_any
    disable fork;
    if (!started) begin
      $display("FAIL clock: clk_core gave no eight edges within 300 ns of the reset release");
      $display("BENCH FAIL");
      $finish;
    end

    // Shift, sampling before each new bit
    @(negedge clk_scan);
    counting = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0) @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    counting = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end

    // Exactly one clk_core edge per clk_scan edge at every chain
    clocks_right = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (core_edges[chain] != scan_edges) clocks_right = 1'b0;
    end
    if (clocks_right && scan_edges == CYCLES - 1) begin
      $display("PASS clock: %0d clk_core edges at each chain for %0d clk_scan edges, with %0d clk_wide and %0d clk_narrow edges",
               core_edges[0], scan_edges, wide_edges, narrow_edges);
    end else begin
      failures++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (core_edges[chain] != scan_edges) begin
          $display("FAIL clock: chain %0d saw %0d clk_core edges for %0d clk_scan edges", chain,
                   core_edges[chain], scan_edges);
        end
      end
      if (scan_edges != CYCLES - 1) begin
        $display("FAIL clock: %0d clk_scan edges counted for %0d shifts", scan_edges, CYCLES - 1);
      end
    end

    $display("%0d passed, %0d failed", CHAINS + 1 - failures, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
