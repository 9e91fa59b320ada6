// ============================================================================
// fde_apply_tb.sv  Equalizer unit test with back-pressure
// ============================================================================

`timescale 1ns/1ps

module fde_apply_tb;

  import flint_pkg::*;

  localparam int MAX_BLOCKS = 16;
  localparam int TIMEOUT    = 200000;

  logic        clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ports_quiet = 1'b0;

  logic        head_valid;
  logic        head_buffer;
  param_set_t  head_params;
  logic        head_done;
  logic        eq_alloc_req;
  param_set_t  eq_alloc_params;
  logic        eq_alloc_grant = 1'b0;
  logic        rx_rd_en;
  logic [7:0]  rx_rd_addr;
  logic [63:0] rx_rd_data;
  logic        rx_wr_en = 1'b0;
  logic        rx_wr_buffer = 1'b0;
  logic [7:0]  rx_wr_addr = '0;
  logic [63:0] rx_wr_data = '0;
  logic        wgt_wr_en = 1'b0;
  logic [7:0]  wgt_wr_addr = '0;
  logic [63:0] wgt_wr_data = '0;
  logic        wgt_rd_en;
  logic [7:0]  wgt_rd_addr;
  logic [63:0] wgt_rd_data;
  logic        weights_valid = 1'b0;
  logic [63:0] xf_spec_out_data;
  logic        xf_spec_out_valid;
  logic        xf_spec_out_ready = 1'b0;

  logic [63:0] data     [MAX_BLOCKS * 256];
  logic [63:0] weights  [MAX_BLOCKS * 256];
  logic [0:0]  unity    [MAX_BLOCKS];
  logic [63:0] expected [MAX_BLOCKS * 256];
  logic [31:0] count    [1];
  string       directory;
  int          blocks;
  int          seed = 1;
  bit          steady;
  int          passed = 0;
  int          failed = 0;

  int          head_index = 0;
  int          done_count = 0;
  bit          loaded [MAX_BLOCKS];
  int          out_index = 0;
  int          grant_count = 0;
  int          block_start;
  logic        quiet_seen = 1'b0;
  int          cycle = 0;

  always #5 clk = ~clk;

  fde_apply dut (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .ports_quiet       (ports_quiet),
    .head_valid        (head_valid),
    .head_is_pilot     (1'b0),
    .head_params       (head_params),
    .head_done         (head_done),
    .eq_alloc_req      (eq_alloc_req),
    .eq_alloc_params   (eq_alloc_params),
    .eq_alloc_grant    (eq_alloc_grant),
    .rx_rd_en          (rx_rd_en),
    .rx_rd_addr        (rx_rd_addr),
    .rx_rd_data        (rx_rd_data),
    .wgt_rd_en         (wgt_rd_en),
    .wgt_rd_addr       (wgt_rd_addr),
    .wgt_rd_data       (wgt_rd_data),
    .weights_valid     (weights_valid),
    .xf_spec_out_data  (xf_spec_out_data),
    .xf_spec_out_valid (xf_spec_out_valid),
    .xf_spec_out_ready (xf_spec_out_ready)
  );

  rx_store received (
    .clk           (clk),
    .wr_en         (rx_wr_en),
    .wr_buffer     (rx_wr_buffer),
    .wr_addr       (rx_wr_addr),
    .wr_data       (rx_wr_data),
    .rd_buffer     (head_buffer),
    .est_rd_en     (1'b0),
    .est_rd_addr   (8'd0),
    .apply_rd_en   (rx_rd_en),
    .apply_rd_addr (rx_rd_addr),
    .rd_data       (rx_rd_data)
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

  // Head of the received buffers
  assign head_valid  = (head_index < blocks) && loaded[head_index];
  assign head_buffer = head_index[0];

  always_comb begin
    head_params           = PARAM_RESET;
    head_params.noise_var = 16'(head_index);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (head_done) begin
      check(head_valid, "done only for a valid head");
      head_index <= head_index + 1;
      done_count <= done_count + 1;
    end
  end

  // Buffer grants
  initial begin
    forever begin
      @(negedge clk);
      if (eq_alloc_req) begin
        check(eq_alloc_params.noise_var == 16'(head_index), "request carries the head's parameters");
        if (!steady) begin
          repeat ($urandom_range(0, 12)) @(negedge clk);
        end
        eq_alloc_grant = 1'b1;
        grant_count++;
        @(negedge clk);
        eq_alloc_grant = 1'b0;
      end
    end
  end

  // Back-pressure and quiet windows
  initial begin
    forever begin
      @(negedge clk);
      if (steady) begin
        xf_spec_out_ready = core_rst_n;
      end else begin
        xf_spec_out_ready = ($urandom_range(0, 99) < 65);
        if (core_rst_n && $urandom_range(0, 999) < 4) begin
          ports_quiet = 1'b1;
          repeat ($urandom_range(1, 20)) @(negedge clk);
          ports_quiet = 1'b0;
        end
      end
    end
  end

  // Output check
  // Valid must be low from the cycle after ports_quiet rises.
  always @(posedge clk) begin
    quiet_seen <= ports_quiet;
    if (quiet_seen) begin
      check(!xf_spec_out_valid, "valid low while quiet");
    end
    if (xf_spec_out_valid && xf_spec_out_ready) begin
      if (out_index < blocks * 256) begin
        check(xf_spec_out_data == expected[out_index],
              $sformatf("block %0d word %0d: got %h expected %h", out_index / 256, out_index % 256,
                        xf_spec_out_data, expected[out_index]));
        if (steady) begin
          if (out_index % 256 == 0) begin
            block_start = cycle;
          end else if (out_index % 256 == 255) begin
            check(cycle - block_start == 255, $sformatf("block %0d leaves in 256 cycles", out_index / 256));
          end
        end
      end else begin
        check(1'b0, "beat beyond the last block");
      end
      out_index <= out_index + 1;
    end
  end

  // Received blocks and weights
  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/front/vectors/fde_apply";
    end
    void'($value$plusargs("seed=%d", seed));
    steady = $test$plusargs("steady");
    void'($urandom(seed));
    $readmemh({directory, "/data.hex"}, data);
    $readmemh({directory, "/weights.hex"}, weights);
    $readmemh({directory, "/unity.hex"}, unity);
    $readmemh({directory, "/equalized.hex"}, expected);
    $readmemh({directory, "/count.hex"}, count);
    blocks = int'(count[0]);
    for (int block = 0; block < MAX_BLOCKS; block++) begin
      loaded[block] = 1'b0;
    end

    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;
    @(negedge clk);
    check(!xf_spec_out_valid, "no valid after reset");

    for (int block = 0; block < blocks; block++) begin

      // New weights only after every earlier block has been read
      if (block == 0 || unity[block] != unity[block - 1] || weights[block * 256] != weights[(block - 1) * 256]) begin
        while (done_count < block) begin
          @(negedge clk);
        end
        for (int word = 0; word < 256; word++) begin
          wgt_wr_en   = 1'b1;
          wgt_wr_addr = word[7:0];
          wgt_wr_data = weights[block * 256 + word];
          @(negedge clk);
        end
        wgt_wr_en     = 1'b0;
        weights_valid = !unity[block][0];
        @(negedge clk);
      end

      // Block into its buffer once the block two ahead has left it
      while (done_count < block - 1) begin
        @(negedge clk);
      end
      for (int word = 0; word < 256; word++) begin
        rx_wr_en     = 1'b1;
        rx_wr_buffer = block[0];
        rx_wr_addr   = word[7:0];
        rx_wr_data   = data[block * 256 + word];
        @(negedge clk);
      end
      rx_wr_en = 1'b0;
      loaded[block] = 1'b1;
    end

    for (int wait_cycles = 0; wait_cycles < TIMEOUT && out_index < blocks * 256; wait_cycles++) begin
      @(negedge clk);
    end
    repeat (50) @(negedge clk);
    check(out_index == blocks * 256, $sformatf("%0d of %0d beats out", out_index, blocks * 256));
    check(grant_count == blocks, "one grant per block");
    check(done_count == blocks, "one done per block");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
