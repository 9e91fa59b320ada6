// ============================================================================
// system_tb.sv  Whole slice under rate switches and resets
// ============================================================================

`timescale 1ns/1ps

module system_tb;

  // ==========================================================================
  // Sizes and figures
  // ==========================================================================

  localparam int SPEC_WORDS  = 8192;
  localparam int OUT_WORDS   = 8192;
  localparam int TIME_WORDS  = 16384;
  localparam int EXT_WORDS   = 32768;
  localparam int APR_WORDS   = 16384;
  localparam int CASE_WORDS  = 128;
  localparam int MAX_BLOCKS  = CASE_WORDS - 8;

  localparam int BEATS       = 256;
  localparam int SAMPLES     = 512;
  localparam int EXT_CREDITS = 16;
  localparam int APR_CREDITS = 4;

  localparam realtime HALF_WIDE   = 0.625;
  localparam realtime HALF_NARROW = 1.0;
  localparam realtime HALF_SCAN   = 5.0;
  localparam realtime MIN_PHASE   = 0.625;
  localparam realtime RESET_NS    = 1.0;
  localparam realtime SETTLE      = 0.001;

  // Switch sequence, counted in source edges after rate_sel changes
  localparam int QUIET_EARLY    = 3;
  localparam int QUIET_LATE     = 4;
  localparam int LAST_OLD_EARLY = 9;
  localparam int LAST_OLD_LATE  = 10;
  localparam int REOPEN_EDGE    = 8;

  // Reset start, counted in clk_core edges after rst_n rises
  localparam int CORE_RELEASE_EDGE = 2;
  localparam int FIRST_OUT_EDGE    = 3;

  // No transfer for this many cycles ends the run
  localparam longint STALL_LIMIT = 40000;

  localparam int SRC_NONE   = 0;
  localparam int SRC_WIDE   = 1;
  localparam int SRC_NARROW = 2;
  localparam int SRC_SCAN   = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_wide;
  logic        clk_narrow;
  logic        clk_scan;
  logic        rate_sel;
  logic        test_mode;
  logic        rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic [63:0] xf_spec_in_data;
  logic        xf_spec_in_valid;
  logic        xf_spec_in_ready;
  logic [63:0] xf_spec_out_data;
  logic        xf_spec_out_valid;
  logic        xf_spec_out_ready;
  logic [47:0] xf_time_data;
  logic        xf_time_valid;
  logic        xf_time_ready;

  logic [41:0] dec_ext_data;
  logic        dec_ext_valid;
  logic        dec_ext_credit;
  logic [32:0] dec_apr_data;
  logic        dec_apr_valid;
  logic        dec_apr_credit;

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

  // Internal nets watched by this bench
  wire clk_core    = dut.clk_core;
  wire core_rst_n  = dut.core_rst_n;
  wire ports_quiet = dut.u_clock_switch.ports_quiet;
  wire rate_now    = dut.u_clock_switch.rate_now;

  // ==========================================================================
  // Settings
  // ==========================================================================

  string test_name;
  string case_name;
  string then_name;
  string case_root;
  int    seed;
  int    switches;
  int    first_switch;
  int    switch_spacing;
  int    last_launch;
  int    first_resume;
  int    offset_wide_ps;
  int    offset_narrow_ps;
  int    offset_scan_ps;
  int    reset_point;
  int    reset_cycle;
  int    drain_cycles;
  int    access_only;
  bit    four_state;

  int    spec_gap_pct;
  int    time_gap_pct;
  int    out_ready_pct;
  int    time_latency;
  int    credit_delay;
  int    apr_delay;
  int    apr_gap_pct;

  // ==========================================================================
  // Failure and random numbers
  // ==========================================================================

  longint cycle;
  longint last_progress;
  int     checks;

  bit bench_failed;

  task automatic fail(input string reason);
    $display("FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, reason);
    $display("BENCH FAIL");
    bench_failed = 1'b1;
    $finish;
  endtask

  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // ==========================================================================
  // Source clocks
  // ==========================================================================

  // A stopped clock finishes its high phase and stays low on its own grid.
  // Each source reads its own offset, which no other process may read first,
  // and records each rise before the clock changes, so that every process
  // woken by clk_core can name the source of its edge.
  bit      run_wide;
  bit      run_narrow;
  bit      run_scan;
  realtime rise_wide;
  realtime rise_narrow;
  realtime rise_scan;
  realtime rise_core;
  int      rises_wide;
  int      rises_narrow;
  int      rises_scan;

  // Switch tracking
  bit      switch_active;
  int      switch_old;
  int      switch_new;
  int      switch_index;
  int      old_rises;
  int      new_after_eleven;
  int      last_old;
  realtime last_old_time;
  realtime new_rise_time [64];
  int      new_rise_count;
  int      gap_rises;
  bit      new_started;
  int      new_index;
  bit      quiet_seen;
  bit      quiet_fell;
  realtime switch_time;

  task automatic source_rise(input int source);
    if (switch_active) begin
      if (source == switch_old) begin
        old_rises++;
      end
      if (source == switch_new && old_rises >= 11) begin
        new_after_eleven++;
      end
      if (source == switch_new && !new_started && new_rise_count < 64) begin
        new_rise_time[new_rise_count] = $realtime;
        new_rise_count++;
      end
    end
  endtask

  initial begin
    clk_wide = 1'b0;
    if (!$value$plusargs("offset_wide_ps=%d", offset_wide_ps)) offset_wide_ps = 113;
    #(offset_wide_ps / 1000.0);
    forever begin
      #(HALF_WIDE);
      if (clk_wide) begin
        clk_wide = 1'b0;
      end else if (run_wide) begin
        rise_wide = $realtime;
        rises_wide++;
        source_rise(SRC_WIDE);
        clk_wide = 1'b1;
      end
    end
  end

  initial begin
    clk_narrow = 1'b0;
    if (!$value$plusargs("offset_narrow_ps=%d", offset_narrow_ps)) offset_narrow_ps = 379;
    #(offset_narrow_ps / 1000.0);
    forever begin
      #(HALF_NARROW);
      if (clk_narrow) begin
        clk_narrow = 1'b0;
      end else if (run_narrow) begin
        rise_narrow = $realtime;
        rises_narrow++;
        source_rise(SRC_NARROW);
        clk_narrow = 1'b1;
      end
    end
  end

  initial begin
    clk_scan = 1'b0;
    if (!$value$plusargs("offset_scan_ps=%d", offset_scan_ps)) offset_scan_ps = 4567;
    #(offset_scan_ps / 1000.0);
    forever begin
      #(HALF_SCAN);
      if (clk_scan) begin
        clk_scan = 1'b0;
      end else if (run_scan) begin
        rise_scan = $realtime;
        rises_scan++;
        source_rise(SRC_SCAN);
        clk_scan = 1'b1;
      end
    end
  end

  function automatic int rise_source(input realtime edge_time);
    if (rise_wide == edge_time) return SRC_WIDE;
    if (rise_narrow == edge_time) return SRC_NARROW;
    if (rise_scan == edge_time) return SRC_SCAN;
    return SRC_NONE;
  endfunction

  function automatic realtime source_half(input int source);
    if (source == SRC_NARROW) return HALF_NARROW;
    if (source == SRC_SCAN) return HALF_SCAN;
    return HALF_WIDE;
  endfunction

  function automatic int rate_source(input logic rate);
    return rate ? SRC_NARROW : SRC_WIDE;
  endfunction

  // Asynchronous inputs change away from every source edge, so that a
  // simulation without delays has no race at a sampling edge.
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
    while (on_edge(now_ps) || on_edge(now_ps + hold_ps) || on_edge(now_ps - 1) ||
           on_edge(now_ps + hold_ps - 1)) begin
      #0.001;
      now_ps++;
    end
  endtask

  // ==========================================================================
  // Phase widths at clk_core
  // ==========================================================================

  bit      phase_armed;
  realtime last_change;
  realtime shortest_phase;

  always @(clk_core) begin
    if (phase_armed) begin
      if (clk_core !== 1'b0 && clk_core !== 1'b1) begin
        fail("clk_core unknown");
      end
      if ($realtime - last_change < MIN_PHASE - SETTLE) begin
        fail($sformatf("%s phase of %0.3f ns at clk_core", clk_core ? "low" : "high",
                       $realtime - last_change));
      end
      if ($realtime - last_change < shortest_phase) begin
        shortest_phase = $realtime - last_change;
      end
    end
    last_change = $realtime;
  end

  // ==========================================================================
  // Port outputs
  // ==========================================================================

  function automatic bit outputs_low();
    return xf_spec_in_ready === 1'b0 && xf_spec_out_valid === 1'b0 && xf_time_ready === 1'b0 &&
           dec_ext_valid === 1'b0 && dec_apr_credit === 1'b0;
  endfunction

  // A reduction XOR is unknown when any bit is, which Icarus evaluates
  // reliably where $isunknown of a concatenation it does not
  function automatic bit outputs_known();
    logic [20:0] control;
    control = {xf_spec_in_ready, xf_spec_out_valid, xf_time_ready, dec_ext_valid, dec_apr_credit, scan_out};
    return (^control) !== 1'bx;
  endfunction

  function automatic string outputs_text();
    return $sformatf("spec_in_ready %b spec_out_valid %b time_ready %b ext_valid %b apr_credit %b scan_out %h",
                     xf_spec_in_ready, xf_spec_out_valid, xf_time_ready, dec_ext_valid,
                     dec_apr_credit, scan_out);
  endfunction

  // Unknown control outputs
  // Watched on every change once the first reset has been asserted.
  bit known_armed;

  always @(xf_spec_in_ready or xf_spec_out_valid or xf_time_ready or dec_ext_valid or
           dec_apr_credit or scan_out) begin
    if (known_armed && !outputs_known()) begin
      fail({"control output unknown: ", outputs_text()});
    end
  end

  // Reset window
  // From the assertion of rst_n to the first clk_core edge out of reset no
  // ready, valid or credit output may rise.
  bit reset_window;

  always @(posedge xf_spec_in_ready or posedge xf_spec_out_valid or posedge xf_time_ready or
           posedge dec_ext_valid or posedge dec_apr_credit) begin
    if (reset_window) begin
      fail({"port output rose in reset: ", outputs_text()});
    end
  end

  // ==========================================================================
  // clk_core edges
  // ==========================================================================

  int      core_edges;
  int      first_core_rises;
  int      release_edge;
  int      first_ready_edge;
  int      first_take_edge;
  bit      watch_release;
  bit      expect_edge;
  realtime expect_time;
  realtime launch_time;
  int      core_source;

  // Number of rises of the selected source since rst_n rose
  int      rises_at_release;

  function automatic int selected_rises();
    if (test_mode) return rises_scan - rises_at_release;
    if (rate_sel) return rises_narrow - rises_at_release;
    return rises_wide - rises_at_release;
  endfunction

  always @(posedge clk_core) begin
    realtime edge_time;
    logic    quiet_before;
    logic    core_rst_before;
    logic    ready_before;
    int      source;

    edge_time       = $realtime;
    quiet_before    = ports_quiet;
    core_rst_before = core_rst_n;
    ready_before    = xf_spec_in_ready;
    source          = rise_source(edge_time);
    rise_core       = edge_time;
    core_source     = source;
    core_edges++;

    if (phase_armed && source == SRC_NONE) begin
      fail("clk_core rises without a source rise");
    end

    // A transfer counted at the last step completes at the source's next rise
    if (expect_edge) begin
      if (edge_time - expect_time > SETTLE || expect_time - edge_time > SETTLE) begin
        fail($sformatf("transfer launched at %0.3f ns was taken by clk_core only at %0.3f ns",
                       launch_time, edge_time));
      end
      expect_edge = 1'b0;
    end

    // End of the reset window at the first edge out of reset
    if (reset_window && rst_n && core_rst_before === 1'b1) begin
      reset_window = 1'b0;
    end

    if (watch_release) begin
      if (core_edges == 1) begin
        first_core_rises = selected_rises();
      end
      if (ready_before === 1'b1 && first_ready_edge < 0) begin
        first_ready_edge = core_edges;
      end
    end

    // Switch sequence
    if (switch_active) begin
      if (source == switch_old) begin
        if (new_started) begin
          fail("old source at clk_core after the first new edge");
        end
        last_old      = old_rises;
        last_old_time = edge_time;
      end else if (source == switch_new) begin
        if (!new_started) begin
          new_started = 1'b1;
          new_index   = 0;

          // New-clock rises after the first old rise that no longer reached
          // clk_core, one old period after the last old edge
          gap_rises = 0;
          for (int index = 0; index < new_rise_count; index++) begin
            if (new_rise_time[index] > last_old_time + 2.0 * source_half(switch_old)) begin
              gap_rises++;
            end
          end
          if (last_old < LAST_OLD_EARLY || last_old > LAST_OLD_LATE) begin
            fail($sformatf("switch %0d: last old edge at clk_core is old edge %0d", switch_index, last_old));
          end
          if (gap_rises < 3 || gap_rises > 4) begin
            fail($sformatf("switch %0d: first new edge is new-clock rise %0d after the closing old edge",
                           switch_index, gap_rises));
          end
        end
        new_index++;
      end else begin
        fail($sformatf("switch %0d: clk_core edge from a third source", switch_index));
      end
    end

    #(SETTLE);

    if (!known_armed) begin
      // Nothing is judged before the first reset
    end else if (switch_active) begin
      if (!quiet_before && ports_quiet) begin
        if (new_started || quiet_seen || old_rises < QUIET_EARLY || old_rises > QUIET_LATE) begin
          fail($sformatf("switch %0d: ports_quiet rose at old edge %0d", switch_index, old_rises));
        end
        quiet_seen = 1'b1;
      end
      if (quiet_before && !ports_quiet) begin
        if (!new_started || new_index != REOPEN_EDGE) begin
          fail($sformatf("switch %0d: ports_quiet fell at new edge %0d", switch_index, new_index));
        end
        quiet_fell = 1'b1;
      end
    end else if (!quiet_before && ports_quiet === 1'b1 && rst_n) begin
      fail("ports_quiet rose with no rate change");
    end

    // Every output is low after an edge at which ports_quiet was high
    if (known_armed && quiet_before === 1'b1 && !outputs_low()) begin
      fail({"port output high while the ports are quiet: ", outputs_text()});
    end
    if (known_armed && core_rst_before !== 1'b1 && !outputs_low()) begin
      fail({"port output high while core_rst_n is low: ", outputs_text()});
    end
    if (reset_window && !outputs_low()) begin
      fail({"port output high in reset: ", outputs_text()});
    end

    if (watch_release && core_rst_n === 1'b1 && release_edge < 0) begin
      release_edge = core_edges;
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [63:0] spec_in_mem  [SPEC_WORDS];
  logic [63:0] spec_out_mem [OUT_WORDS];
  logic [47:0] time_mem     [TIME_WORDS];
  logic [41:0] ext_mem      [EXT_WORDS];
  logic [32:0] apr_mem      [APR_WORDS];
  logic [31:0] case_mem     [CASE_WORDS];

  int spec_count;
  int block_count;
  int out_count;
  int ext_count;
  int apr_count;
  int two_pass_count;
  int time_count;

  bit two_pass   [MAX_BLOCKS];
  int ext_offset [MAX_BLOCKS];
  int apr_offset [MAX_BLOCKS];

  task automatic load_case(input string name);
    string folder;
    int    ext_total;
    int    apr_total;

    folder = {case_root, "/", name};
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_mem[i] = 32'hffff_ffff;
    end
    $readmemh({folder, "/case.hex"}, case_mem);
    if (case_mem[0] == 32'hffff_ffff) begin
      fail($sformatf("no case summary in %s", folder));
    end

    spec_count     = int'(case_mem[0]);
    block_count    = int'(case_mem[1]);
    out_count      = int'(case_mem[2]);
    ext_count      = int'(case_mem[3]);
    apr_count      = int'(case_mem[4]);
    two_pass_count = int'(case_mem[5]);
    time_count     = block_count * SAMPLES;

    if (spec_count > SPEC_WORDS || out_count > OUT_WORDS || time_count > TIME_WORDS ||
        ext_count > EXT_WORDS || apr_count > APR_WORDS || block_count > MAX_BLOCKS) begin
      fail($sformatf("case %s is larger than the bench's memories", name));
    end

    $readmemh({folder, "/spec_in.hex"}, spec_in_mem);
    $readmemh({folder, "/spec_out.hex"}, spec_out_mem);
    $readmemh({folder, "/time_in.hex"}, time_mem);
    $readmemh({folder, "/ext.hex"}, ext_mem);
    $readmemh({folder, "/apr.hex"}, apr_mem);

    ext_total = 0;
    apr_total = 0;
    for (int b = 0; b < block_count; b++) begin
      two_pass[b]   = case_mem[8 + b][0];
      ext_offset[b] = ext_total;
      apr_offset[b] = apr_total;
      ext_total += two_pass[b] ? 4 * BEATS : 2 * BEATS;
      apr_total += two_pass[b] ? 2 * BEATS : 0;
    end

    if (out_count != block_count * BEATS || ext_total != ext_count || apr_total != apr_count ||
        apr_total != two_pass_count * 2 * BEATS) begin
      fail($sformatf("case %s: summary counts disagree", name));
    end
  endtask

  // ==========================================================================
  // Neighbour state
  // ==========================================================================

  bit     traffic_on;

  int     spec_next;
  bit     spec_offered;

  int     out_taken;
  bit     out_waiting;
  bit     out_withdrawn;
  logic [63:0] out_waiting_data;
  longint out_block_cycle [MAX_BLOCKS];

  int     time_next;
  bit     time_offered;

  int     ext_taken;
  int     ext_credits;
  longint credit_due [EXT_CREDITS];
  int     credit_head;
  int     credit_tail;
  int     credit_queued;

  int     rail_beat;
  int     rail_slot;
  int     rail_block;
  int     rail_pass;
  bit     rail_request;

  bit     slot_busy       [2];
  int     slot_block      [2];
  int     slot_rails_done [2];

  int     blocks_started;
  int     blocks_done;

  int     request_block [2 * MAX_BLOCKS];
  int     request_rail  [2 * MAX_BLOCKS];
  longint request_ready [2 * MAX_BLOCKS];
  int     request_head;
  int     request_tail;
  int     apr_beat;
  int     apr_sent;
  int     apr_credits;
  bit     apr_complete  [MAX_BLOCKS][2];

  bit     launched;
  int     late_launches;
  int     early_launches;

  task automatic clear_state();
    spec_next        = 0;
    spec_offered     = 0;
    out_taken        = 0;
    out_waiting      = 0;
    out_withdrawn    = 0;
    out_waiting_data = '0;
    time_next        = 0;
    time_offered     = 0;
    ext_taken        = 0;
    ext_credits      = EXT_CREDITS;
    credit_head      = 0;
    credit_tail      = 0;
    credit_queued    = 0;
    rail_beat        = 0;
    rail_slot        = 0;
    rail_block       = 0;
    rail_pass        = 0;
    rail_request     = 0;
    blocks_started   = 0;
    blocks_done      = 0;
    request_head     = 0;
    request_tail     = 0;
    apr_beat         = 0;
    apr_sent         = 0;
    apr_credits      = APR_CREDITS;
    for (int s = 0; s < 2; s++) begin
      slot_busy[s]       = 0;
      slot_block[s]      = 0;
      slot_rails_done[s] = 0;
    end
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      out_block_cycle[b] = 0;
      apr_complete[b][0] = 0;
      apr_complete[b][1] = 0;
    end
    for (int i = 0; i < EXT_CREDITS; i++) begin
      credit_due[i] = 0;
    end
    last_progress = cycle;
  endtask

  // Rule for the neighbours
  // They count edges of the same source clocks from the change of rate_sel,
  // launch their last beat or credit at old edge last_launch and their next
  // one at new-clock rise first_resume after old edge 11.
  function automatic bit may_launch();
    if (!switch_active) return 1;
    if (old_rises <= last_launch) return 1;
    if (new_after_eleven >= first_resume) return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Transform engine
  // ==========================================================================

  task automatic take_spectrum_out(input bit allowed);
    bit ready;

    // The quiet sequence lowers a valid that was not taken, so a beat may be
    // withdrawn from old edge 4 of a switch on; it must come back unchanged.
    if (out_waiting && xf_spec_out_valid && xf_spec_out_data != out_waiting_data) begin
      fail($sformatf("spectrum output beat %0d changed while not taken", out_taken));
    end
    if (out_waiting && !xf_spec_out_valid && !out_withdrawn) begin
      if (!(switch_active && old_rises >= QUIET_EARLY + 1)) begin
        fail($sformatf("spectrum output beat %0d withdrawn outside a rate switch", out_taken));
      end
      out_withdrawn = 1;
    end
    if (xf_spec_out_valid) begin
      out_withdrawn = 0;
    end

    ready = allowed && chance(out_ready_pct);
    xf_spec_out_ready = ready;
    if (xf_spec_out_valid) begin
      out_waiting      = !ready;
      out_waiting_data = xf_spec_out_data;
    end

    if (xf_spec_out_valid && ready) begin
      if (out_taken >= out_count) begin
        fail($sformatf("spectrum output beat %0d beyond the %0d expected", out_taken, out_count));
      end
      if (xf_spec_out_data !== spec_out_mem[out_taken]) begin
        fail($sformatf("spectrum output beat %0d (block %0d, beat %0d) is %016h, expected %016h",
                       out_taken, out_taken / BEATS, out_taken % BEATS,
                       xf_spec_out_data, spec_out_mem[out_taken]));
      end
      out_taken++;
      if (out_taken % BEATS == 0) begin
        out_block_cycle[out_taken / BEATS - 1] = cycle;
      end
      launched      = 1;
      last_progress = cycle;
    end
  endtask

  task automatic drive_spectrum_in(input bit allowed);
    if (!spec_offered && spec_next < spec_count && allowed && !chance(spec_gap_pct)) begin
      spec_offered = 1;
    end
    xf_spec_in_valid = spec_offered;
    xf_spec_in_data  = spec_offered ? spec_in_mem[spec_next] : '0;

    if (spec_offered && xf_spec_in_ready) begin
      if (spec_next == 0 && first_take_edge < 0) begin
        first_take_edge = core_edges + 1;
      end
      spec_next++;
      spec_offered  = 0;
      launched      = 1;
      last_progress = cycle;
    end
  endtask

  function automatic bit time_block_open();
    int block;

    block = time_next / SAMPLES;
    if (time_next >= time_count || out_taken < (block + 1) * BEATS) begin
      return 0;
    end
    return cycle >= out_block_cycle[block] + longint'(time_latency);
  endfunction

  task automatic drive_time(input bit allowed);
    if (!time_offered && allowed && time_block_open() && !chance(time_gap_pct)) begin
      time_offered = 1;
    end
    xf_time_valid = time_offered;
    xf_time_data  = time_offered ? time_mem[time_next] : '0;

    if (time_offered && xf_time_ready) begin
      time_next++;
      time_offered  = 0;
      launched      = 1;
      last_progress = cycle;
    end
  endtask

  // ==========================================================================
  // Decoder
  // ==========================================================================

  task automatic start_rail(input int slot, input bit rail, input bit request);
    int block;

    if (rail == 1'b0 && !request && slot_busy[slot] && two_pass[slot_block[slot]] &&
        slot_rails_done[slot] == 2) begin
      rail_pass = 2;
    end else if (rail == 1'b0) begin
      if (slot_busy[slot]) begin
        fail($sformatf("slot %0d starts a new block with block %0d unfinished", slot, slot_block[slot]));
      end
      block = blocks_started;
      if (block >= block_count) begin
        fail($sformatf("extrinsic rail for block %0d, but only %0d blocks were sent", block, block_count));
      end
      if (request != two_pass[block]) begin
        fail($sformatf("block %0d starts with the wrong pass count", block));
      end
      blocks_started++;
      slot_busy[slot]       = 1;
      slot_block[slot]      = block;
      slot_rails_done[slot] = 0;
      rail_pass             = 0;
    end else begin
      if (!slot_busy[slot] || (slot_rails_done[slot] != 1 && slot_rails_done[slot] != 3)) begin
        fail($sformatf("slot %0d sends rail Q out of order", slot));
      end
      rail_pass = slot_rails_done[slot];
    end

    rail_slot    = slot;
    rail_block   = slot_block[slot];
    rail_request = request;

    if (rail_pass >= 2 && !apr_complete[rail_block][rail_pass - 2]) begin
      fail($sformatf("block %0d pass 2 began before its a priori values were returned", rail_block));
    end
  endtask

  task automatic end_rail();
    int slot;
    int block;

    slot  = rail_slot;
    block = rail_block;
    slot_rails_done[slot]++;

    if (rail_request) begin
      request_block[request_tail] = block;
      request_rail[request_tail]  = rail_pass;
      request_ready[request_tail] = cycle + longint'(apr_delay);
      request_tail++;
    end

    if (slot_rails_done[slot] == (two_pass[block] ? 4 : 2)) begin
      slot_busy[slot] = 0;
      blocks_done++;
    end
  endtask

  task automatic take_extrinsic(input logic [41:0] beat);
    logic [41:0] expected;

    if (ext_taken >= ext_count) begin
      fail($sformatf("extrinsic beat %0d beyond the %0d expected: %011h", ext_taken, ext_count, beat));
    end

    if (rail_beat == 0) begin
      start_rail(int'(beat[40]), beat[39], beat[41]);
    end else if (int'(beat[40]) != rail_slot) begin
      fail($sformatf("extrinsic beat %0d of a rail of slot %0d carries slot %0d", rail_beat, rail_slot, beat[40]));
    end

    expected = ext_mem[ext_offset[rail_block] + rail_pass * BEATS + rail_beat];
    if ((beat & ~(42'd1 << 40)) !== expected) begin
      fail($sformatf("extrinsic beat of block %0d rail-pass %0d step pair %0d is %011h, expected %011h",
                     rail_block, rail_pass, rail_beat, beat & ~(42'd1 << 40), expected));
    end

    ext_taken++;
    rail_beat++;
    if (rail_beat == BEATS) begin
      rail_beat = 0;
      end_rail();
    end
  endtask

  task automatic serve_extrinsics(input bit allowed);
    if (dec_ext_valid) begin
      if (ext_credits == 0) begin
        fail($sformatf("extrinsic beat %0d sent with no credit", ext_taken));
      end
      ext_credits--;
      take_extrinsic(dec_ext_data);
      credit_due[credit_tail] = cycle + longint'(credit_delay);
      credit_tail = (credit_tail + 1) % EXT_CREDITS;
      credit_queued++;
      launched      = 1;
      last_progress = cycle;
    end

    dec_ext_credit = 0;
    if (credit_queued > 0 && credit_due[credit_head] <= cycle && allowed) begin
      dec_ext_credit = 1;
      credit_head    = (credit_head + 1) % EXT_CREDITS;
      credit_queued--;
      ext_credits++;
      launched = 1;
    end
  endtask

  task automatic serve_a_priori(input bit allowed);
    bit send;
    int block;
    int rail;

    send = request_head < request_tail && request_ready[request_head] <= cycle &&
           apr_credits > 0 && allowed && !chance(apr_gap_pct);
    dec_apr_valid = send;
    dec_apr_data  = '0;

    if (send) begin
      block = request_block[request_head];
      rail  = request_rail[request_head];
      dec_apr_data = apr_mem[apr_offset[block] + rail * BEATS + apr_beat];
      apr_credits--;
      apr_sent++;
      apr_beat++;
      if (apr_beat == BEATS) begin
        apr_complete[block][rail] = 1;
        apr_beat = 0;
        request_head++;
      end
      launched      = 1;
      last_progress = cycle;
    end

    if (dec_apr_credit) begin
      apr_credits++;
      if (apr_credits > APR_CREDITS) begin
        fail("a priori credit returned with no beat outstanding");
      end
      launched = 1;
    end
  endtask

  function automatic bit all_delivered();
    return spec_next == spec_count && out_taken == out_count && time_next == time_count &&
           ext_taken == ext_count && apr_sent == apr_count;
  endfunction

  function automatic string progress();
    return $sformatf("spec_in %0d/%0d spec_out %0d/%0d time %0d/%0d ext %0d/%0d apr %0d/%0d blocks %0d/%0d",
                     spec_next, spec_count, out_taken, out_count, time_next, time_count,
                     ext_taken, ext_count, apr_sent, apr_count, blocks_done, block_count);
  endfunction

  // One neighbour step at every falling clk_core edge. The slice's outputs
  // are registered, so they are stable here, and the inputs set here are
  // taken at the next rising edge.
  always @(negedge clk_core) begin
    bit allowed;

    if (traffic_on && rst_n) begin
      cycle++;
      allowed  = may_launch();
      launched = 0;
      take_spectrum_out(allowed);
      drive_spectrum_in(allowed);
      drive_time(allowed);
      serve_extrinsics(allowed);
      serve_a_priori(allowed);

      // Credits and a priori beats launched at the edges of the rule
      if (switch_active && (dec_ext_credit || dec_apr_valid)) begin
        if (old_rises >= 5 && old_rises <= last_launch) begin
          late_launches++;
        end
        if (new_after_eleven >= first_resume) begin
          early_launches++;
        end
      end

      if (launched) begin
        expect_edge = 1'b1;
        launch_time = $realtime;
        expect_time = rise_core + 2.0 * source_half(core_source);
      end

      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles: %s", STALL_LIMIT, progress()));
      end
    end
  end

  // ==========================================================================
  // Reset
  // ==========================================================================

  // The neighbours offer beats and credits with random data while rst_n is
  // low, so a port that takes anything shows it afterwards.
  task automatic drive_garbage();
    xf_spec_in_valid  = 1'b1;
    xf_spec_in_data   = {next_random(), next_random()};
    xf_spec_out_ready = 1'b1;
    xf_time_valid     = 1'b1;
    xf_time_data      = 48'({next_random(), next_random()});
    dec_ext_credit    = 1'b1;
    dec_apr_valid     = 1'b1;
    dec_apr_data      = 33'({next_random(), next_random()});
  endtask

  always @(negedge clk_wide or negedge clk_narrow or negedge clk_scan) begin
    if (rst_n === 1'b0) begin
      drive_garbage();
    end
  end

  task automatic check_reset_state(input string label);
    if (!outputs_low()) begin
      fail({label, ": port output high in reset: ", outputs_text()});
    end
    if (dut.u_bcjr_core.u_ext_tx.credits !== 5'(EXT_CREDITS)) begin
      fail($sformatf("%s: extrinsic credit count %0d in reset", label, dut.u_bcjr_core.u_ext_tx.credits));
    end
    if (dut.u_bcjr_core.u_apr_rx.pending !== 3'd0) begin
      fail($sformatf("%s: %0d a priori credits pending in reset", label, dut.u_bcjr_core.u_apr_rx.pending));
    end
  endtask

  // A pulse of the minimum length, placed off every source edge. The slice
  // and both neighbours are reset together.
  task automatic pulse_reset();
    wait_clean(RESET_NS);
    traffic_on    = 1'b0;
    switch_active = 1'b0;
    expect_edge   = 1'b0;
    watch_release = 1'b0;
    reset_window  = 1'b1;
    rst_n         = 1'b0;
    drive_garbage();
    #(SETTLE);
    known_armed   = 1'b1;
    check_reset_state("at assertion");
    #(RESET_NS - SETTLE);
    check_reset_state("at release");

    // The neighbours leave reset with one spectrum beat offered
    rises_at_release  = test_mode ? rises_scan : (rate_sel ? rises_narrow : rises_wide);
    core_edges        = 0;
    first_core_rises  = -1;
    release_edge      = -1;
    first_ready_edge  = -1;
    first_take_edge   = -1;
    watch_release     = 1'b1;
    xf_spec_out_ready = 1'b0;
    xf_time_valid     = 1'b0;
    xf_time_data      = '0;
    dec_ext_credit    = 1'b0;
    dec_apr_valid     = 1'b0;
    dec_apr_data      = '0;
    rst_n             = 1'b1;
    phase_armed       = 1'b1;

    // The design's own assertions judge nothing before the first reset
`ifdef VERILATOR
    $asserton;
