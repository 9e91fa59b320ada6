// ============================================================================
// tb_core.sv  Detector core against model extrinsics, both slots
// ============================================================================

module tb_core;
  import flint_pkg::*;
  import bcjr_pkg::*;

  parameter int STATES = 8;

  localparam int MAX_BLOCKS = 64;
  localparam int MAX_EXT    = MAX_BLOCKS * 1024;
  localparam int MAX_APR    = MAX_BLOCKS * 512;

  // ==========================================================================
  // Clock, reset, vectors
  // ==========================================================================

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ports_quiet = 1'b0;
  longint cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [31:0]  meta [3];
  logic [67:0]  blocks [MAX_BLOCKS * 257];
  logic [43:0]  ext_expected [MAX_EXT];
  logic [35:0]  apr_words [MAX_APR];
  int           block_count;
  int           ext_count;
  int           apr_count;
  string        dir;
  int           credit_delay;
  int           apr_gap;
  int           block_gap;
  int           quiet_rate;
  int           seed;
  int           errors = 0;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic              eq_alloc_req = 1'b0;
  param_set_t        eq_alloc_params;
  logic              eq_alloc_grant;
  logic [1:0]        eq_alloc_index;
  logic              eq_filled = 1'b0;
  logic [1:0]        eq_filled_index;
  logic [5:0]        eq_rd_ce;
  logic [5:0][6:0]   eq_rd_addr;
  logic [5:0][63:0]  eq_rd_data;
  logic [41:0]       dec_ext_data;
  logic              dec_ext_valid;
  logic              dec_ext_credit = 1'b0;
  logic [32:0]       dec_apr_data = '0;
  logic              dec_apr_valid = 1'b0;
  logic              dec_apr_credit;

  bcjr_core #(.STATES(STATES)) dut (.*);

  // ==========================================================================
  // Equalized store and the filling front end
  // ==========================================================================

  logic [63:0] eq_memory [6][128];
  logic [5:0]  eq_read_last;
  logic [5:0][6:0] eq_read_addr;
  logic        fill_write;
  int          fill_macro;

  always_ff @(posedge clk) begin
    eq_read_last <= eq_rd_ce;
    eq_read_addr <= eq_rd_addr;
  end

  for (genvar macro = 0; macro < 6; macro++) begin : g_eq
    assign eq_rd_data[macro] = eq_read_last[macro] ? eq_memory[macro][eq_read_addr[macro]] : 64'h5a5a_0f0f_a5a5_f0f0 + 64'(cycle);
  end

  int   fill_block = 0;
  int   fill_word;
  int   fill_index;
  int   fill_state = 0;
  int   fill_wait = 0;

  always_ff @(posedge clk) begin
    eq_filled  <= 1'b0;
    fill_write <= 1'b0;
    case (fill_state)
      0: begin
        if (core_rst_n && fill_block < block_count) begin
          if (fill_wait > 0) begin
            fill_wait <= fill_wait - 1;
          end else begin
            eq_alloc_req    <= 1'b1;
            eq_alloc_params <= blocks[fill_block * 257][64:0];
            fill_state      <= 1;
          end
        end
      end
      1: begin
        if (eq_alloc_grant) begin
          eq_alloc_req <= 1'b0;
          fill_index   <= int'(eq_alloc_index);
          fill_word    <= 0;
          fill_state   <= 2;
        end
      end
      2: begin
        eq_memory[2 * fill_index + fill_word / 128][fill_word % 128] <= blocks[fill_block * 257 + 1 + fill_word][63:0];
        fill_write <= 1'b1;
        fill_macro <= 2 * fill_index + fill_word / 128;
        if (fill_word == 255) begin
          eq_filled       <= 1'b1;
          eq_filled_index <= 2'(fill_index);
          fill_block      <= fill_block + 1;
          fill_wait       <= block_gap;
          fill_state      <= 0;
        end
        fill_word <= fill_word + 1;
      end
      default: fill_state <= 0;
    endcase
  end

  // The buffer being filled is never read
  always_ff @(posedge clk) begin
    if (fill_write && eq_read_last[fill_macro]) begin
      $display("ERROR cycle %0d: read of macro %0d while it is filled", cycle, fill_macro);
      errors <= errors + 1;
    end
  end

  // ==========================================================================
  // Decoder: extrinsic check, credits, a priori return
  // ==========================================================================

  int   ext_received = 0;
  int   outstanding = 0;
  int   slot_block [2] = '{-1, -1};
  int   slot_pass [2];
  int   slot_beat [2] = '{0, 0};
  int   next_block = 0;
  int   apr_base [MAX_BLOCKS];
  int   ext_base [MAX_BLOCKS];
  int   passes [MAX_BLOCKS];
  int   credit_due [$];
  int   apr_queue_block [$];
  int   apr_queue_rail [$];
  int   apr_credits = APR_CREDITS;
  int   apr_sent = 0;
  int   apr_wait_count = 0;
  longint last_beat_cycle = 0;
  longint block_done [MAX_BLOCKS];
  longint first_beat_cycle = -1;

  always_ff @(posedge clk) begin
    if (dec_ext_valid) begin
      int         slot;
      int         block;
      int         index;
      logic [41:0] want;
      slot = int'(dec_ext_data[40]);
      if (slot_beat[slot] == 0) begin
        if (slot_block[slot] < 0 || slot_pass[slot] == passes[slot_block[slot]] - 1) begin
          slot_block[slot] = next_block;
          slot_pass[slot]  = 0;
          next_block       = next_block + 1;
        end else begin
          slot_pass[slot] = slot_pass[slot] + 1;
        end
      end
      block = slot_block[slot];
      if (block >= block_count) begin
        $display("ERROR cycle %0d: beat beyond the last block", cycle);
        errors <= errors + 1;
      end else begin
        index = ext_base[block] + 256 * slot_pass[slot] + slot_beat[slot];
        want  = ext_expected[index][41:0];
        want[40] = dec_ext_data[40];
        if (dec_ext_data !== want) begin
          if (errors < 20) begin
            $display("ERROR cycle %0d: block %0d pass %0d beat %0d got %011h want %011h", cycle, block, slot_pass[slot], slot_beat[slot], dec_ext_data, want);
          end
          errors <= errors + 1;
        end
        if (slot_beat[slot] == 255 && slot_pass[slot] == passes[block] - 1) begin
          block_done[block] = cycle;
        end
        if (dec_ext_data[41] && slot_beat[slot] == 255) begin
          apr_queue_block.push_back(block);
          apr_queue_rail.push_back(int'(dec_ext_data[39]));
        end
      end
      slot_beat[slot] = (slot_beat[slot] + 1) % 256;
      ext_received <= ext_received + 1;
      if (first_beat_cycle < 0) begin
        first_beat_cycle <= cycle;
      end
      last_beat_cycle <= cycle;
      credit_due.push_back(int'(cycle) + 1 + (credit_delay > 0 ? $urandom_range(0, credit_delay) : 0));
      outstanding = outstanding + 1;
      if (outstanding > EXT_CREDITS) begin
        $display("ERROR cycle %0d: beat sent without a credit", cycle);
        errors <= errors + 1;
      end
    end
    dec_ext_credit <= 1'b0;
    if (credit_due.size() > 0 && credit_due[0] <= int'(cycle) && !ports_quiet) begin
      void'(credit_due.pop_front());
      dec_ext_credit <= 1'b1;
      outstanding = outstanding - 1;
    end
  end

  // A priori beats in request order, at most four in flight
  int apr_rail_beat = 0;

  always_ff @(posedge clk) begin
    if (dec_apr_credit) begin
      apr_credits = apr_credits + 1;
    end
    dec_apr_valid <= 1'b0;
    if (apr_queue_block.size() > 0 && apr_credits > 0 && !ports_quiet) begin
      if (apr_gap > 0 && $urandom_range(0, apr_gap) != 0) begin
        apr_wait_count <= apr_wait_count + 1;
      end else begin
        dec_apr_valid <= 1'b1;
        dec_apr_data  <= apr_words[apr_base[apr_queue_block[0]] + 256 * apr_queue_rail[0] + apr_rail_beat][32:0];
        apr_credits = apr_credits - 1;
        apr_sent <= apr_sent + 1;
        if (apr_rail_beat == 255) begin
          apr_rail_beat = 0;
          void'(apr_queue_block.pop_front());
          void'(apr_queue_rail.pop_front());
        end else begin
          apr_rail_beat = apr_rail_beat + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Schedule figures
  // ==========================================================================

  longint last_issue = -1;
  longint turn_min = 1000000;
  longint turn_max = 0;
  int     turn_seen = 0;

  always_ff @(posedge clk) begin
    if (dut.op_issue.valid && dut.op_issue.slot == 1'b1 && dut.op_issue.step == 8'd255) begin
      last_issue <= cycle;
    end
    if (dut.op_issue.valid && dut.op_issue.slot == 1'b0 && dut.op_issue.step == 8'd0 && last_issue >= 0) begin
      if (cycle - last_issue - 1 < turn_min) turn_min <= cycle - last_issue - 1;
      if (cycle - last_issue - 1 > turn_max) turn_max <= cycle - last_issue - 1;
      turn_seen <= turn_seen + 1;
    end
  end

  // Port quiet windows
  always_ff @(posedge clk) begin
    if (quiet_rate > 0) begin
      ports_quiet <= ($urandom_range(0, quiet_rate) == 0) ? ~ports_quiet : ports_quiet;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int apr_position;
    int ext_position;
    if (!$value$plusargs("dir=%s", dir)) dir = "build/bcjr/cases/try";
    if (!$value$plusargs("credit_delay=%d", credit_delay)) credit_delay = 0;
    if (!$value$plusargs("apr_gap=%d", apr_gap)) apr_gap = 0;
    if (!$value$plusargs("block_gap=%d", block_gap)) block_gap = 0;
    if (!$value$plusargs("quiet_rate=%d", quiet_rate)) quiet_rate = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({dir, "/meta.hex"}, meta);
    $readmemh({dir, "/blocks.hex"}, blocks);
    $readmemh({dir, "/ext.hex"}, ext_expected);
    $readmemh({dir, "/apr.hex"}, apr_words);
    block_count = int'(meta[0]);
    ext_count   = int'(meta[1]);
    apr_count   = int'(meta[2]);
    apr_position = 0;
    ext_position = 0;
    for (int block = 0; block < block_count; block++) begin
      passes[block]   = blocks[block * 257][64] ? 4 : 2;
      apr_base[block] = apr_position;
      ext_base[block] = ext_position;
      if (blocks[block * 257][64]) begin
        apr_position = apr_position + 512;
      end
      ext_position = ext_position + 256 * passes[block];
    end
    repeat (5) @(posedge clk);
    core_rst_n = 1'b1;
    fork
      begin
        wait (ext_received == ext_count);
        repeat (200) @(posedge clk);
      end
      begin
        repeat (block_count * 6000 + 20000) @(posedge clk);
        $display("ERROR: time-out with %0d of %0d beats", ext_received, ext_count);
        errors = errors + 1;
      end
    join_any
    if (apr_sent != apr_count) begin
      $display("ERROR: %0d of %0d a priori beats sent", apr_sent, apr_count);
      errors = errors + 1;
    end
    if (outstanding != 0 || apr_credits != APR_CREDITS) begin
      $display("ERROR: credits not all returned (%0d extrinsic, %0d a priori)", outstanding, apr_credits);
      errors = errors + 1;
    end
    $display("FIGURE beats %0d", ext_received);
    $display("FIGURE turnaround_min %0d", turn_min);
    $display("FIGURE turnaround_max %0d", turn_max);
    // Steady state: completions of the second to the last block
    if (block_count > 2) begin
      $display("FIGURE cycles_per_block %0d", (block_done[block_count - 1] - block_done[1]) / (block_count - 2));
    end
    $display("RESULT %s errors %0d", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
