// ============================================================================
// glitch_free_mux_tb.sv  Glitch-free clock mux, ten asynchronous switches
// ============================================================================

`timescale 1ns/1ps

module glitch_free_mux_tb;

  localparam realtime MIN_PHASE = 0.625;
  localparam realtime HALF_A    = 0.625;
  localparam realtime HALF_B    = 1.0;
  localparam realtime SETTLE    = 0.001;
  localparam int      SWITCHES  = 10;

  logic clk_a;
  logic clk_b;
  logic run_a;
  logic run_b;
  logic clear_a_n;
  logic clear_b_n;
  logic select;
  logic clk_out;

  int passed;
  int failed;
  int offset_a_ps;
  int offset_b_ps;
  int seed;
  bit armed;

  realtime last_change;
  realtime rise_a;
  realtime rise_b;
  realtime fall_a;
  realtime fall_b;

  // Switch bookkeeping
  bit      switching;
  bit      new_seen;
  int      old_edges;
  int      new_rises_in_gap;
  int      new_edges;
  int      new_source_rises;
  bit      await_old;
  logic    from_select;

  glitch_free_mux dut (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .clear_a_n (clear_a_n),
    .clear_b_n (clear_b_n),
    .select    (select),
    .clk_out   (clk_out)
  );

  // Checks
  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // Source clocks
  // A stopped clock finishes its high phase and stays low on its own grid.
  initial begin
    clk_a = 1'b0;
    if (!$value$plusargs("offset_a_ps=%d", offset_a_ps)) offset_a_ps = 113;
    #(offset_a_ps * 1ps);
    forever begin
      #(HALF_A);
      if (run_a || clk_a) begin
        clk_a = ~clk_a;
      end
    end
  end

  initial begin
    clk_b = 1'b0;
    if (!$value$plusargs("offset_b_ps=%d", offset_b_ps)) offset_b_ps = 379;
    #(offset_b_ps * 1ps);
    forever begin
      #(HALF_B);
      if (run_b || clk_b) begin
        clk_b = ~clk_b;
      end
    end
  end

  always @(posedge clk_a) rise_a = $realtime;
  always @(posedge clk_b) rise_b = $realtime;
  always @(negedge clk_a) fall_a = $realtime;
  always @(negedge clk_b) fall_b = $realtime;

  // Phase widths
  always @(clk_out) begin
    if (armed && ($realtime - last_change) < MIN_PHASE - SETTLE) begin
      check(1'b0, $sformatf("phase of %0.3f ns at the output", $realtime - last_change));
    end
    last_change = $realtime;
  end

  // Pulse sources
  // Every output pulse must be a whole pulse of one source.
  always @(posedge clk_out) begin
    realtime edge_time;
    logic    source;
    edge_time = $realtime;
    #(SETTLE);
    if (armed) begin
      check(rise_a == edge_time || rise_b == edge_time, "output rise without a source rise");
      source = (rise_b == edge_time);
      if (switching && !new_seen) begin
        if (source == from_select) begin
          old_edges++;
          await_old = 1'b1;
        end else begin
          new_seen = 1'b1;
          check(old_edges == 2, $sformatf("%0d old edges after the select change, expected 2", old_edges));
          check(new_rises_in_gap >= 3 && new_rises_in_gap <= 4,
                $sformatf("first new edge is new rise %0d after the closing old edge", new_rises_in_gap));
        end
      end else if (switching) begin
        check(source != from_select, "old source after the first new edge");
        new_edges++;
      end
    end
  end

  always @(negedge clk_out) begin
    realtime edge_time;
    edge_time = $realtime;
    #(SETTLE);
    if (armed) begin
      check(fall_a == edge_time || fall_b == edge_time, "output fall without a source fall");
    end
  end

  // New source rises during a switch, counted from the first old rise that
  // no longer reaches the output
  always @(posedge clk_a) begin
    if (switching && from_select == 1'b0 && await_old) begin
      await_old        = 1'b0;
      new_rises_in_gap = 0;
    end
    if (switching && from_select == 1'b1) begin
      if (!new_seen) begin
        new_rises_in_gap++;
      end else begin
        new_source_rises++;
      end
    end
  end

  always @(posedge clk_b) begin
    if (switching && from_select == 1'b1 && await_old) begin
      await_old        = 1'b0;
      new_rises_in_gap = 0;
    end
    if (switching && from_select == 1'b0) begin
      if (!new_seen) begin
        new_rises_in_gap++;
      end else begin
        new_source_rises++;
      end
    end
  end

  // Switch with the new source checked for lost pulses
  // The change is moved off every source edge, to keep the sampling edge
  // free of races in a simulation without delays.
  task automatic switch_to(input logic target, input realtime dwell);
    longint now_ps;
    #(dwell);
    now_ps = longint'($realtime * 1000.0 + 0.5);
    while ((now_ps - offset_a_ps) % 625 == 0 || (now_ps - offset_b_ps) % 1000 == 0) begin
      #1ps;
      now_ps++;
    end
    if (switching) begin
      check(new_seen, "no edge of the new source before the next switch");
      check(new_source_rises == new_edges,
            $sformatf("%0d new source rises gave %0d output edges", new_source_rises, new_edges));
    end
    from_select      = select;
    switching        = 1'b1;
    new_seen         = 1'b0;
    old_edges        = 0;
    await_old        = 1'b0;
    new_rises_in_gap = 0;
    new_edges        = 0;
    new_source_rises = 0;
    select           = target;
  endtask

  // Count output rises in a window
  task automatic count_rises(input realtime window, output int rises);
    realtime stop_time;
    rises     = 0;
    stop_time = $realtime + window;
    while ($realtime < stop_time) begin
      @(posedge clk_out or posedge clk_a or posedge clk_b);
      if (clk_out && $realtime < stop_time) begin
        rises++;
        @(negedge clk_out);
      end
    end
  endtask

  initial begin
    int      rises;
    int      draw;
    realtime dwell;

    passed      = 0;
    failed      = 0;
    armed       = 1'b0;
    switching   = 1'b0;
    last_change = 0.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 7;
    run_a     = 1'b1;
    run_b     = 1'b1;
    clear_a_n = 1'b0;
    clear_b_n = 1'b0;
    select    = 1'b0;

    // Cleared: both gates closed
    #3.3;
    armed = 1'b1;
    count_rises(20.0, rises);
    check(rises == 0, $sformatf("%0d output edges while cleared", rises));

    // First selection with the other clock stopped
    select = 1'b1;
    run_a  = 1'b0;
    #7.77;
    clear_a_n = 1'b1;
    clear_b_n = 1'b1;
    count_rises(20.0, rises);
    check(rises >= 8, $sformatf("%0d edges of clk_b alone after release", rises));
    clear_a_n = 1'b0;
    clear_b_n = 1'b0;
    #10.0;
    run_a  = 1'b1;
    run_b  = 1'b0;
    select = 1'b0;
    #7.31;
    clear_a_n = 1'b1;
    clear_b_n = 1'b1;
    count_rises(20.0, rises);
    check(rises >= 14, $sformatf("%0d edges of clk_a alone after release", rises));
    run_b = 1'b1;
    #20.0;

    // Asynchronous switches
    for (int index = 0; index < SWITCHES; index++) begin
      draw  = seed * 7919 + index * 104729;
      dwell = 30.0 + ($urandom(draw) % 40000) * 0.001;
      switch_to(~select, dwell);
    end
    #40.0;
    check(new_seen, "no edge of the new source after the last switch");
    check(new_source_rises == new_edges,
          $sformatf("%0d new source rises gave %0d output edges", new_source_rises, new_edges));

    $display("glitch_free_mux_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 30) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