`endif
  endtask

  // After rst_n rises: the port flops out of reset and the first beat taken
  // at the first ready. When selected_ran is set, the selected clock ran
  // from the release, so the start edges are checked as well.
  task automatic check_first_access(input string label, input bit selected_ran);
    while (spec_next == 0 && core_edges <= 40) begin
      #(0.5);
    end
    @(posedge clk_core);
    #(SETTLE);
    if (selected_ran && (first_core_rises < 7 || first_core_rises > 8)) begin
      fail($sformatf("%s: first clk_core edge at source edge %0d after rst_n rose", label, first_core_rises));
    end
    if (release_edge != CORE_RELEASE_EDGE) begin
      fail($sformatf("%s: core_rst_n released at clk_core edge %0d", label, release_edge));
    end
    // The ready flop leaves its clear only after edge 2, so it is first high
    // after the first edge out of reset and takes the beat at the next one.
    if (first_ready_edge != FIRST_OUT_EDGE + 1) begin
      fail($sformatf("%s: first spectrum ready seen at clk_core edge %0d", label, first_ready_edge));
    end
    if (dut.u_bcjr_core.u_ext_tx.credits !== 5'(EXT_CREDITS)) begin
      fail($sformatf("%s: extrinsic credit count %0d after reset", label, dut.u_bcjr_core.u_ext_tx.credits));
    end
    if (dut.u_bcjr_core.u_apr_rx.pending !== 3'd0) begin
      fail($sformatf("%s: %0d a priori credits pending after reset", label, dut.u_bcjr_core.u_apr_rx.pending));
    end
    $display("%0.3f ns: %s: first clk_core edge at source edge %0d, core_rst_n at edge %0d, beat 0 taken at edge %0d",
             $realtime, label, first_core_rises, release_edge, first_take_edge);
    checks++;
  endtask

  // Offer the first beat of a case as rst_n rises
  task automatic begin_case(input string name);
    case_name = name;
    load_case(name);
    clear_state();
    spec_offered     = 1;
    xf_spec_in_valid = 1'b1;
    xf_spec_in_data  = spec_in_mem[0];
    traffic_on       = 1'b1;
  endtask

  task automatic finish_case(input string label);
    longint drained;

    while (!(all_delivered() && credit_queued == 0 && apr_credits == APR_CREDITS && !switch_active)) begin
      #(1.0);
    end
    drained = cycle;
    while (cycle - drained < longint'(drain_cycles)) begin
      #(1.0);
    end

    if (blocks_done != block_count || blocks_started != block_count) begin
      fail($sformatf("%s: %0d of %0d blocks completed", label, blocks_done, block_count));
    end
    if (dut.u_bcjr_core.u_ext_tx.credits !== 5'(EXT_CREDITS)) begin
      fail($sformatf("%s: slice holds %0d extrinsic credits at the end", label, dut.u_bcjr_core.u_ext_tx.credits));
    end
    if (dut.u_bcjr_core.u_apr_rx.pending !== 3'd0) begin
      fail($sformatf("%s: %0d a priori credits still pending at the end", label, dut.u_bcjr_core.u_apr_rx.pending));
    end
    $display("%0.3f ns: %s: case %s bit-exact, %s", $realtime, label, case_name, progress());
    checks++;
  endtask

  // ==========================================================================
  // Rate switch
  // ==========================================================================

  task automatic toggle_rate();
    wait_clean(0.0);
    switch_index++;
    switch_old       = rate_source(rate_sel);
    switch_new       = rate_source(~rate_sel);
    old_rises        = 0;
    new_after_eleven = 0;
    last_old         = 0;
    last_old_time    = 0.0;
    new_rise_count   = 0;
    gap_rises        = 0;
    new_started      = 1'b0;
    new_index        = 0;
    quiet_seen       = 1'b0;
    quiet_fell       = 1'b0;
    switch_time      = $realtime;
    switch_active    = 1'b1;
    rate_sel         = ~rate_sel;
  endtask

  // The switch ends when the slice has reopened and the neighbours resume
  always @(posedge clk_wide or posedge clk_narrow) begin
    if (switch_active && quiet_fell && new_after_eleven >= first_resume) begin
      switch_active = 1'b0;
      $display("%0.3f ns: switch %0d to %s done, last old edge %0d", $realtime, switch_index,
               rate_sel ? "narrow" : "wide", last_old);
      checks++;
    end
    if (switch_active && $realtime - switch_time > 400.0) begin
      fail($sformatf("switch %0d not finished after 400 ns", switch_index));
    end
  end

  task automatic wait_cycles(input longint count);
    longint start;
    start = cycle;
    while (cycle - start < count) begin
      #(0.5);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Ten switches at times spread over a case
  task automatic test_switch();
    #(20.0);
    pulse_reset();
    begin_case(case_name);
    check_first_access("start", 1);
    for (int index = 0; index < switches; index++) begin
      wait_cycles(longint'(index == 0 ? first_switch : switch_spacing) + longint'(next_random() % 97));
      if (all_delivered()) begin
        fail($sformatf("traffic ended before switch %0d", index + 1));
      end
      toggle_rate();
      while (switch_active) begin
        #(1.0);
      end
    end
    finish_case("ten switches");
    $display("FIGURE launches_old_edges_5_to_8 %0d", late_launches);
    $display("FIGURE launches_first_allowed_new_edges %0d", early_launches);
    $display("FIGURE shortest_clk_core_phase_ns %0.3f", shortest_phase);
    if (late_launches == 0 || early_launches == 0) begin
      fail("no credit or a priori beat was launched at the edges of the rule for the neighbours");
    end
  endtask

  // Reset in mid-traffic with all clocks running, in a cycle in which the
  // output that reset_on names is high
  function automatic bit output_high(input string name);
    if (name == "spec_in_ready") return xf_spec_in_ready === 1'b1;
    if (name == "spec_out_valid") return xf_spec_out_valid === 1'b1;
    if (name == "time_ready") return xf_time_ready === 1'b1;
    if (name == "ext_valid") return dec_ext_valid === 1'b1;
    if (name == "apr_credit") return dec_apr_credit === 1'b1;
    return 1'b1;
  endfunction

  task automatic test_reset_mid(input string reset_on);
    #(20.0);
    pulse_reset();
    begin_case(case_name);
    check_first_access("start", 1);
    wait_cycles(longint'(reset_cycle));
    @(negedge clk_core);
    while (!output_high(reset_on)) begin
      @(negedge clk_core);
      if (all_delivered()) begin
        fail($sformatf("%s never high after cycle %0d", reset_on, reset_cycle));
      end
    end
    #(0.1);
    $display("%0.3f ns: reset with %s", $realtime, outputs_text());
    pulse_reset();
    begin_case(then_name);
    check_first_access("after mid-traffic reset", 1);
    finish_case("after mid-traffic reset");
  endtask

  // Reset from the power-up state, random under Verilator and unknown under
  // Icarus, with all clocks running
  task automatic test_reset_start();
    #(20.0);
    pulse_reset();
    begin_case(case_name);
    check_first_access("first reset", 1);
    finish_case("first reset");
  endtask

  // Reset while only the clocks that keep names run: wide, narrow, scan,
  // unselected (both but the selected one) or all
  task automatic test_reset_clocks(input string keep);
    bit selected_runs;

    #(20.0);
    pulse_reset();
    begin_case(case_name);
    check_first_access("start", 1);
    wait_cycles(longint'(reset_cycle));

    run_wide   = keep == "wide" || keep == "all" || (keep == "unselected" && rate_sel);
    run_narrow = keep == "narrow" || keep == "all" || (keep == "unselected" && !rate_sel);
    run_scan   = keep == "scan" || keep == "all" || keep == "unselected";
    selected_runs = rate_sel ? run_narrow : run_wide;
    #(20.0);
    pulse_reset();
    begin_case(then_name);

    if (!selected_runs) begin
      #(200.0);
      if (core_edges != 0) begin
        fail($sformatf("%0d clk_core edges with the selected clock stopped", core_edges));
      end
      if (core_rst_n !== 1'b0) begin
        fail("core_rst_n released with the selected clock stopped");
      end
      run_wide   = 1'b1;
      run_narrow = 1'b1;
      run_scan   = 1'b1;
      rises_at_release = rate_sel ? rises_narrow : rises_wide;
    end

    check_first_access($sformatf("reset with %s running", keep), 1);
    if (access_only) begin
      wait_cycles(300);
      return;
    end

    // The stopped clocks start again later in the case
    wait_cycles(2000);
    run_wide   = 1'b1;
    run_narrow = 1'b1;
    run_scan   = 1'b1;
    finish_case($sformatf("reset with %s running", keep));
  endtask

  // Reset in one step of a rate switch. Points up to 21 start the pulse
  // 0.3 ns after that many clk_core edges from the change of rate_sel.
  // Points from 22 start it 0.4 ns plus (point - 22) ns after the last old
  // edge, which is the second edge after rate_now changes.
  task automatic test_reset_switch();
    #(20.0);
    pulse_reset();
    begin_case(case_name);
    check_first_access("start", 1);
    wait_cycles(longint'(reset_cycle));
    toggle_rate();

    if (reset_point < 22) begin
      for (int edge_count = 0; edge_count < reset_point; edge_count++) begin
        @(posedge clk_core);
      end
      #(0.3);
    end else begin
      @(rate_now);
      @(posedge clk_core);
      @(posedge clk_core);
      #(0.4 + (reset_point - 22) * 1.0);
    end

    $display("%0.3f ns: reset at point %0d: %0d old edges, new edge %0d, ports_quiet %b, rate_now %b",
             $realtime, reset_point, old_rises, new_index, ports_quiet, rate_now);
    pulse_reset();
    begin_case(then_name);
    check_first_access($sformatf("reset at switch point %0d", reset_point), 1);
    if (rate_now !== rate_sel) begin
      fail("rate_now differs from rate_sel after reset");
    end
    if (access_only) begin
      wait_cycles(300);
      return;
    end
    finish_case($sformatf("reset at switch point %0d", reset_point));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string keep;
    string reset_on;
    int    rate_value;

`ifdef VERILATOR
    $assertoff;
