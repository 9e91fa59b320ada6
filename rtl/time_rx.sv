// ============================================================================
// time_rx.sv  Time-sample input, rounding and equalized-buffer writes
// ============================================================================

module time_rx (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ports_quiet,

  input  logic [47:0] xf_time_data,
  input  logic        xf_time_valid,
  output logic        xf_time_ready,

  input  logic        eq_alloc_grant,
  input  logic [1:0]  eq_alloc_index,
  output logic        eq_filled,
  output logic [1:0]  eq_filled_index,

  output logic        eq_wr_en,
  output logic [2:0]  eq_wr_macro,
  output logic [6:0]  eq_wr_addr,
  output logic [63:0] eq_wr_data
);

  logic        take;
  logic        block_end;
  logic [2:0][1:0] granted;
  logic [1:0]  granted_count;
  logic [1:0]  granted_count_next;
  logic [8:0]  sample_count;

  logic        sample_valid;
  logic [47:0] sample;
  logic [1:0]  sample_buffer;
  logic [8:0]  sample_index;

  logic        rounded_valid;
  logic [31:0] rounded;
  logic [1:0]  rounded_buffer;
  logic [8:0]  rounded_index;
  logic [31:0] even_rounded;

  // Rounding to 16 bits
  function automatic logic [15:0] round_part(input logic [23:0] part);
    logic [24:0] biased;
    biased = {part[23], part} + 25'd128;
    if (biased[24:23] == 2'b01) begin
      round_part = 16'h7fff;
    end else begin
      round_part = biased[23:8];
    end
  endfunction

  // Granted buffers in grant order
  // At most three buffers are granted and not yet filled, so the queue
  // never overflows. Entry 0 is the buffer being filled.
  assign take               = xf_time_valid & xf_time_ready;
  assign block_end          = take & (sample_count == 9'd511);
  assign granted_count_next = granted_count + 2'(eq_alloc_grant) - 2'(block_end);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      granted_count <= 2'd0;
    end else begin
      granted_count <= granted_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (block_end) begin
      granted[0] <= granted[1];
      granted[1] <= granted[2];
    end
    if (eq_alloc_grant) begin
      granted[granted_count - 2'(block_end)] <= eq_alloc_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sample_count <= 9'd0;
    end else if (take) begin
      sample_count <= sample_count + 9'd1;
    end
  end

  // Ready port
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      xf_time_ready <= 1'b0;
    end else begin
      xf_time_ready <= (granted_count_next != 2'd0) & ~ports_quiet;
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    sample        <= xf_time_data;
    sample_buffer <= granted[0];
    sample_index  <= sample_count;
  end

  // Rounded sample, Q high
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    rounded        <= {round_part(sample[47:24]), round_part(sample[23:0])};
    rounded_buffer <= sample_buffer;
    rounded_index  <= sample_index;
  end

  // Word packing, even sample low
  always_ff @(posedge clk) begin
    if (rounded_valid & ~rounded_index[0]) begin
      even_rounded <= rounded;
    end
  end

  assign eq_wr_en    = rounded_valid & rounded_index[0];
  assign eq_wr_macro = {rounded_buffer, rounded_index[8]};
  assign eq_wr_addr  = rounded_index[7:1];
  assign eq_wr_data  = {rounded, even_rounded};

  // Filled pulse, after the last write
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      eq_filled <= 1'b0;
    end else begin
      eq_filled <= eq_wr_en & (rounded_index == 9'd511);
    end
  end

  always_ff @(posedge clk) begin
    eq_filled_index <= rounded_buffer;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      no_overflow : assert (!eq_alloc_grant || granted_count != 2'd3 || block_end);
    end
  end

endmodule
