// ============================================================================
// flint_det_tb.sv  Self-checking top-level testbench of the slice
// ============================================================================

module flint_det_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SPEC_WORDS  = 8192;
  localparam int OUT_WORDS   = 8192;
  localparam int TIME_WORDS  = 16384;
  localparam int EXT_WORDS   = 32768;
  localparam int APR_WORDS   = 16384;
  localparam int CASE_WORDS  = 128;
  localparam int MAX_BLOCKS  = CASE_WORDS - 8;
  localparam int MAX_INPUTS  = 2 * MAX_BLOCKS;

  localparam int BEATS       = 256;
  localparam int SAMPLES     = 512;
  localparam int EXT_CREDITS = 16;
  localparam int APR_CREDITS = 4;

  // Shortest reset that the slice must accept
  localparam real RESET_NS = 30.0;

  // Quiet cycles after the last expected beat, more than one rail-pass
  localparam longint DRAIN_CYCLES = 2500;

  // No transfer of any kind for this long ends the run
  localparam longint STALL_LIMIT = 40000;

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

  // ==========================================================================
  // Bench state
  // ==========================================================================

  longint cycle;
  longint last_progress;

  // Spectrum input
  int     spec_next;
  bit     spec_offered;
  int     inputs_received;
  longint header_held;
  bit     hold_released;

  // Spectrum output
  int     out_taken;
  bit     out_waiting;
  logic [63:0] out_waiting_data;
  longint out_block_cycle [MAX_BLOCKS];

  // Time samples
  int     time_next;
  bit     time_offered;

  // Extrinsic beats and credits
  int     ext_taken;
  int     ext_credits;
  longint credit_due [EXT_CREDITS];
  int     credit_head;
  int     credit_tail;
  int     credit_queued;

  // Rail being received
  int     rail_beat;
  int     rail_slot;
  int     rail_block;
  int     rail_pass;
  bit     rail_request;
  longint rail_first_cycle;

  // Slots as seen on the extrinsic port
  bit     slot_busy       [2];
  int     slot_block      [2];
  int     slot_rails_done [2];
  int     slot_blocks     [2];

  // Blocks
  int     blocks_started;
  int     blocks_done;
  longint done_cycle     [MAX_BLOCKS];
  longint q1_end_cycle   [MAX_BLOCKS];
  bit     q1_done        [MAX_BLOCKS];
  longint longest_wait;

  // A priori requests, in completion order
  int     request_block   [2 * MAX_BLOCKS];
  int     request_rail    [2 * MAX_BLOCKS];
  longint request_ready   [2 * MAX_BLOCKS];
  int     request_head;
  int     request_tail;
  int     apr_beat;
  int     apr_sent;
  int     apr_credits;
  bit     apr_complete   [MAX_BLOCKS][2];
  int     apr_extra_sent;

  // Rate switches
  longint wide_rises;
  longint narrow_rises;
  longint narrow_at_wide_rise;
  longint wide_at_narrow_rise;
  longint next_switch;
  longint low_until;
  longint out_deadline;
  bit     hold_out_ready;
  int     switches_done;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string test_name;
  string case_name;
  string then_name;
  string then_test;
  string case_root;
  real   period_ns;
  int    seed;

  bit    narrow_rate;
  int    spec_gap_pct;
  int    time_gap_pct;
  int    out_ready_pct;
  int    time_latency;
  int    credit_delay;
  int    starve_period;
  int    starve_length;
  int    apr_delay;
  int    apr_gap_pct;
  int    abort_after_ext;
  int    apr_extra_period;
  int    switch_period;
  int    switch_limit;
  bit    measure;
  bit    expect_apr_stall;
  bit    apr_after_q1;
  int    rail_limit;
  int    hold_apr_blocks;
  int    hold_time_block;
  int    hold_cycles;

  task automatic choose_settings();
    narrow_rate      = 0;
    spec_gap_pct     = 0;
    time_gap_pct     = 0;
    out_ready_pct    = 100;
    time_latency     = 8;
    credit_delay     = 4;
    starve_period    = 0;
    starve_length    = 0;
    apr_delay        = 16;
    apr_gap_pct      = 0;
    abort_after_ext  = 0;
    apr_extra_period = 0;
    switch_period    = 0;
    switch_limit     = 0;
    measure          = 0;
    expect_apr_stall = 0;
    apr_after_q1     = 0;
    rail_limit       = 0;
    hold_apr_blocks  = 0;
    hold_time_block  = -1;
    hold_cycles      = 0;

    case (test_name)
      "workload": begin
        measure = 1;
      end
      "narrow": begin
        narrow_rate = 1;
      end
      "backpressure": begin
        spec_gap_pct  = 30;
        time_gap_pct  = 30;
        out_ready_pct = 45;
        time_latency  = 200;
        apr_gap_pct   = 30;
        credit_delay  = 12;
      end
      "credits_starved": begin
        credit_delay  = 20;
        starve_period = 3000;
        starve_length = 2000;
      end
      "apr_late": begin
        apr_delay        = 2000;
        expect_apr_stall = 1;
      end
      "reset_mid": begin
        abort_after_ext = 300;
      end
      "rate_switch": begin
        spec_gap_pct     = 10;
        out_ready_pct    = 80;
        time_latency     = 0;
        apr_extra_period = 3;
        switch_period    = 1500;
        switch_limit     = 9;
      end
      "passes_mixed": begin
        time_latency     = 0;
        apr_extra_period = 2;
      end
      "ends_even": begin
        time_latency = 0;
      end
      "apr_after_q1": begin
        credit_delay = 0;
        apr_delay    = 0;
        apr_after_q1 = 1;
        rail_limit   = 1024;
      end
      "buffers_held": begin
        hold_apr_blocks = 2;
        hold_time_block = 2;
        hold_cycles     = 200;
      end
      "pilots_params", "ends_odd", "no_pilot": begin
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase
  endtask

  // ==========================================================================
  // Failure and random numbers
  // ==========================================================================

  task automatic fail(input string reason);
    $display("RESULT test=%s case=%s cycle=%0d FAIL", test_name, case_name, cycle);
    $display("BENCH FAIL: %s", reason);
    $finish;

    // $finish ends the run at the end of this time step; nothing after it
    // may print a pass
    wait (1'b0);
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
  // Clocks
  // ==========================================================================

  // The three sources are asynchronous, so their phases are offset by
  // amounts that keep every edge of one clear of the other two.
  real wide_half;
  real narrow_half;
  real scan_half;

  initial begin
    clk_wide = 1'b0;
    #0.3;
    forever begin
      #(wide_half) clk_wide = ~clk_wide;
    end
  end

  initial begin
    clk_narrow = 1'b0;
    #0.713;
    forever begin
      #(narrow_half) clk_narrow = ~clk_narrow;
    end
  end

  initial begin
    clk_scan = 1'b0;
    #2.171;
    forever begin
      #(scan_half) clk_scan = ~clk_scan;
    end
  end

  // Rising edges of the two rate sources, each with the other's count at
  // its last rise, for the rate switch sequence
  always @(posedge clk_wide) begin
    wide_rises++;
    narrow_at_wide_rise = narrow_rises;
  end

  always @(posedge clk_narrow) begin
    narrow_rises++;
    wide_at_narrow_rise = wide_rises;
  end

  function automatic longint current_rises();
    return narrow_rate ? narrow_rises : wide_rises;
  endfunction

  // Rises of the other source up to the last rise of the selected one
  function automatic longint other_rises_at_rise();
    return narrow_rate ? wide_at_narrow_rise : narrow_at_wide_rise;
  endfunction

  // Every step of the bench runs at the falling edge of the selected clock.
  // The slice's outputs are registered, so they are stable there, and the
  // inputs set there are taken at the next rising edge.
  task automatic next_cycle();
    if (narrow_rate) begin
      @(negedge clk_narrow);
    end else begin
      @(negedge clk_wide);
    end
    cycle++;
  endtask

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

  bit two_pass     [MAX_BLOCKS];
  int ext_offset   [MAX_BLOCKS];
  int apr_offset   [MAX_BLOCKS];
  bit no_channel   [MAX_BLOCKS];

  // Headers, and the data and pilot blocks of the spectrum input in order
  bit is_header    [SPEC_WORDS];
  int input_end    [MAX_INPUTS];
  int input_block  [MAX_INPUTS];
  int input_count;

  // Walks the case's own spectrum stream. A data block whose parameter set
  // has every tap 0 carries no channel information.
  task automatic parse_spectrum_in(input string name);
    int          index;
    int          block;
    logic [1:0]  kind;
    bit          taps_zero;

    for (int i = 0; i < SPEC_WORDS; i++) begin
      is_header[i] = 0;
    end
    index       = 0;
    block       = 0;
    input_count = 0;
    taps_zero   = 0;

    while (index < spec_count) begin
      is_header[index] = 1;
      kind = spec_in_mem[index][63:62];
      case (kind)
        2'd0, 2'd1: begin
          if (input_count >= MAX_INPUTS || (kind == 2'd0 && block >= block_count)) begin
            fail($sformatf("case %s: more blocks in the spectrum input than the summary gives", name));
          end
          input_end[input_count]   = index + BEATS;
          input_block[input_count] = kind == 2'd0 ? block : -1;
          input_count++;
          if (kind == 2'd0) begin
            no_channel[block] = taps_zero;
            block++;
          end
          index += BEATS + 1;
        end
        2'd2: begin
          taps_zero = spec_in_mem[index + 1][47:0] == '0;
          index += 2;
        end
        default: begin
          index++;
        end
      endcase
    end

    if (index != spec_count || block != block_count) begin
      fail($sformatf("case %s: spectrum input holds %0d data blocks in %0d beats, summary %0d in %0d",
                     name, block, index, block_count, spec_count));
    end
  endtask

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

    // Offsets of each data block in the extrinsic and a priori vectors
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

    parse_spectrum_in(name);
  endtask

  task automatic clear_state();
    spec_next      = 0;
    spec_offered   = 0;
    inputs_received = 0;
    header_held    = 0;
    hold_released  = 0;
    out_taken      = 0;
    out_waiting    = 0;
    out_waiting_data = '0;
    time_next      = 0;
    time_offered   = 0;
    ext_taken      = 0;
    ext_credits    = EXT_CREDITS;
    credit_head    = 0;
    credit_tail    = 0;
    credit_queued  = 0;
    rail_beat      = 0;
    rail_slot      = 0;
    rail_block     = 0;
    rail_pass      = 0;
    rail_request   = 0;
    rail_first_cycle = 0;
    blocks_started = 0;
    blocks_done    = 0;
    longest_wait   = 0;
    request_head   = 0;
    request_tail   = 0;
    apr_beat       = 0;
    apr_sent       = 0;
    apr_credits    = APR_CREDITS;
    apr_extra_sent = 0;
    low_until      = 0;
    out_deadline   = 0;
    hold_out_ready = 0;
    switches_done  = 0;
    next_switch    = cycle + longint'(switch_period);
    for (int s = 0; s < 2; s++) begin
      slot_busy[s]       = 0;
      slot_block[s]      = 0;
      slot_rails_done[s] = 0;
      slot_blocks[s]     = 0;
    end
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      out_block_cycle[b] = 0;
      done_cycle[b]      = 0;
      q1_end_cycle[b]    = 0;
      q1_done[b]         = 0;
      apr_complete[b][0] = 0;
      apr_complete[b][1] = 0;
    end
    for (int i = 0; i < EXT_CREDITS; i++) begin
      credit_due[i] = 0;
    end
    last_progress = cycle;
  endtask

  // ==========================================================================
  // Transform engine: spectrum input
  // ==========================================================================

  // A data block keeps its received buffer until the equalizer has read all
  // of it, which is after its first output beat. Both buffers are therefore
  // held while the last two blocks in are data blocks that have not started
  // to leave. A pilot's buffer is freed at no point seen at the ports, so
  // a pilot among the two leaves the question open.
  function automatic bit both_buffers_held();
    int older;

    if (inputs_received < 2) begin
      return 0;
    end
    older = input_block[inputs_received - 2];
    return older >= 0 && input_block[inputs_received - 1] >= 0 && out_taken <= older * BEATS;
  endfunction

  task automatic drive_spectrum_in();
    if (!spec_offered && spec_next < spec_count && !chance(spec_gap_pct)) begin
      spec_offered = 1;
    end
    xf_spec_in_valid = spec_offered;
    xf_spec_in_data  = spec_offered ? spec_in_mem[spec_next] : '0;

    if (spec_offered && xf_spec_in_ready) begin
      if (is_header[spec_next] && both_buffers_held()) begin
        fail($sformatf("header beat %0d taken (xf_spec_in_ready high) while both received buffers hold data blocks %0d and %0d, neither of which has started to leave",
                       spec_next, input_block[inputs_received - 2], input_block[inputs_received - 1]));
      end
      if (inputs_received < input_count && spec_next == input_end[inputs_received]) begin
        inputs_received++;
      end
      spec_next++;
      spec_offered  = 0;
      last_progress = cycle;
    end
  endtask

  // ==========================================================================
  // Transform engine: spectrum output
  // ==========================================================================

  task automatic take_spectrum_out();
    bit ready;

    if (out_waiting && !(xf_spec_out_valid && xf_spec_out_data == out_waiting_data)) begin
      fail($sformatf("spectrum output beat %0d dropped or changed while not taken", out_taken));
    end

    ready = !hold_out_ready && chance(out_ready_pct);
    xf_spec_out_ready = ready;
    out_waiting       = xf_spec_out_valid && !ready;
    out_waiting_data  = xf_spec_out_data;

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
      last_progress = cycle;
    end
  endtask

  // ==========================================================================
  // Transform engine: time samples
  // ==========================================================================

  // A block's samples leave only after its whole spectrum has been taken
  function automatic bit time_block_open();
    int block;

    block = time_next / SAMPLES;
    if (time_next >= time_count || out_taken < (block + 1) * BEATS) begin
      return 0;
    end
    if (block == hold_time_block && !hold_released) begin
      return 0;
    end
    return cycle >= out_block_cycle[block] + longint'(time_latency);
  endfunction

  task automatic drive_time();
    if (!time_offered && time_block_open() && !chance(time_gap_pct)) begin
      time_offered = 1;
    end
    xf_time_valid = time_offered;
    xf_time_data  = time_offered ? time_mem[time_next] : '0;

    if (time_offered && xf_time_ready) begin
      time_next++;
      time_offered  = 0;
      last_progress = cycle;
    end
  endtask

  // ==========================================================================
  // Decoder: extrinsic beats
  // ==========================================================================

  // A new rail on the port is identified from its first beat, by the slot
  // and request bits alone.
  task automatic start_rail(input int slot, input bit rail, input bit request);
    int block;

    if (rail == 1'b0 && !request && slot_busy[slot] && two_pass[slot_block[slot]] &&
        slot_rails_done[slot] == 2) begin
      rail_pass = 2;
    end else if (rail == 1'b0) begin
      if (slot_busy[slot]) begin
        fail($sformatf("slot %0d starts a new block with block %0d unfinished after %0d rails",
                       slot, slot_block[slot], slot_rails_done[slot]));
      end
      block = blocks_started;
      if (block >= block_count) begin
        fail($sformatf("extrinsic rail for block %0d, but only %0d blocks were sent", block, block_count));
      end
      if (request != two_pass[block]) begin
        fail($sformatf("block %0d starts as a %0s block, but it has %0s", block,
                       request ? "two-pass" : "one-pass", two_pass[block] ? "two passes" : "one pass"));
      end
      blocks_started++;
      slot_blocks[slot]++;
      slot_busy[slot]       = 1;
      slot_block[slot]      = block;
      slot_rails_done[slot] = 0;
      rail_pass             = 0;
    end else begin
      if (!slot_busy[slot] || (slot_rails_done[slot] != 1 && slot_rails_done[slot] != 3)) begin
        fail($sformatf("slot %0d sends rail Q out of order (rails done %0d)", slot, slot_rails_done[slot]));
      end
      rail_pass = slot_rails_done[slot];
    end

    rail_slot        = slot;
    rail_block       = slot_block[slot];
    rail_request     = request;
    rail_first_cycle = cycle;

    // A second pass needs its rail's a priori values complete
    if (rail_pass >= 2 && !apr_complete[rail_block][rail_pass - 2]) begin
      fail($sformatf("block %0d rail %0s pass 2 began before its a priori values were returned",
                     rail_block, rail_pass == 2 ? "I" : "Q"));
    end
    if (rail_pass == 2 && cycle - q1_end_cycle[rail_block] > longest_wait) begin
      longest_wait = cycle - q1_end_cycle[rail_block];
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
    if (rail_pass == 1) begin
      q1_end_cycle[block] = cycle;
      q1_done[block]      = 1;
    end

    if (slot_rails_done[slot] == (two_pass[block] ? 4 : 2)) begin
      slot_busy[slot]   = 0;
      done_cycle[blocks_done] = cycle;
      blocks_done++;
    end
  endtask

  // A priori value of one bit of one step, as the decoder returned it
  function automatic int a_priori(input int block, input int pass, input int step, input int bit_index);
    logic [32:0] word;

    if (pass < 2) begin
      return 0;
    end
    word = apr_mem[apr_offset[block] + (pass - 2) * BEATS + step / 2];
    return int'($signed(word[16 * (step % 2) + 8 * bit_index +: 8]));
  endfunction

  // With every tap 0 every branch of a step has the same channel metric, so
  // the LLR of the step is its own a priori value and the extrinsic is 0,
  // whatever the samples and the a priori values.
  task automatic check_no_channel(input logic [41:0] beat);
    int upper;
    int lower;

    if (beat[31:0] == '0) begin
      return;
    end
    upper = BEATS + rail_beat;
    lower = BEATS - 1 - rail_beat;
    fail($sformatf("extrinsic beat of block %0d rail-pass %0d step pair %0d on a channel with every tap 0: E0 %0d E1 %0d of step %0d (La %0d %0d), E0 %0d E1 %0d of step %0d (La %0d %0d); each must be 0",
                   rail_block, rail_pass, rail_beat,
                   $signed(beat[7:0]), $signed(beat[15:8]), upper,
                   a_priori(rail_block, rail_pass, upper, 0), a_priori(rail_block, rail_pass, upper, 1),
                   $signed(beat[23:16]), $signed(beat[31:24]), lower,
                   a_priori(rail_block, rail_pass, lower, 0), a_priori(rail_block, rail_pass, lower, 1)));
  endtask

  task automatic take_extrinsic(input logic [41:0] beat);
    logic [41:0] expected;

    if (ext_taken >= ext_count) begin
      fail($sformatf("extrinsic beat %0d beyond the %0d expected: %011h", ext_taken, ext_count, beat));
    end

    if (rail_beat == 0) begin
      start_rail(int'(beat[40]), beat[39], beat[41]);
    end else if (int'(beat[40]) != rail_slot) begin
      fail($sformatf("extrinsic beat %0d of a rail of slot %0d carries slot %0d",
                     rail_beat, rail_slot, beat[40]));
    end

    if (no_channel[rail_block]) begin
      check_no_channel(beat);
    end

    expected = ext_mem[ext_offset[rail_block] + rail_pass * BEATS + rail_beat];
    if ((beat & ~(42'd1 << 40)) !== expected) begin
      fail($sformatf("extrinsic beat of block %0d rail-pass %0d step pair %0d is %011h, expected %011h (slot bit masked)",
                     rail_block, rail_pass, rail_beat, beat & ~(42'd1 << 40), expected));
    end

    ext_taken++;
    rail_beat++;
    if (rail_beat == BEATS) begin
      rail_beat = 0;
      end_rail();
    end
  endtask

  task automatic serve_extrinsics();
    bit starving;

    // A beat needs a credit in hand before this edge
    if (dec_ext_valid) begin
      if (ext_credits == 0) begin
        fail($sformatf("extrinsic beat %0d sent with no credit", ext_taken));
      end
      ext_credits--;
      take_extrinsic(dec_ext_data);
      credit_due[credit_tail] = cycle + longint'(credit_delay);
      credit_tail = (credit_tail + 1) % EXT_CREDITS;
      credit_queued++;
      last_progress = cycle;
    end

    // One credit back per cycle, once consumed, unless the decoder starves the slice
    starving = starve_period > 0 && (cycle % longint'(starve_period)) < longint'(starve_length);
    dec_ext_credit = 0;
    if (credit_queued > 0 && credit_due[credit_head] <= cycle && !starving) begin
      dec_ext_credit = 1;
      credit_head    = (credit_head + 1) % EXT_CREDITS;
      credit_queued--;
      ext_credits++;
    end
  endtask

  // ==========================================================================
  // Decoder: a priori beats
  // ==========================================================================

  // Some rails hold back the last bit of beat 255 and end with one more
  // beat, which the slice must discard while returning its credit. That
  // beat carries the inverse of beat 0, so a slice that wrote it would
  // change the second pass.
  function automatic bit extra_rail(input int index);
    return apr_extra_period > 0 && index % apr_extra_period == apr_extra_period - 1;
  endfunction

  // A decoder whose codeword spans the block may answer its rail I only
  // once it also has rail Q1, and a held decoder answers nothing of the
  // first blocks until the bench lets go.
  function automatic bit request_answerable();
    int block;

    if (request_head >= request_tail || request_ready[request_head] > cycle) begin
      return 0;
    end
    block = request_block[request_head];
    if (apr_after_q1 && request_rail[request_head] == 0 && !q1_done[block]) begin
      return 0;
    end
    return hold_released || block >= hold_apr_blocks;
  endfunction

  task automatic serve_a_priori();
    bit send;
    int block;
    int rail;
    int rail_beats;
    int base;

    send = request_answerable() && apr_credits > 0 && !chance(apr_gap_pct);
    dec_apr_valid = send;
    dec_apr_data  = '0;

    if (send) begin
      block      = request_block[request_head];
      rail       = request_rail[request_head];
      base       = apr_offset[block] + rail * BEATS;
      rail_beats = extra_rail(request_head) ? BEATS + 1 : BEATS;
      if (apr_beat < BEATS) begin
        dec_apr_data = apr_mem[base + apr_beat];
        if (rail_beats > BEATS) begin
          dec_apr_data[32] = 1'b0;
        end
        apr_sent++;
      end else begin
        dec_apr_data = {1'b1, ~apr_mem[base][31:0]};
        apr_extra_sent++;
      end
      apr_credits--;
      apr_beat++;
      if (apr_beat == rail_beats) begin
        apr_complete[block][rail] = 1;
        apr_beat = 0;
        request_head++;
      end
      last_progress = cycle;
    end

    // Credits come back only for beats that were sent
    if (dec_apr_credit) begin
      apr_credits++;
      if (apr_credits > APR_CREDITS) begin
        fail("a priori credit returned with no beat outstanding");
      end
    end
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  task automatic check_quiet_in_reset();
    if (xf_spec_in_ready || xf_spec_out_valid || xf_time_ready || dec_ext_valid || dec_apr_credit) begin
      fail($sformatf("port active in reset: spec_in_ready %b spec_out_valid %b time_ready %b ext_valid %b apr_credit %b",
                     xf_spec_in_ready, xf_spec_out_valid, xf_time_ready, dec_ext_valid, dec_apr_credit));
    end
  endtask

  // The neighbours keep offering beats and credits during the reset, so a
  // port that takes anything shows it afterwards as a stray credit, a
  // duplicate beat or an output mismatch.
  task automatic apply_reset();
    realtime start;

    rst_n = 1'b0;
    start = $realtime;
    while ($realtime - start < RESET_NS - 0.01) begin
      xf_spec_in_valid  = 1'b1;
      xf_spec_in_data   = {next_random(), next_random()};
      xf_spec_out_ready = 1'b1;
      xf_time_valid     = 1'b1;
      xf_time_data      = 48'({next_random(), next_random()});
      dec_ext_credit    = 1'b1;
      dec_apr_valid     = 1'b1;
      dec_apr_data      = 33'({next_random(), next_random()});
      next_cycle();
      check_quiet_in_reset();
    end

    rst_n             = 1'b1;
    xf_spec_in_valid  = 1'b0;
    xf_spec_out_ready = 1'b0;
    xf_time_valid     = 1'b0;
    dec_ext_credit    = 1'b0;
    dec_apr_valid     = 1'b0;
  endtask

  // ==========================================================================
  // Rate switch
  // ==========================================================================

  function automatic bit outputs_low();
    return !(xf_spec_in_ready || xf_spec_out_valid || xf_time_ready || dec_ext_valid || dec_apr_credit);
  endfunction

  task automatic check_outputs_low(input string where);
    if (!outputs_low()) begin
      fail($sformatf("port output high while the ports are quiet (switch %0d, %s): spec_in_ready %b spec_out_valid %b time_ready %b ext_valid %b apr_credit %b",
                     switches_done, where, xf_spec_in_ready, xf_spec_out_valid, xf_time_ready,
                     dec_ext_valid, dec_apr_credit));
    end
  endtask

  // The engine keeps its ready high, so a slice that counted a transfer
  // without its own valid would lose a beat.
  task automatic quiet_inputs();
    xf_spec_in_valid  = 1'b0;
    xf_spec_in_data   = '0;
    xf_spec_out_ready = 1'b1;
    xf_time_valid     = 1'b0;
    xf_time_data      = '0;
    dec_ext_credit    = 1'b0;
    dec_apr_valid     = 1'b0;
    dec_apr_data      = '0;
  endtask

  // Both neighbours follow the rule for the neighbours, counting rises of the
  // source clocks from the change of rate_sel, which happens at this falling
  // edge. They launch beats and credits up to old edge 8 and again from the
  // 4th new-clock rise after old edge 11. Every output is low from old edge 5
  // up to the 10th new-clock rise after old edge 10, one rise before the
  // earliest reopening.
  //
  // The switches start in turn while a spectrum output beat is offered,
  // while a priori beats flow and while time samples flow, so that beats
  // and credits are in flight up to old edge 8. In the first kind the engine
  // holds the offered beat until the 12th new-clock rise after old edge 11,
  // the latest new edge 9, when it must be offered again.
  function automatic bit switch_due();
    if (switch_limit == 0 || switches_done >= switch_limit || cycle < next_switch) begin
      return 0;
    end
    case (switches_done % 3)
      0: return xf_spec_out_valid;
      1: return request_head < request_tail && request_ready[request_head] <= cycle && apr_credits > 0;
      default: return time_block_open() && xf_time_ready;
    endcase
  endfunction

  task automatic rate_switch();
    bit hold_beat;

    longint new_at_ten;
    longint new_at_eleven;

    hold_beat      = switches_done % 3 == 0;
    hold_out_ready = hold_beat;
    rate_sel       = ~rate_sel;
    switches_done++;

    // Old edges 0 to 8
    for (int edge_index = 0; edge_index <= 8; edge_index++) begin
      if (edge_index > 0) begin
        next_cycle();
      end
      if (edge_index >= 5) begin
        check_outputs_low($sformatf("old edge %0d", edge_index));
      end
      out_waiting = 0;
      step();
    end

    // Old edges 9 to 11
    new_at_ten    = 0;
    new_at_eleven = 0;
    for (int edge_index = 9; edge_index <= 11; edge_index++) begin
      next_cycle();
      check_outputs_low($sformatf("old edge %0d", edge_index));
      quiet_inputs();
      if (edge_index == 10) begin
        new_at_ten = other_rises_at_rise();
      end
      if (edge_index == 11) begin
        new_at_eleven = other_rises_at_rise();
      end
    end

    // New clock up to its 4th rise after old edge 11
    narrow_rate  = ~narrow_rate;
    low_until    = new_at_ten + 10;
    out_deadline = hold_beat ? new_at_eleven + 12 : 0;
    forever begin
      next_cycle();
      if (current_rises() - new_at_eleven >= 4) begin
        break;
      end
      check_outputs_low($sformatf("new-clock rise %0d after old edge 10", current_rises() - new_at_ten));
      quiet_inputs();
    end
    last_progress = cycle;
  endtask

  // ==========================================================================
  // One case
  // ==========================================================================

  function automatic bit all_delivered();
    return spec_next == spec_count && out_taken == out_count && time_next == time_count &&
           ext_taken == ext_count && apr_sent == apr_count;
  endfunction

  function automatic string progress();
    return $sformatf("spec_in %0d/%0d spec_out %0d/%0d time %0d/%0d ext %0d/%0d apr %0d/%0d blocks done %0d/%0d",
                     spec_next, spec_count, out_taken, out_count, time_next, time_count,
                     ext_taken, ext_count, apr_sent, apr_count, blocks_done, block_count);
  endfunction

  // The header after two data blocks that wait in the received buffers is
  // offered for hold_cycles cycles, and then the decoder and the engine let
  // the held blocks go.
  task automatic hold_buffers();
    if (spec_offered && is_header[spec_next] && both_buffers_held()) begin
      header_held++;
    end else begin
      header_held = 0;
    end
    if (header_held >= longint'(hold_cycles)) begin
      hold_released = 1;
      $display("RESULT test=%s case=%s cycle=%0d header beat %0d not taken in %0d cycles with data blocks %0d and %0d held; blocks released",
               test_name, case_name, cycle, spec_next, hold_cycles,
               input_block[inputs_received - 2], input_block[inputs_received - 1]);
    end
  endtask

  // Every step: check the held output beat, then set each input and count
  // the transfers that the next rising edge completes.
  task automatic step();
    if (low_until > 0) begin
      if (current_rises() <= low_until) begin
        check_outputs_low($sformatf("new-clock rise %0d after old edge 10", current_rises() - low_until + 10));
      end else begin
        low_until = 0;
      end
    end

    if (out_deadline > 0 && current_rises() >= out_deadline) begin
      if (!xf_spec_out_valid) begin
        fail($sformatf("spectrum output beat %0d not offered again by new edge 9 of switch %0d",
                       out_taken, switches_done));
      end
      out_deadline   = 0;
      hold_out_ready = 0;
    end

    take_spectrum_out();
    drive_spectrum_in();
    drive_time();
    serve_extrinsics();
    serve_a_priori();

    if (hold_cycles > 0 && !hold_released) begin
      hold_buffers();
    end

    // A rail sends one beat per step pair, 512 cycles in all. With credits
    // back at once nothing stalls it, as a priori waits fall at turnarounds.
    if (rail_limit > 0 && rail_beat > 0 && cycle - rail_first_cycle > longint'(rail_limit)) begin
      fail($sformatf("block %0d rail %0s pass %0d of slot %0s stopped: %0d of %0d extrinsic beats %0d cycles after its first, %0d of %0d credits home, %0d a priori rails owed: %s",
                     rail_block, rail_pass % 2 == 0 ? "I" : "Q", rail_pass / 2 + 1, rail_slot == 0 ? "A" : "B",
                     rail_beat, BEATS, cycle - rail_first_cycle, ext_credits, EXT_CREDITS,
                     request_tail - request_head, progress()));
    end

    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles: %s", STALL_LIMIT, progress()));
    end
  endtask

  // Returns 1 when the case was cut short by a reset
  task automatic run_case(input string name, output bit aborted);
    longint start;
    longint drained;

    case_name = name;
    load_case(name);
    clear_state();
    start   = cycle;
    aborted = 0;

    // The first step runs in the cycle in which the reset ended
    while (!all_delivered() || credit_queued > 0 || apr_credits != APR_CREDITS) begin
      if (switch_due()) begin
        rate_switch();
        next_switch = cycle + longint'(switch_period) + longint'(next_random() % 1000);
      end
      step();
      if (abort_after_ext > 0 && ext_taken >= abort_after_ext) begin
        aborted = 1;
        $display("RESULT test=%s case=%s reset after %0d cycles: %s", test_name, name,
                 cycle - start, progress());
        return;
      end
      next_cycle();
    end

    // Nothing more may come out
    drained = cycle;
    while (cycle - drained < DRAIN_CYCLES) begin
      step();
      next_cycle();
    end

    if (blocks_done != block_count || blocks_started != block_count) begin
      fail($sformatf("%0d of %0d blocks completed", blocks_done, block_count));
    end

    if (switches_done < switch_limit) begin
      fail($sformatf("only %0d of %0d rate switches made under traffic", switches_done, switch_limit));
    end
    if (apr_extra_period > 0 && apr_extra_sent == 0) begin
      fail("no a priori beat was sent past the 256th of a rail");
    end

    $display("RESULT test=%s case=%s cycles %0d blocks %0d spec_out %0d ext %0d apr %0d extra apr %0d rate switches %0d longest second-pass wait %0d PASS",
             test_name, name, drained - start, block_count, out_taken, ext_taken, apr_sent, apr_extra_sent,
             switches_done, longest_wait);

    if (apr_after_q1 && (slot_blocks[0] == 0 || slot_blocks[1] == 0)) begin
      fail($sformatf("the decoder that waits for Q1 saw %0d blocks in slot A and %0d in slot B",
                     slot_blocks[0], slot_blocks[1]));
    end

    if (expect_apr_stall && longest_wait < 1000) begin
      fail($sformatf("late a priori values did not hold a second pass (longest wait %0d cycles)", longest_wait));
    end

    if (measure) begin
      if (blocks_done < 12) begin
        fail("too few blocks to measure the block rate");
      end
      $display("FIGURE cycles_per_block %0d", (done_cycle[11] - done_cycle[3] + 4) / 8);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    bit    aborted;
    string rate_name;

    cycle         = 0;
    last_progress = 0;
    wide_rises    = 0;
    narrow_rises  = 0;
    narrow_at_wide_rise = 0;
    wide_at_narrow_rise = 0;
    random_state  = 32'h1f2e_3d4c;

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

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    wide_half   = period_ns / 2.0;
    narrow_half = period_ns * 0.8;
    scan_half   = period_ns * 4.0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
    end
    if (!$value$plusargs("then=%s", then_name)) begin
      then_name = "";
    end
    if (!$value$plusargs("then_test=%s", then_test)) begin
      then_test = "";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h1f2e_3d4c ^ (32'(seed) * 32'h9e37_79b9);
    choose_settings();
    rate_sel = narrow_rate;

    rate_name = narrow_rate ? "narrow" : "wide";
    $display("RESULT test=%s case=%s then=%s then_test=%s rate %s clk_wide %0.3f ns", test_name,
             case_name, then_name, then_test, rate_name, period_ns);

    next_cycle();
    apply_reset();
    run_case(case_name, aborted);

    // After a reset in mid-traffic the credits come back late, so a slice
    // that counted the credit pulses offered during the reset overruns 16.
    if (then_name != "") begin
      abort_after_ext = 0;
      if (then_test != "") begin
        test_name = then_test;
        choose_settings();
        if (narrow_rate != rate_sel) begin
          fail("the chained test must run at the rate of the first");
        end
      end else if (test_name == "reset_mid") begin
        credit_delay = 64;
      end
      apply_reset();
      run_case(then_name, aborted);
    end else if (aborted) begin
      fail("run cut short with no case to follow");
    end

`ifdef SCHEDULE_CHECKS
    if (!schedule_checks::report()) begin
      fail("schedule checks not bound or not exercised");
    end
`endif

    $display("BENCH PASS");
    $finish;
  end

  // Watchdog in simulated time, independent of the bench's own steps
  initial begin
    real limit_us;

    if (!$value$plusargs("limit_us=%f", limit_us)) begin
      limit_us = 400.0;
    end
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog at %0.1f us, cycle %0d: %s", limit_us, cycle, progress());
    $finish;
  end

endmodule
