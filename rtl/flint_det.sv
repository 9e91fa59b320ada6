// ============================================================================
// flint_det.sv  FTN equalizer and turbo detector slice
// ============================================================================

module flint_det
  import flint_pkg::*;
#(
  parameter int STATES = 4
) (
  // Transform engine, west edge
  input  logic [63:0] xf_spec_in_data,
  input  logic        xf_spec_in_valid,
  output logic        xf_spec_in_ready,
  output logic [63:0] xf_spec_out_data,
  output logic        xf_spec_out_valid,
  input  logic        xf_spec_out_ready,
  input  logic [47:0] xf_time_data,
  input  logic        xf_time_valid,
  output logic        xf_time_ready,

  // Decoder exchange, east edge
  output logic [41:0] dec_ext_data,
  output logic        dec_ext_valid,
  input  logic        dec_ext_credit,
  input  logic [32:0] dec_apr_data,
  input  logic        dec_apr_valid,
  output logic        dec_apr_credit,

  // Clocks, mode, reset and scan, south edge
  input  logic        clk_wide,
  input  logic        clk_narrow,
  input  logic        clk_scan,
  input  logic        rate_sel,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic clk_core;
  logic core_rst_n;
  logic ports_quiet;
  logic rate_now;

  // Received spectra
  logic        rx_wr_en;
  logic        rx_wr_buffer;
  logic [7:0]  rx_wr_addr;
  logic [63:0] rx_wr_data;
  logic [63:0] rx_rd_data;

  // Dispatch
  logic       head_valid;
  logic       head_is_pilot;
  logic       head_buffer;
  param_set_t head_params;
  logic       est_head_done;
  logic       apply_head_done;

  // Channel estimate and weights
  logic        est_rd_en;
  logic [7:0]  est_rd_addr;
  logic        wgt_wr_en;
  logic [7:0]  wgt_wr_addr;
  logic [63:0] wgt_wr_data;
  logic        weights_valid;

  // Equalizer
  logic        apply_rd_en;
  logic [7:0]  apply_rd_addr;
  logic        wgt_rd_en;
  logic [7:0]  wgt_rd_addr;
  logic [63:0] wgt_rd_data;

  // Equalized buffers
  logic             eq_alloc_req;
  param_set_t       eq_alloc_params;
  logic             eq_alloc_grant;
  logic [1:0]       eq_alloc_index;
  logic             eq_filled;
  logic [1:0]       eq_filled_index;
  logic             eq_wr_en;
  logic [2:0]       eq_wr_macro;
  logic [6:0]       eq_wr_addr;
  logic [63:0]      eq_wr_data;
  logic [5:0]       eq_rd_ce;
  logic [5:0][6:0]  eq_rd_addr;
  logic [5:0][63:0] eq_rd_data;

  // Scan chains are stitched in the layout, so the outputs stand at 0 here
  assign scan_out = '0;

  // Clocks and reset
  clock_switch u_clock_switch (
    .clk_wide    (clk_wide),
    .clk_narrow  (clk_narrow),
    .clk_scan    (clk_scan),
    .rst_n       (rst_n),
    .rate_sel    (rate_sel),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .ports_quiet (ports_quiet),
    .rate_now    (rate_now)
  );

  // Spectrum input
  spec_rx u_spec_rx (
    .clk              (clk_core),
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

  rx_store u_rx_store (
    .clk           (clk_core),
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

  // Channel estimate and weights
  chan_est u_chan_est (
    .clk           (clk_core),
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

  wgt_store u_wgt_store (
    .clk     (clk_core),
    .wr_en   (wgt_wr_en),
    .wr_addr (wgt_wr_addr),
    .wr_data (wgt_wr_data),
    .rd_en   (wgt_rd_en),
    .rd_addr (wgt_rd_addr),
    .rd_data (wgt_rd_data)
  );

  // Equalizer
  fde_apply u_fde_apply (
    .clk               (clk_core),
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

  // Time samples
  time_rx u_time_rx (
    .clk             (clk_core),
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

  eq_store u_eq_store (
    .clk         (clk_core),
    .eq_wr_en    (eq_wr_en),
    .eq_wr_macro (eq_wr_macro),
    .eq_wr_addr  (eq_wr_addr),
    .eq_wr_data  (eq_wr_data),
    .eq_rd_ce    (eq_rd_ce),
    .eq_rd_addr  (eq_rd_addr),
    .eq_rd_data  (eq_rd_data)
  );

  // Detector
  bcjr_core #(
    .STATES (STATES)
  ) u_bcjr_core (
    .clk             (clk_core),
    .core_rst_n      (core_rst_n),
    .ports_quiet     (ports_quiet),
    .eq_alloc_req    (eq_alloc_req),
    .eq_alloc_params (eq_alloc_params),
    .eq_alloc_grant  (eq_alloc_grant),
    .eq_alloc_index  (eq_alloc_index),
    .eq_filled       (eq_filled),
    .eq_filled_index (eq_filled_index),
    .eq_rd_ce        (eq_rd_ce),
    .eq_rd_addr      (eq_rd_addr),
    .eq_rd_data      (eq_rd_data),
    .dec_ext_data    (dec_ext_data),
    .dec_ext_valid   (dec_ext_valid),
    .dec_ext_credit  (dec_ext_credit),
    .dec_apr_data    (dec_apr_data),
    .dec_apr_valid   (dec_apr_valid),
    .dec_apr_credit  (dec_apr_credit)
  );

endmodule
