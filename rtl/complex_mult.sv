// ============================================================================
// complex_mult.sv  Rounded complex weight multiply, two stages
// ============================================================================

module complex_mult (
  input  logic        clk,
  input  logic        advance,
  input  logic [31:0] bin,
  input  logic [31:0] weight,
  output logic [31:0] product
);

  logic [15:0] bin_real;
  logic [15:0] bin_imag;
  logic [15:0] weight_real;
  logic [15:0] weight_imag;
  logic [32:0] real_sum;
  logic [32:0] real_carry;
  logic [32:0] imag_sum;
  logic [32:0] imag_carry;
  logic [32:0] real_sum_q;
  logic [32:0] real_carry_q;
  logic [32:0] imag_sum_q;
  logic [32:0] imag_carry_q;
  logic [32:0] total_real;
  logic [32:0] total_imag;

  // Saturation of the rounded sum
  function automatic logic [15:0] saturate(input logic [32:0] total);
    if (total[32:27] == 6'b000000 || total[32:27] == 6'b111111) begin
      saturate = total[27:12];
    end else begin
      saturate = total[32] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  assign bin_real    = bin[15:0];
  assign bin_imag    = bin[31:16];
  assign weight_real = weight[15:0];
  assign weight_imag = weight[31:16];

  // Products in carry-save form, rounding constant included
  booth_sum #(
    .TERMS        (2),
    .FACTOR_WIDTH (16),
    .WIDTH        (33),
    .ADDEND       (33'd2048)
  ) real_part (
    .multiplicand ({weight_imag, weight_real}),
    .multiplier   ({bin_imag, bin_real}),
    .subtract     (2'b10),
    .sum          (real_sum),
    .carry        (real_carry)
  );

  booth_sum #(
    .TERMS        (2),
    .FACTOR_WIDTH (16),
    .WIDTH        (33),
    .ADDEND       (33'd2048)
  ) imag_part (
    .multiplicand ({weight_imag, weight_real}),
    .multiplier   ({bin_real, bin_imag}),
    .subtract     (2'b00),
    .sum          (imag_sum),
    .carry        (imag_carry)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      real_sum_q   <= real_sum;
      real_carry_q <= real_carry;
      imag_sum_q   <= imag_sum;
      imag_carry_q <= imag_carry;
    end
  end

  // Rounding and saturation
  assign total_real = real_sum_q + real_carry_q;
  assign total_imag = imag_sum_q + imag_carry_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      product <= {saturate(total_imag), saturate(total_real)};
    end
  end

endmodule
