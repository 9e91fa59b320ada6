// ============================================================================
// chan_est.sv  Pilot channel estimate and MMSE weights
// ============================================================================

module chan_est
  import flint_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        head_valid,
  input  logic        head_is_pilot,
  input  param_set_t  head_params,
  output logic        head_done,

  output logic        rx_rd_en,
  output logic [7:0]  rx_rd_addr,
  input  logic [63:0] rx_rd_data,

  output logic        wgt_wr_en,
  output logic [7:0]  wgt_wr_addr,
  output logic [63:0] wgt_wr_data,

  output logic        weights_valid
);

  // Schedule
  // Each word is read twice. The first read feeds |H|^2 and the divider,
  // and the second brings the same bins back just as their reciprocal
  // leaves the divider, which saves carrying H through the divider. Bin k
  // of the first read is rotated at step k+2, its divisor is formed at
  // step k+5, and the divider's 13 cycles make its reciprocal ready at
  // step k+18. Word m is read again at step 2m+15, and its weights are
  // written at step 2m+21.
  localparam int RECIPROCAL_READY = 18;
  localparam int REREAD_DELAY     = RECIPROCAL_READY - 3;
  localparam int WRITE_DELAY      = RECIPROCAL_READY + 3;
  localparam int LAST_STEP        = 510 + WRITE_DELAY;

  logic               active;
  logic [9:0]         step;
  logic               first_read;
  logic               second_read;
  logic [7:0]         second_addr;

  logic [63:0]        first_word;
  logic [63:0]        second_word;
  logic [31:0]        first_bin;
  logic [31:0]        second_bin;
  logic [31:0]        first_channel;
  logic [31:0]        second_channel;

  logic [31:0]        power_sum;
  logic [31:0]        power_carry;
  logic [31:0]        power_sum_q;
  logic [31:0]        power_carry_q;
  logic [31:0]        power;
  logic [22:0]        floor_input;
  logic [22:0]        divisor;
  logic [22:0]        reciprocal;

  logic [32:0]        real_sum;
  logic [32:0]        real_carry;
  logic [32:0]        imag_sum;
  logic [32:0]        imag_carry;
  logic [32:0]        real_sum_q;
  logic [32:0]        real_carry_q;
  logic [32:0]        imag_sum_q;
  logic [32:0]        imag_carry_q;
  logic [32:0]        weight_real_total;
  logic [32:0]        weight_imag_total;
  logic [31:0]        weight;
  logic [31:0]        even_weight;
  logic               write_step;

  // Pilot phase q[k], which repeats every eight bins
  function automatic logic [1:0] pilot_phase(input logic [2:0] bin);
    case (bin)
      3'd0:    pilot_phase = 2'd0;
      3'd1:    pilot_phase = 2'd1;
      3'd2:    pilot_phase = 2'd3;
      3'd3:    pilot_phase = 2'd2;
      3'd4:    pilot_phase = 2'd2;
      3'd5:    pilot_phase = 2'd3;
      3'd6:    pilot_phase = 2'd1;
      default: pilot_phase = 2'd0;
    endcase
  endfunction

  // Saturating negation
  function automatic logic [15:0] negate(input logic [15:0] value);
    negate = (value == 16'h8000) ? 16'h7fff : (~value + 16'd1);
  endfunction

  // Rotation by conj(j^q), imaginary part high
  function automatic logic [31:0] rotate_back(input logic [31:0] bin, input logic [1:0] phase);
    logic [15:0] bin_real;
    logic [15:0] bin_imag;
    bin_real = bin[15:0];
    bin_imag = bin[31:16];
    case (phase)
      2'd0:    rotate_back = {bin_imag, bin_real};
      2'd1:    rotate_back = {negate(bin_real), bin_imag};
      2'd2:    rotate_back = {negate(bin_imag), negate(bin_real)};
      default: rotate_back = {bin_real, negate(bin_imag)};
    endcase
  endfunction

  // Step counter
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      active <= 1'b0;
    end else if (head_valid & head_is_pilot & ~active) begin
      active <= 1'b1;
    end else if (head_done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (~active) begin
      step <= 10'd0;
    end else begin
      step <= step + 10'd1;
    end
  end

  assign head_done = active & (step == LAST_STEP[9:0]);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      weights_valid <= 1'b0;
    end else if (head_done) begin
      weights_valid <= 1'b1;
    end
  end

  // Received-spectrum reads
  assign first_read  = active & ~step[0] & ~step[9];
  assign second_read = active & step[0] & (step >= REREAD_DELAY[9:0]) & (step <= REREAD_DELAY[9:0] + 10'd510);
  assign second_addr = step[8:1] - 8'((REREAD_DELAY - 1) / 2);
  assign rx_rd_en    = first_read | second_read;
  assign rx_rd_addr  = step[0] ? second_addr : step[8:1];

  // Word registers
  // Each holds its word for two steps, low bin first.
  always_ff @(posedge clk) begin
    if (step[0]) begin
      first_word <= rx_rd_data;
    end else begin
      second_word <= rx_rd_data;
    end
  end

  assign first_bin  = step[0] ? first_word[63:32] : first_word[31:0];
  assign second_bin = step[0] ? second_word[31:0] : second_word[63:32];

  // Channel estimates
  always_ff @(posedge clk) begin
    first_channel  <= rotate_back(first_bin, pilot_phase(step[2:0] - 3'd2));
    second_channel <= rotate_back(second_bin, pilot_phase(step[2:0] - 3'(REREAD_DELAY + 2)));
  end

  // Channel power, carry-save then added
  booth_sum #(
    .TERMS        (2),
    .FACTOR_WIDTH (16),
    .WIDTH        (32)
  ) squares (
    .multiplicand (first_channel),
    .multiplier   (first_channel),
    .subtract     (2'b00),
    .sum          (power_sum),
    .carry        (power_carry)
  );

  always_ff @(posedge clk) begin
    power_sum_q   <= power_sum;
    power_carry_q <= power_carry;
  end

  always_ff @(posedge clk) begin
    power <= power_sum_q + power_carry_q;
  end

  // Divisor with its floor
  assign floor_input = 23'(power[31:9]) + 23'(head_params.noise_var);
  assign divisor     = (floor_input[22:10] == 13'd0) ? 23'd1024 : floor_input;

  recip_divider divider (
    .clk        (clk),
    .divisor    (divisor),
    .reciprocal (reciprocal)
  );

  // Weight products
  // The reciprocal is the multiplicand, as a positive 24-bit value, and
  // the imaginary product is recoded from -Hi.
  booth_sum #(
    .TERMS        (1),
    .FACTOR_WIDTH (24),
    .WIDTH        (33)
  ) real_product (
    .multiplicand ({1'b0, reciprocal}),
    .multiplier   (second_channel[15:0]),
    .subtract     (1'b0),
    .sum          (real_sum),
    .carry        (real_carry)
  );

  booth_sum #(
    .TERMS        (1),
    .FACTOR_WIDTH (24),
    .WIDTH        (33)
  ) imag_product (
    .multiplicand ({1'b0, reciprocal}),
    .multiplier   (second_channel[31:16]),
    .subtract     (1'b1),
    .sum          (imag_sum),
    .carry        (imag_carry)
  );

  always_ff @(posedge clk) begin
    real_sum_q   <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q   <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // Weights
  // No saturation is built. The floor on D bounds |W| below 23,200 for
  // every 16-bit H, so bits [32:17] are the exact result.
  assign weight_real_total = real_sum_q + real_carry_q;
  assign weight_imag_total = imag_sum_q + imag_carry_q;

  always_ff @(posedge clk) begin
    weight <= {weight_imag_total[32:17], weight_real_total[32:17]};
  end

  always_ff @(posedge clk) begin
    if (~step[0]) begin
      even_weight <= weight;
    end
  end

  // Weight writes, two bins a word
  assign write_step  = active & step[0] & (step >= WRITE_DELAY[9:0]);
  assign wgt_wr_en   = write_step;
  assign wgt_wr_addr = step[8:1] - 8'((WRITE_DELAY - 1) / 2);
  assign wgt_wr_data = {weight, even_weight};

endmodule
