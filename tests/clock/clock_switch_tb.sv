// ============================================================================
// clock_switch_tb.sv  Clock switch: rate switches, shift, resets, X check
// ============================================================================

`timescale 1ns/1ps

module clock_switch_tb;

  // Figures under test
  localparam realtime MIN_PHASE      = 0.625;
  localparam realtime RESET_MIN      = 1.0;
  localparam realtime SETTLE         = 0.001;
  localparam int      QUIET_EARLY    = 3;
  localparam int      QUIET_LATE     = 4;
  localparam int      DRAIN_CYCLES   = 4;
  localparam int      OLD_EDGES      = 2;
  localparam int      REOPEN_CYCLES  = 8;
  localparam int      RATE_FIRST     = 7;
  localparam int      SCAN_FIRST     = 5;
  localparam int      SWITCHES       = 10;

  localparam realtime HALF_WIDE   = 0.625;
  localparam realtime HALF_NARROW = 1.0;
  localparam realtime HALF_SCAN   = 5.0;

  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_WIDE,
    SOURCE_NARROW,
    SOURCE_SCAN
  } source_t;

  typedef enum logic [2:0] {
    TRACK_OFF,
    TRACK_QUIET,
    TRACK_SELECT,
    TRACK_OLD,
    TRACK_NEW,
    TRACK_DONE
  } track_t;

  logic clk_wide;
  logic clk_narrow;
  logic clk_scan;
  logic run_wide;
  logic run_narrow;
  logic run_scan;
  logic rst_n;
  logic rate_sel;
  logic test_mode;
  logic scan_en;
  logic clk_core;
  logic core_rst_n;
  logic ports_quiet;
  logic rate_now;

  int    passed;
  int    failed;
  int    seed;
  int    offset_wide_ps;
  int    offset_narrow_ps;
  int    offset_scan_ps;
  string test;
  bit    armed;

  realtime last_change;
  realtime rise_wide;
  realtime rise_narrow;
  realtime rise_scan;
  realtime fall_wide;
  realtime fall_narrow;
  realtime fall_scan;

  // Edge counts since the last rst_n rise
  int wide_count;
  int narrow_count;
  int scan_count;
  int core_count;
  int rate_count;
  int wide_release;
  int narrow_release;
  int scan_release;
  int core_release;
  int first_core_source_count;

  // Switch tracking
  track_t  track;
  source_t old_source;
  source_t new_source;
  source_t expect_source;
  int      edge_index;
  int      quiet_edge;
  int      old_after;
  int      gap_rises;
  int      new_index;
  bit      await_old;
  int      switches_done;

  clock_switch dut (
    .clk_wide    (clk_wide),
    .clk_narrow  (clk_narrow),
    .clk_scan    (clk_scan),
    .rst_n       (rst_n),
    .rate_sel    (rate_sel),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .ports_quiet (ports_quiet),
    .rate_now    (rate_now)
  );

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
    clk_wide = 1'b0;
    if (!$value$plusargs("offset_wide_ps=%d", offset_wide_ps)) offset_wide_ps = 113;
    #(offset_wide_ps * 1ps);
    forever begin
      #(HALF_WIDE);
      if (run_wide || clk_wide) clk_wide = ~clk_wide;
    end
  end

  initial begin
    clk_narrow = 1'b0;
    if (!$value$plusargs("offset_narrow_ps=%d", offset_narrow_ps)) offset_narrow_ps = 379;
    #(offset_narrow_ps * 1ps);
    forever begin
      #(HALF_NARROW);
      if (run_narrow || clk_narrow) clk_narrow = ~clk_narrow;
    end
  end

  initial begin
    clk_scan = 1'b0;
    if (!$value$plusargs("offset_scan_ps=%d", offset_scan_ps)) offset_scan_ps = 4567;
    #(offset_scan_ps * 1ps);
    forever begin
      #(HALF_SCAN);
      if (run_scan || clk_scan) clk_scan = ~clk_scan;
    end
  end

  always @(posedge clk_wide) begin
    rise_wide = $realtime;
    wide_count++;
  end

  always @(posedge clk_narrow) begin
    rise_narrow = $realtime;
    narrow_count++;
  end

  always @(posedge clk_scan) begin
    rise_scan = $realtime;
    scan_count++;
  end

  always @(posedge dut.clk_rate) rate_count++;

  always @(negedge clk_wide) fall_wide = $realtime;
  always @(negedge clk_narrow) fall_narrow = $realtime;
  always @(negedge clk_scan) fall_scan = $realtime;

  // Reset releases, counted in edges of each clock
  always @(posedge dut.wide_rst_n) wide_release = wide_count;
  always @(posedge dut.narrow_rst_n) narrow_release = narrow_count;
  always @(posedge dut.scan_rst_n) scan_release = scan_count;
  always @(posedge core_rst_n) core_release = core_count;

  // Phase widths at clk_core
  always @(clk_core) begin
    if (armed && ($realtime - last_change) < MIN_PHASE - SETTLE) begin
      check(1'b0, $sformatf("phase of %0.3f ns at clk_core", $realtime - last_change));
    end
    last_change = $realtime;
  end

  function automatic source_t rise_source(input realtime edge_time);
    if (rise_wide == edge_time) return SOURCE_WIDE;
    if (rise_narrow == edge_time) return SOURCE_NARROW;
    if (rise_scan == edge_time) return SOURCE_SCAN;
    return SOURCE_NONE;
  endfunction

  function automatic source_t rate_source(input logic rate);
    if (rate) return SOURCE_NARROW;
    return SOURCE_WIDE;
  endfunction

  // Falling edges are whole source pulses
  always @(negedge clk_core) begin
    realtime edge_time;
    edge_time = $realtime;
    #(SETTLE);
    if (armed) begin
      check(fall_wide == edge_time || fall_narrow == edge_time || fall_scan == edge_time,
            "clk_core falls without a source fall");
    end
  end

  // Rising edges: source and switch sequence
  always @(posedge clk_core) begin
    realtime edge_time;
    logic    quiet_before;
    logic    rate_before;
    source_t source;
    edge_time    = $realtime;
    quiet_before = ports_quiet;
    rate_before  = rate_now;
    core_count++;
    #(SETTLE);
    source = rise_source(edge_time);
    if (core_count == 1) first_core_source_count = (source == SOURCE_SCAN) ? scan_count :
                                                   (source == SOURCE_NARROW) ? narrow_count : wide_count;
    if (armed) begin
      check(source != SOURCE_NONE, "clk_core rises without a source rise");
      if (expect_source != SOURCE_NONE && track == TRACK_OFF) begin
        check(source == expect_source, $sformatf("clk_core edge from source %0d, expected %0d", source, expect_source));
      end
    end
    if (track != TRACK_OFF) begin
      edge_index++;
      case (track)
        TRACK_QUIET: begin
          check(source == old_source, "new source before the select change");
          if (ports_quiet && !quiet_before) begin
            quiet_edge = edge_index;
            check(quiet_edge >= QUIET_EARLY && quiet_edge <= QUIET_LATE,
                  $sformatf("ports_quiet rose at edge %0d after rate_sel", quiet_edge));
            track = TRACK_SELECT;
          end
          check(rate_now == rate_before, "select changed before ports_quiet");
        end
        TRACK_SELECT: begin
          check(source == old_source, "new source before the select change");
          check(ports_quiet, "ports_quiet fell before the switch");
          if (rate_now != rate_before) begin
            check(edge_index == quiet_edge + DRAIN_CYCLES,
                  $sformatf("select changed %0d edges after ports_quiet", edge_index - quiet_edge));
            old_after = 0;
            gap_rises = 0;
            await_old = 1'b0;
            track     = TRACK_OLD;
          end
        end
        TRACK_OLD: begin
          check(ports_quiet, "ports_quiet fell during the clock gap");
          if (source == old_source) begin
            old_after++;
            await_old = 1'b1;
          end else begin
            check(source == new_source, "clk_core edge from a third source");
            check(old_after == OLD_EDGES, $sformatf("%0d old edges after the select change", old_after));
            check(gap_rises >= 3 && gap_rises <= 4,
                  $sformatf("first new edge is new-clock rise %0d after the closing old edge", gap_rises));
            new_index = 1;
            track     = TRACK_NEW;
          end
        end
        TRACK_NEW: begin
          check(source == new_source, "old source after the first new edge");
          new_index++;
          if (quiet_before && !ports_quiet) begin
            check(new_index == REOPEN_CYCLES, $sformatf("ports_quiet fell at new edge %0d", new_index));
            track = TRACK_DONE;
          end else begin
            check(ports_quiet && new_index < REOPEN_CYCLES, $sformatf("ports_quiet still high at new edge %0d", new_index));
          end
        end
        default: begin
          check(source == new_source, "old source after the switch");
          check(!ports_quiet, "ports_quiet rose again");
        end
      endcase
    end
  end

  // New-clock rises in the gap, counted from the first old rise that no
  // longer reaches clk_core, when the old side's second enable flop falls
  always @(posedge clk_wide) begin
    if (track == TRACK_OLD && old_source == SOURCE_WIDE && await_old) begin
      await_old = 1'b0;
      gap_rises = 0;
    end
    if (track == TRACK_OLD && new_source == SOURCE_WIDE) gap_rises++;
  end

  always @(posedge clk_narrow) begin
    if (track == TRACK_OLD && old_source == SOURCE_NARROW && await_old) begin
      await_old = 1'b0;
      gap_rises = 0;
    end
    if (track == TRACK_OLD && new_source == SOURCE_NARROW) gap_rises++;
  end

  // Asynchronous inputs change off every source edge, so that a simulation
  // without delays has no race at the sampling edge.
  function automatic bit on_edge(input longint now_ps);
    return ((now_ps - offset_wide_ps) % 625 == 0) ||
           ((now_ps - offset_narrow_ps) % 1000 == 0) ||
           ((now_ps - offset_scan_ps) % 5000 == 0);
  endfunction

  task automatic wait_clean(input realtime hold);
    longint now_ps;
    longint hold_ps;
    now_ps  = longint'($realtime * 1000.0 + 0.5);
    hold_ps = longint'(hold * 1000.0 + 0.5);
    while (on_edge(now_ps) || on_edge(now_ps + hold_ps)) begin
      #1ps;
      now_ps++;
    end
  endtask

  task automatic random_delay(input realtime base, input int spread_ps);
    int unsigned draw;
    draw = $urandom(seed);
    seed = seed + 1;
    #(base + (draw % spread_ps) * 0.001);
  endtask

  // Reset at the minimum length
  task automatic pulse_reset();
    wait_clean(RESET_MIN);
    wide_count   = 0;
    narrow_count = 0;
    scan_count   = 0;
    rst_n        = 1'b0;
    #(SETTLE);
    check(core_rst_n === 1'b0, "core_rst_n not asserted at once");
    check(dut.wide_rst_n === 1'b0, "wide reset not asserted at once");
    check(dut.narrow_rst_n === 1'b0, "narrow reset not asserted at once");
    check(dut.scan_rst_n === 1'b0, "scan reset not asserted at once");
    check(rate_now === rate_sel, "rate_now does not follow rate_sel in reset");
    #(RESET_MIN - SETTLE);
    wide_count     = 0;
    narrow_count   = 0;
    scan_count     = 0;
    core_count     = 0;
    wide_release   = -1;
    narrow_release = -1;
    scan_release   = -1;
    core_release   = -1;
    first_core_source_count = -1;
    rst_n = 1'b1;
  endtask

  // Recovery after a reset, with the clocks as they run now
  task automatic check_recovery(input string label);
    source_t selected;
    bit      selected_runs;
    selected      = rate_source(rate_sel);
    if (test_mode) selected = SOURCE_SCAN;
    selected_runs = test_mode ? run_scan : (rate_sel ? run_narrow : run_wide);
    expect_source = selected;
    #(200.0);
    $display("%0.3f ns: %s", $realtime, label);
    check(rate_now === rate_sel, {label, ": rate_now differs from rate_sel"});
    check(wide_release == (run_wide ? 2 : -1), $sformatf("%s: wide reset released at edge %0d", label, wide_release));
    check(narrow_release == (run_narrow ? 2 : -1), $sformatf("%s: narrow reset released at edge %0d", label, narrow_release));
    check(scan_release == (run_scan ? 2 : -1), $sformatf("%s: scan reset released at edge %0d", label, scan_release));
    if (selected_runs) begin
      check(first_core_source_count == (test_mode ? SCAN_FIRST : RATE_FIRST),
            $sformatf("%s: first clk_core edge is source edge %0d", label, first_core_source_count));
      check(core_release == 2, $sformatf("%s: core_rst_n released at clk_core edge %0d", label, core_release));
      check(core_rst_n === 1'b1, {label, ": core_rst_n low"});
      check(ports_quiet === 1'b0, {label, ": ports_quiet not low"});
    end else begin
      check(core_count == 0, $sformatf("%s: %0d clk_core edges with the selected clock stopped", label, core_count));
      check(core_rst_n === 1'b0, {label, ": core_rst_n released without a clock"});
    end
  endtask

  // One tracked rate switch
  task automatic rate_switch(input realtime dwell);
    #(dwell);
    if (track != TRACK_OFF) begin
      check(track == TRACK_DONE, $sformatf("switch %0d stopped in step %0d", switches_done, track));
    end
    wait_clean(0.0);
    old_source = rate_source(rate_sel);
    new_source = rate_source(~rate_sel);
    edge_index = 0;
    track      = TRACK_QUIET;
    rate_sel   = ~rate_sel;
    switches_done++;
  endtask

  // Tests
  task automatic run_switch();
    for (int index = 0; index < SWITCHES; index++) begin
      rate_switch(60.0 + ($urandom(seed) % 60000) * 0.001);
      seed++;
    end
    #(80.0);
    check(track == TRACK_DONE, "last switch did not complete");
    check(switches_done == SWITCHES, "switch count");
    track = TRACK_OFF;

    // scan_en alone opens no gate
    expect_source = rate_source(rate_now);
    scan_en       = 1'b1;
    #(100.0);
    scan_en = 1'b0;
    #(20.0);
  endtask

  task automatic run_shift();
    int scan_edges;
    int rate_edges;

    // Into shift, with both functional clocks running
    expect_source = SOURCE_NONE;
    wait_clean(0.0);
    test_mode = 1'b1;
    #(60.0);
    expect_source = SOURCE_SCAN;
    scan_edges    = core_count;
    rate_edges    = rate_count;
    for (int index = 0; index < 20; index++) begin
      wait_clean(0.0);
      scan_en = $urandom(seed);
      seed++;
      #(13.7);
    end

    // A rate request during shift waits for functional mode
    scan_en = 1'b1;
    wait_clean(0.0);
    rate_sel = ~rate_sel;
    #(150.0);
    check(core_count - scan_edges >= 40, $sformatf("%0d scan edges in shift", core_count - scan_edges));
    check(rate_count - rate_edges >= 300, $sformatf("%0d rate mux edges in shift", rate_count - rate_edges));
    check(rate_now != rate_sel, "rate_now moved during shift");

    // Back to functional, then the pending rate change completes
    scan_en       = 1'b0;
    expect_source = SOURCE_NONE;
    wait_clean(0.0);
    test_mode = 1'b0;
    #(150.0);
    check(rate_now == rate_sel, "pending rate change not made after shift");
    expect_source = rate_source(rate_now);
    #(50.0);
  endtask

  task automatic run_reset();
    // Each domain alone
    run_narrow = 1'b0;
    run_scan   = 1'b0;
    rate_sel   = 1'b0;
    #(20.0);
    pulse_reset();
    check_recovery("wide alone");

    run_wide   = 1'b0;
    run_narrow = 1'b1;
    rate_sel   = 1'b1;
    #(20.0);
    pulse_reset();
    check_recovery("narrow alone");

    run_narrow = 1'b0;
    run_scan   = 1'b1;
    test_mode  = 1'b1;
    #(20.0);
    pulse_reset();
    check_recovery("scan alone");

    // All together
    run_wide   = 1'b1;
    run_narrow = 1'b1;
    test_mode  = 1'b0;
    rate_sel   = $urandom(seed);
    seed++;
    #(20.0);
    pulse_reset();
    check_recovery("all clocks");

    // The selected clock stopped, then started
    expect_source = SOURCE_NONE;
    run_narrow = 1'b0;
    rate_sel   = 1'b1;
    #(20.0);
    pulse_reset();
    check_recovery("narrow selected and stopped");
    narrow_count = 0;
    core_count   = 0;
    first_core_source_count = -1;
    run_narrow = 1'b1;
    check_recovery("narrow started after reset");

    // In each cycle of a rate switch
    for (int cycle = 1; cycle <= 26; cycle++) begin
      #(20.0);
      expect_source = SOURCE_NONE;
      wait_clean(0.0);
      core_count = 0;
      rate_sel   = ~rate_sel;
      while (core_count < cycle) #(SETTLE);
      random_delay(0.01, 600);
      pulse_reset();
      check_recovery($sformatf("reset in switch cycle %0d", cycle));
    end
  endtask

  // Judged from the first edge after core_rst_n rises; the two reset edges
  // before it load the switch state.
  task automatic run_xcheck();
    expect_source = rate_source(rate_sel);
    wait (core_rst_n === 1'b1);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge clk_core);
      #(SETTLE);
      check((^{clk_core, core_rst_n, ports_quiet, rate_now}) !== 1'bx, "control output unknown after reset");
      check((^{dut.phase, dut.count}) !== 1'bx, "switch state unknown after reset");
      if (cycle == 50) begin
        expect_source = SOURCE_NONE;
        rate_sel      = ~rate_sel;
      end
    end
  endtask

  initial begin
    passed        = 0;
    failed        = 0;
    armed         = 1'b0;
    last_change   = 0.0;
    track         = TRACK_OFF;
    expect_source = SOURCE_NONE;
    switches_done = 0;
    core_count    = 0;
    rate_count    = 0;
    wide_count    = 0;
    narrow_count  = 0;
    scan_count    = 0;
    if (!$value$plusargs("test=%s", test)) test = "switch";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    run_wide   = 1'b1;
    run_narrow = 1'b1;
    run_scan   = 1'b1;
    rate_sel   = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;

    // Power-up: rst_n low for the minimum length from a random or unknown state
    rst_n = 1'b0;
    #(RESET_MIN);
    wide_release   = -1;
    narrow_release = -1;
    scan_release   = -1;
    core_release   = -1;
    first_core_source_count = -1;
    wide_count   = 0;
    narrow_count = 0;
    scan_count   = 0;
    core_count   = 0;
    rst_n        = 1'b1;
    #(SETTLE);
    armed = 1'b1;
    last_change = $realtime;
    if (test == "xcheck") begin
      run_xcheck();
    end else begin
      check_recovery("power-up");
      if (test == "switch") run_switch();
      else if (test == "shift") run_shift();
      else if (test == "reset") run_reset();
      else check(1'b0, {"unknown test ", test});
    end

    $display("clock_switch_tb %s: %0d passed, %0d failed", test, passed, failed);
    if (failed == 0 && passed > 20) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
