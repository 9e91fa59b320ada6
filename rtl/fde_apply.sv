// ============================================================================
// fde_apply.sv  Frequency-domain equalizer, two bins a cycle
// ============================================================================

module fde_apply
  import flint_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ports_quiet,

  input  logic        head_valid,
  input  logic        head_is_pilot,
  input  param_set_t  head_params,
  output logic        head_done,

  output logic        eq_alloc_req,
  output param_set_t  eq_alloc_params,
  input  logic        eq_alloc_grant,

  output logic        rx_rd_en,
  output logic [7:0]  rx_rd_addr,
  input  logic [63:0] rx_rd_data,

  output logic        wgt_rd_en,
  output logic [7:0]  wgt_rd_addr,
  input  logic [63:0] wgt_rd_data,
  input  logic        weights_valid,

  output logic [63:0] xf_spec_out_data,
  output logic        xf_spec_out_valid,
  input  logic        xf_spec_out_ready
);

  // Unity weight (4096, 0) for both bins of a word
  localparam logic [63:0] UNITY_WORD = {16'd0, 16'd4096, 16'd0, 16'd4096};

  logic        reading;
  logic [8:0]  read_addr;
  logic        issue;
  logic        read_pending;
  logic        read_last;
  logic        read_unity;
  logic        capture;
  logic        lost;
  logic        advance;

  logic [63:0] bin_word;
  logic [63:0] weight_word;
  logic        bins_valid;
  logic        sums_valid;
  logic        product_valid;
  logic [63:0] product;

  logic        push;
  logic        pop;
  logic        port_pending;
  logic        port_pending_next;
  logic        skid_valid;
  logic [63:0] skid_data;

  // Equalized-buffer request
  assign eq_alloc_params = head_params;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      eq_alloc_req <= 1'b0;
    end else if (eq_alloc_grant) begin
      eq_alloc_req <= 1'b0;
    end else if (head_valid & ~head_is_pilot & ~reading) begin
      eq_alloc_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reading <= 1'b0;
    end else if (eq_alloc_grant) begin
      reading <= 1'b1;
    end else if (head_done) begin
      reading <= 1'b0;
    end
  end

  // Reads
  // The read data must be taken in the cycle after the read, so a read
  // that meets a stall is lost and issued again from the same address.
  assign issue   = reading & ~read_addr[8] & advance;
  assign capture = read_pending & advance;
  assign lost    = read_pending & ~advance;

  always_ff @(posedge clk) begin
    if (eq_alloc_grant) begin
      read_addr <= 9'd0;
    end else if (issue) begin
      read_addr <= read_addr + 9'd1;
    end else if (lost) begin
      read_addr <= read_addr - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_last  <= (read_addr[7:0] == 8'd255);
    read_unity <= ~weights_valid;
  end

  assign head_done   = capture & read_last;
  assign rx_rd_en    = issue;
  assign rx_rd_addr  = read_addr[7:0];
  assign wgt_rd_en   = issue & weights_valid;
  assign wgt_rd_addr = read_addr[7:0];

  // Pipeline
  // Every stage moves only while the output skid register is empty.
  assign advance = ~skid_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bins_valid    <= 1'b0;
      sums_valid    <= 1'b0;
      product_valid <= 1'b0;
    end else if (advance) begin
      bins_valid    <= read_pending;
      sums_valid    <= bins_valid;
      product_valid <= sums_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      bin_word    <= rx_rd_data;
      weight_word <= read_unity ? UNITY_WORD : wgt_rd_data;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : lane

    complex_mult multiply (
      .clk     (clk),
      .advance (advance),
      .bin     (bin_word[32*half +: 32]),
      .weight  (weight_word[32*half +: 32]),
      .product (product[32*half +: 32])
    );

  end

  // Output port and skid register
  assign push              = advance & product_valid;
  assign pop               = xf_spec_out_valid & xf_spec_out_ready;
  assign port_pending_next = (port_pending & ~pop) | skid_valid | push;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_pending <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      port_pending <= port_pending_next;
      skid_valid   <= (skid_valid | push) & port_pending & ~pop;
    end
  end

  always_ff @(posedge clk) begin
    if (~port_pending | pop) begin
      xf_spec_out_data <= skid_valid ? skid_data : product;
    end
    if (!skid_valid) begin
      skid_data <= product;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      xf_spec_out_valid <= 1'b0;
    end else begin
      xf_spec_out_valid <= port_pending_next & ~ports_quiet;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      grant_needs_request : assert (!eq_alloc_grant || eq_alloc_req);
    end
  end

endmodule
