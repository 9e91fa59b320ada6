// ============================================================================
// time_rx_tb.sv  Time-sample rounding and equalized-buffer unit test
// ============================================================================

`timescale 1ns/1ps

module time_rx_tb;

  localparam int MAX_BLOCKS = 16;
  localparam int TIMEOUT    = 100000;

  logic             clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             ports_quiet = 1'b0;

  logic [47:0]      xf_time_data = '0;
  logic             xf_time_valid = 1'b0;
  logic             xf_time_ready;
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

  logic [47:0]      samples  [MAX_BLOCKS * 512];
  logic [63:0]      expected [MAX_BLOCKS * 256];
  logic [31:0]      count    [1];
  string            directory;
  int               seed = 1;
  bit               steady;
  int               passed = 0;
  int               failed = 0;

  int               blocks;
  int               taken = 0;
  bit               took = 1'b0;
  int               outstanding = 0;
  logic             expected_ready = 1'b0;
  int               first_take = -1;
  int               cycle = 0;
  int               granted_total = 0;
  int               filled_total = 0;
  int               checked_total = 0;
  bit               buffer_busy [3];
  int               grant_order [$];
  int               fill_queue [$];

  always #5 clk = ~clk;

  time_rx dut (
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

  // Port monitor
  // Ready must be high exactly while a granted buffer still needs samples
  // and the ports were not quiet.
  always @(posedge clk) begin
    int next_outstanding;
    cycle <= cycle + 1;
    took <= xf_time_valid && xf_time_ready;
    next_outstanding = outstanding + (eq_alloc_grant ? 512 : 0) - ((xf_time_valid && xf_time_ready) ? 1 : 0);
    if (core_rst_n) begin
      check(xf_time_ready == expected_ready, $sformatf("ready %0d at cycle %0d", xf_time_ready, cycle));
    end else begin
      check(!xf_time_ready, "ready low in reset");
    end
    outstanding    <= next_outstanding;
    expected_ready <= (next_outstanding > 0) && !ports_quiet;
    if (xf_time_valid && xf_time_ready) begin
      taken <= taken + 1;
      if (first_take < 0) begin
        first_take <= cycle;
      end
      if (steady && taken == 1535) begin
        check(cycle - first_take == 1535, "three blocks taken at one sample a cycle");
      end
    end
    if (eq_filled) begin
      check(grant_order.size() > 0 && eq_filled_index == 2'(grant_order[0]), "buffers fill in grant order");
      if (grant_order.size() > 0) begin
        void'(grant_order.pop_front());
      end
      fill_queue.push_back(int'(eq_filled_index));
      filled_total <= filled_total + 1;
    end
  end

  // Sender
  initial begin
    forever begin
      @(negedge clk);
      if (taken >= blocks * 512) begin
        xf_time_valid = 1'b0;
      end else if (!xf_time_valid || took) begin
        xf_time_valid = core_rst_n && (steady || $urandom_range(0, 99) < 70);
        xf_time_data  = samples[taken];
      end
    end
  end

  // Quiet windows
  initial begin
    forever begin
      @(negedge clk);
      if (!steady && core_rst_n && $urandom_range(0, 999) < 5) begin
        ports_quiet = 1'b1;
        repeat ($urandom_range(1, 12)) @(negedge clk);
        ports_quiet = 1'b0;
      end
    end
  end

  // Buffer pool, granting a random free buffer
  initial begin
    @(negedge clk);
    wait (core_rst_n);
    forever begin
      @(negedge clk);
      if (granted_total < blocks && (!buffer_busy[0] || !buffer_busy[1] || !buffer_busy[2])) begin
        int index;
        if (!steady) begin
          repeat ($urandom_range(0, 300)) @(negedge clk);
        end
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

  // Reader of filled buffers
  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/front/vectors/time_rx";
    end
    void'($value$plusargs("seed=%d", seed));
    steady = $test$plusargs("steady");
    void'($urandom(seed));
    $readmemh({directory, "/samples.hex"}, samples);
    $readmemh({directory, "/words.hex"}, expected);
    $readmemh({directory, "/count.hex"}, count);
    blocks = int'(count[0]);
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
        if (!steady) begin
          repeat ($urandom_range(0, 200)) @(negedge clk);
        end
        for (int word = 0; word < 256; word++) begin
          int macro;
          macro = 2 * buffer + word / 128;
          eq_rd_ce               = '0;
          eq_rd_ce[macro]        = 1'b1;
          eq_rd_addr[macro]      = 7'(word % 128);
          @(negedge clk);
          check(eq_rd_data[macro] == expected[checked_total * 256 + word],
                $sformatf("block %0d word %0d: got %h expected %h", checked_total, word,
                          eq_rd_data[macro], expected[checked_total * 256 + word]));
        end
        eq_rd_ce = '0;
        buffer_busy[buffer] = 1'b0;
        checked_total++;
      end
    end

    repeat (20) @(negedge clk);
    check(checked_total == blocks, $sformatf("%0d of %0d blocks filled", checked_total, blocks));
    check(taken == blocks * 512, "every sample taken");
    check(!xf_time_ready, "ready low with no buffer granted");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