`endif

    cycle          = 0;
    last_progress  = 0;
    checks         = 0;
    bench_failed   = 0;
    late_launches  = 0;
    early_launches = 0;
    traffic_on     = 0;
    switch_active  = 0;
    switch_index   = 0;
    old_rises      = 0;
    new_after_eleven = 0;
    new_rise_count = 0;
    new_started    = 0;
    quiet_fell     = 0;
    phase_armed    = 0;
    known_armed    = 0;
    reset_window   = 0;
    expect_edge    = 0;
    watch_release  = 0;
    core_edges     = 0;
    core_source    = SRC_NONE;
    last_change    = 0.0;
    shortest_phase = 1000.0;
    rise_wide      = -1.0;
    rise_narrow    = -1.0;
    rise_scan      = -1.0;
    rise_core      = -1.0;
    rises_wide     = 0;
    rises_narrow   = 0;
    rises_scan     = 0;
    run_wide       = 1;
    run_narrow     = 1;
    run_scan       = 1;

    rst_n             = 1'b1;
    rate_sel          = 1'b0;
    test_mode         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;
    xf_spec_in_valid  = 1'b0;
    xf_spec_in_data   = '0;
    xf_spec_out_ready = 1'b0;
    xf_time_valid     = 1'b0;
    xf_time_data      = '0;
    dec_ext_credit    = 1'b0;
    dec_apr_valid     = 1'b0;
    dec_apr_data      = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "switch";
    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("then=%s", then_name)) then_name = "short";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("switches=%d", switches)) switches = 10;
    if (!$value$plusargs("first_switch=%d", first_switch)) first_switch = 1500;
    if (!$value$plusargs("switch_spacing=%d", switch_spacing)) switch_spacing = 3300;
    if (!$value$plusargs("last_launch=%d", last_launch)) last_launch = 8;
    if (!$value$plusargs("first_resume=%d", first_resume)) first_resume = 4;
    if (!$value$plusargs("reset_point=%d", reset_point)) reset_point = 0;
    if (!$value$plusargs("reset_cycle=%d", reset_cycle)) reset_cycle = 1500;
    if (!$value$plusargs("drain=%d", drain_cycles)) drain_cycles = 2500;
    if (!$value$plusargs("keep=%s", keep)) keep = "all";
    if (!$value$plusargs("reset_on=%s", reset_on)) reset_on = "any";
    if (!$value$plusargs("access_only=%d", access_only)) access_only = 0;
    if (!$value$plusargs("rate=%d", rate_value)) rate_value = 0;
    rate_sel = rate_value[0];
    if (!$value$plusargs("spec_gap=%d", spec_gap_pct)) spec_gap_pct = 10;
    if (!$value$plusargs("time_gap=%d", time_gap_pct)) time_gap_pct = 10;
    if (!$value$plusargs("out_ready=%d", out_ready_pct)) out_ready_pct = 90;
    if (!$value$plusargs("apr_gap=%d", apr_gap_pct)) apr_gap_pct = 10;
    if (!$value$plusargs("credit_delay=%d", credit_delay)) credit_delay = 12;
    time_latency = 8;
    apr_delay    = 16;
    random_state = 32'h1f2e_3d4c ^ (32'(seed) * 32'h9e37_79b9);

    $display("RESULT test=%s case=%s then=%s seed=%0d rate=%0d offsets %0d/%0d/%0d ps",
             test_name, case_name, then_name, seed, rate_sel, offset_wide_ps, offset_narrow_ps, offset_scan_ps);

    if (test_name == "switch") begin
      test_switch();
    end else if (test_name == "reset_mid") begin
      test_reset_mid(reset_on);
    end else if (test_name == "reset_start") begin
      test_reset_start();
    end else if (test_name == "reset_clocks") begin
      test_reset_clocks(keep);
    end else if (test_name == "reset_switch") begin
      test_reset_switch();
    end else begin
      fail($sformatf("unknown test '%s'", test_name));
    end

    if (!bench_failed) begin
      $display("%0d checks passed", checks);
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog in simulated time
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) begin
      limit_us = 200.0;
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog at %0.1f us: %s", limit_us, progress()));
  end

endmodule
