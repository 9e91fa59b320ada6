// ============================================================================
// front_tb.sv  Whole front end against a project case
// ============================================================================

`timescale 1ns/1ps

module front_tb;

  import flint_pkg::*;

  localparam int MAX_WORDS  = 16384;
  localparam int MAX_BLOCKS = 32;
  localparam int TIMEOUT    = 400000;

  logic             clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             ports_quiet = 1'b0;

  logic [63:0]      xf_spec_in_data = '0;
  logic             xf_spec_in_valid = 1'b0;
  logic             xf_spec_in_ready;
  logic [63:0]      xf_spec_out_data;
  logic             xf_spec_out_valid;
  logic             xf_spec_out_ready = 1'b0;
  logic [47:0]      xf_time_data = '0;
  logic             xf_time_valid = 1'b0;
  logic             xf_time_ready;

  logic             rx_wr_en;
  logic             rx_wr_buffer;
  logic [7:0]       rx_wr_addr;
  logic [63:0]      rx_wr_data;
  logic             head_valid;
  logic             head_is_pilot;
  logic             head_buffer;
  param_set_t       head_params;
  logic             est_head_done;
  logic             apply_head_done;
  logic             est_rd_en;
  logic [7:0]       est_rd_addr;
  logic             apply_rd_en;
  logic [7:0]       apply_rd_addr;
  logic [63:0]      rx_rd_data;
  logic             wgt_wr_en;
  logic [7:0]       wgt_wr_addr;
  logic [63:0]      wgt_wr_data;
  logic             wgt_rd_en;
  logic [7:0]       wgt_rd_addr;
  logic [63:0]      wgt_rd_data;
  logic             weights_valid;
  logic             eq_alloc_req;
  param_set_t       eq_alloc_params;
  logic             eq_alloc_grant = 1'b0;
  logic [1:0]       eq_alloc_index = '0;
  logic             eq_filled;
  logic [1:0]       eq_filled_index;
  logic             eq_wr_en;
  logic [2:0]       eq_wr_macro;
  logic [6:0]       eq_wr_addr;
  logic [63:0]      eq_wr_data;
  logic [5:0]       eq_rd_ce = '0;
  logic [5:0][6:0]  eq_rd_addr = '0;
  logic [5:0][63:0] eq_rd_data;

  logic [63:0]      stream   [MAX_WORDS];
  logic [63:0]      spec_out [MAX_WORDS];
  logic [47:0]      time_in  [MAX_BLOCKS * 512];
  logic [64:0]      params   [MAX_BLOCKS];
  logic [63:0]      eq_words [MAX_BLOCKS * 256];
  logic [31:0]      count    [3];
  string            directory;
  string            case_directory;
  int               seed = 1;
  bit               steady;
  int               passed = 0;
  int               failed = 0;

  int               words;
  int               blocks;
  int               taken = 0;
  bit               took = 1'b0;
  int               out_beats = 0;
  int               samples_taken = 0;
  bit               sample_took = 1'b0;
  int               granted_total = 0;
  int               checked_total = 0;
  bit               buffer_busy [3];
  int               grant_order [$];
  int               fill_queue [$];

  always #5 clk = ~clk;

  // Front end
  spec_rx parser (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .ports_quiet      (ports_quiet),
    .xf_spec_in_data  (xf_spec_in_data),
    .xf_spec_in_valid (xf_spec_in_valid),
    .xf_spec_in_ready (xf_spec_in_ready),
    .rx_wr_en         (rx_wr_en),
    .rx_wr_buffer     (rx_wr_buffer),
    .rx_wr_addr       (rx_wr_addr),
    .rx_wr_data       (rx_wr_data),
    .head_valid       (head_valid),
    .head_is_pilot    (head_is_pilot),
    .head_buffer      (head_buffer),
    .head_params      (head_params),
    .est_head_done    (est_head_done),
    .apply_head_done  (apply_head_done)
  );

  rx_store received (
    .clk           (clk),
    .wr_en         (rx_wr_en),
    .wr_buffer     (rx_wr_buffer),
    .wr_addr       (rx_wr_addr),
    .wr_data       (rx_wr_data),
    .rd_buffer     (head_buffer),
    .est_rd_en     (est_rd_en),
    .est_rd_addr   (est_rd_addr),
    .apply_rd_en   (apply_rd_en),
    .apply_rd_addr (apply_rd_addr),
    .rd_data       (rx_rd_data)
  );

  chan_est estimator (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .head_valid    (head_valid),
    .head_is_pilot (head_is_pilot),
    .head_params   (head_params),
    .head_done     (est_head_done),
    .rx_rd_en      (est_rd_en),
    .rx_rd_addr    (est_rd_addr),
    .rx_rd_data    (rx_rd_data),
    .wgt_wr_en     (wgt_wr_en),
    .wgt_wr_addr   (wgt_wr_addr),
    .wgt_wr_data   (wgt_wr_data),
    .weights_valid (weights_valid)
  );

  wgt_store weight_memory (
    .clk     (clk),
    .wr_en   (wgt_wr_en),
    .wr_addr (wgt_wr_addr),
    .wr_data (wgt_wr_data),
    .rd_en   (wgt_rd_en),
    .rd_addr (wgt_rd_addr),
    .rd_data (wgt_rd_data)
  );

  fde_apply equalizer (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .ports_quiet       (ports_quiet),
    .head_valid        (head_valid),
    .head_is_pilot     (head_is_pilot),
    .head_params       (head_params),
    .head_done         (apply_head_done),
    .eq_alloc_req      (eq_alloc_req),
    .eq_alloc_params   (eq_alloc_params),
    .eq_alloc_grant    (eq_alloc_grant),
    .rx_rd_en          (apply_rd_en),
    .rx_rd_addr        (apply_rd_addr),
    .rx_rd_data        (rx_rd_data),
    .wgt_rd_en         (wgt_rd_en),
    .wgt_rd_addr       (wgt_rd_addr),
    .wgt_rd_data       (wgt_rd_data),
    .weights_valid     (weights_valid),
    .xf_spec_out_data  (xf_spec_out_data),
    .xf_spec_out_valid (xf_spec_out_valid),
    .xf_spec_out_ready (xf_spec_out_ready)
  );

  time_rx samples (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .ports_quiet     (ports_quiet),
    .xf_time_data    (xf_time_data),
    .xf_time_valid   (xf_time_valid),
    .xf_time_ready   (xf_time_ready),
    .eq_alloc_grant  (eq_alloc_grant),
    .eq_alloc_index  (eq_alloc_index),
    .eq_filled       (eq_filled),
    .eq_filled_index (eq_filled_index),
    .eq_wr_en        (eq_wr_en),
    .eq_wr_macro     (eq_wr_macro),
    .eq_wr_addr      (eq_wr_addr),
    .eq_wr_data      (eq_wr_data)
  );

  eq_store equalized (
    .clk         (clk),
    .eq_wr_en    (eq_wr_en),
    .eq_wr_macro (eq_wr_macro),
    .eq_wr_addr  (eq_wr_addr),
    .eq_wr_data  (eq_wr_data),
    .eq_rd_ce    (eq_rd_ce),
    .eq_rd_addr  (eq_rd_addr),
    .eq_rd_data  (eq_rd_data)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // Port monitors
  always @(posedge clk) begin
    took        <= xf_spec_in_valid && xf_spec_in_ready;
    sample_took <= xf_time_valid && xf_time_ready;
    if (xf_spec_in_valid && xf_spec_in_ready) begin
      taken <= taken + 1;
    end
    if (xf_time_valid && xf_time_ready) begin
      samples_taken <= samples_taken + 1;
    end
    if (xf_spec_out_valid && xf_spec_out_ready) begin
      check(out_beats < blocks * 256 && xf_spec_out_data == spec_out[out_beats],
            $sformatf("spectrum beat %0d: got %h expected %h", out_beats, xf_spec_out_data, spec_out[out_beats]));
      out_beats <= out_beats + 1;
    end
    if (eq_filled) begin
      check(grant_order.size() > 0 && eq_filled_index == 2'(grant_order[0]), "buffers fill in grant order");
      if (grant_order.size() > 0) begin
        void'(grant_order.pop_front());
      end
      fill_queue.push_back(int'(eq_filled_index));
    end
  end

  // Transform engine: spectrum in
  initial begin
    forever begin
      @(negedge clk);
      if (taken >= words) begin
        xf_spec_in_valid = 1'b0;
      end else if (!xf_spec_in_valid || took) begin
        xf_spec_in_valid = core_rst_n && (steady || $urandom_range(0, 99) < 75);
        xf_spec_in_data  = stream[taken];
      end
    end
  end

  // Transform engine: spectrum out and time samples
  // A block's samples come back only after all of its spectrum has left.
  initial begin
    forever begin
      @(negedge clk);
      xf_spec_out_ready = core_rst_n && (steady || $urandom_range(0, 99) < 70);
      if (samples_taken >= blocks * 512) begin
        xf_time_valid = 1'b0;
      end else if (!xf_time_valid || sample_took) begin
        xf_time_valid = core_rst_n && (out_beats >= 256 * (samples_taken / 512 + 1))
                        && (steady || $urandom_range(0, 99) < 75);
        xf_time_data  = time_in[samples_taken];
      end
    end
  end

  // Quiet windows
  initial begin
    forever begin
      @(negedge clk);
      if (!steady && core_rst_n && $urandom_range(0, 999) < 3) begin
        ports_quiet = 1'b1;
        repeat ($urandom_range(1, 12)) @(negedge clk);
        ports_quiet = 1'b0;
      end
    end
  end

  // Detector stand-in: buffer grants
  initial begin
    @(negedge clk);
    wait (core_rst_n);
    forever begin
      @(negedge clk);
      if (eq_alloc_req && (!buffer_busy[0] || !buffer_busy[1] || !buffer_busy[2])) begin
        int index;
        if (!steady) begin
          repeat ($urandom_range(0, 30)) @(negedge clk);
        end
        check(eq_alloc_params == params[granted_total], $sformatf("block %0d parameter set", granted_total));
        do begin
          index = $urandom_range(0, 2);
        end while (buffer_busy[index]);
        buffer_busy[index] = 1'b1;
        grant_order.push_back(index);
        eq_alloc_grant = 1'b1;
        eq_alloc_index = 2'(index);
        granted_total++;
        @(negedge clk);
        eq_alloc_grant = 1'b0;
      end
    end
  end

  // Detector stand-in: filled buffers
  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/front/vectors/front_short";
    end
    if (!$value$plusargs("case=%s", case_directory)) begin
      case_directory = "tests/cases/short";
    end
    void'($value$plusargs("seed=%d", seed));
    steady = $test$plusargs("steady");
    void'($urandom(seed));
    $readmemh({case_directory, "/spec_in.hex"}, stream);
    $readmemh({case_directory, "/spec_out.hex"}, spec_out);
    $readmemh({case_directory, "/time_in.hex"}, time_in);
    $readmemh({directory, "/params.hex"}, params);
    $readmemh({directory, "/eq_words.hex"}, eq_words);
    $readmemh({directory, "/count.hex"}, count);
    words  = int'(count[0]);
    blocks = int'(count[1]);
    for (int index = 0; index < 3; index++) begin
      buffer_busy[index] = 1'b0;
    end

    repeat (5) @(negedge clk);
    core_rst_n = 1'b1;

    for (int wait_cycles = 0; wait_cycles < TIMEOUT && checked_total < blocks; wait_cycles++) begin
      @(negedge clk);
      if (fill_queue.size() > 0) begin
        int buffer;
        buffer = fill_queue.pop_front();
        for (int word = 0; word < 256; word++) begin
          int macro;
          macro = 2 * buffer + word / 128;
          eq_rd_ce          = '0;
          eq_rd_ce[macro]   = 1'b1;
          eq_rd_addr[macro] = 7'(word % 128);
          @(negedge clk);
          check(eq_rd_data[macro] == eq_words[checked_total * 256 + word],
                $sformatf("equalized block %0d word %0d: got %h expected %h", checked_total, word,
                          eq_rd_data[macro], eq_words[checked_total * 256 + word]));
        end
        eq_rd_ce = '0;
        if (!steady) begin
          repeat ($urandom_range(0, 500)) @(negedge clk);
        end
        buffer_busy[buffer] = 1'b0;
        checked_total++;
      end
    end

    repeat (20) @(negedge clk);
    check(checked_total == blocks, $sformatf("%0d of %0d blocks equalized and filled", checked_total, blocks));
    check(taken == words, $sformatf("%0d of %0d spectrum words taken", taken, words));
    check(out_beats == blocks * 256, $sformatf("%0d of %0d spectrum beats out", out_beats, blocks * 256));
    check(granted_total == blocks, "one grant per data block");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
