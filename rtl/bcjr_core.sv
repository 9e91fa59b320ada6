// ============================================================================
// bcjr_core.sv  Two-slot turbo detector with decoder exchange
// ============================================================================

module bcjr_core
  import flint_pkg::*;
  import bcjr_pkg::*;
#(
  parameter int STATES = 4
) (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              ports_quiet,
  input  logic              eq_alloc_req,
  input  param_set_t        eq_alloc_params,
  output logic              eq_alloc_grant,
  output logic [1:0]        eq_alloc_index,
  input  logic              eq_filled,
  input  logic [1:0]        eq_filled_index,
  output logic [5:0]        eq_rd_ce,
  output logic [5:0][6:0]   eq_rd_addr,
  input  logic [5:0][63:0]  eq_rd_data,
  output logic [41:0]       dec_ext_data,
  output logic              dec_ext_valid,
  input  logic              dec_ext_credit,
  input  logic [32:0]       dec_apr_data,
  input  logic              dec_apr_valid,
  output logic              dec_apr_credit
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  op_t              op_issue;
  slot_ctx_t [1:0]  ctx;
  logic             ext_room;
  logic             ext_reserve;
  logic [3:0]       apr_complete;
  logic             apr_consume;
  logic [1:0]       apr_consume_index;
  logic             store_epoch;
  logic             store_reader_busy;

  bcjr_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .eq_alloc_req      (eq_alloc_req),
    .eq_alloc_params   (eq_alloc_params),
    .eq_alloc_grant    (eq_alloc_grant),
    .eq_alloc_index    (eq_alloc_index),
    .eq_filled         (eq_filled),
    .eq_filled_index   (eq_filled_index),
    .ext_room          (ext_room),
    .ext_reserve       (ext_reserve),
    .apr_complete      (apr_complete),
    .apr_consume       (apr_consume),
    .apr_consume_index (apr_consume_index),
    .op_issue          (op_issue),
    .ctx               (ctx),
    .store_epoch       (store_epoch),
    .store_reader_busy (store_reader_busy)
  );

  // ==========================================================================
  // Fetch
  // ==========================================================================

  logic                  apr_rd1_ce;
  logic [1:0]            apr_rd1_macro;
  logic [7:0]            apr_rd1_addr;
  logic                  apr_rd2_ce;
  logic [1:0]            apr_rd2_macro;
  logic [7:0]            apr_rd2_addr;
  logic [3:0][31:0]      apr_rd_data;
  logic                  tail_rd_ce;
  logic [7:0]            tail_rd_addr;
  logic [STATES*8-1:0]   tail_rd_data;
  op_t                   op_fetched;
  slot_ctx_t             ctx_fetched;
  logic [15:0]           sample_fwd;
  logic [15:0]           sample_bwd;
  logic [15:0]           apriori_fwd;
  logic [15:0]           apriori_bwd;
  logic [3:0][1:0]       decisions;
  logic [STATES*8-1:0]   tails;

  bcjr_fetch #(.STATES(STATES)) u_fetch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .op_issue      (op_issue),
    .ctx           (ctx),
    .eq_rd_ce      (eq_rd_ce),
    .eq_rd_addr    (eq_rd_addr),
    .eq_rd_data    (eq_rd_data),
    .apr_rd1_ce    (apr_rd1_ce),
    .apr_rd1_macro (apr_rd1_macro),
    .apr_rd1_addr  (apr_rd1_addr),
    .apr_rd2_ce    (apr_rd2_ce),
    .apr_rd2_macro (apr_rd2_macro),
    .apr_rd2_addr  (apr_rd2_addr),
    .apr_rd_data   (apr_rd_data),
    .tail_rd_ce    (tail_rd_ce),
    .tail_rd_addr  (tail_rd_addr),
    .tail_rd_data  (tail_rd_data),
    .op_out        (op_fetched),
    .ctx_out       (ctx_fetched),
    .sample_fwd    (sample_fwd),
    .sample_bwd    (sample_bwd),
    .apriori_fwd   (apriori_fwd),
    .apriori_bwd   (apriori_bwd),
    .decisions     (decisions),
    .tails         (tails)
  );

  // ==========================================================================
  // Recursions
  // ==========================================================================

  logic                         fwd_wr_en;
  logic [7:0]                   fwd_wr_addr;
  logic [STATES*16-1:0]         fwd_wr_data;
  logic                         fwd_partner_en;
  logic [7:0]                   fwd_partner_addr;
  logic                         fwd_llr_load;
  op_t                          fwd_llr_op;
  logic [15:0]                  fwd_llr_apriori;
  logic [STATES-1:0][3:0][8:0]  fwd_llr_metric;
  logic [3:0][8:0]              fwd_llr_offset;

  bcjr_fwd #(.STATES(STATES)) u_fwd (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .op_in           (op_fetched),
    .sample          (sample_fwd),
    .apriori         (apriori_fwd),
    .ctx             (ctx),
    .store_wr_en     (fwd_wr_en),
    .store_wr_addr   (fwd_wr_addr),
    .store_wr_data   (fwd_wr_data),
    .partner_rd_en   (fwd_partner_en),
    .partner_rd_addr (fwd_partner_addr),
    .llr_load        (fwd_llr_load),
    .llr_op          (fwd_llr_op),
    .llr_apriori     (fwd_llr_apriori),
    .llr_metric      (fwd_llr_metric),
    .llr_offset      (fwd_llr_offset)
  );

  logic                         bwd_wr_en;
  logic [7:0]                   bwd_wr_addr;
  logic [STATES*8-1:0]          bwd_wr_data;
  logic                         bwd_partner_en;
  logic [7:0]                   bwd_partner_addr;
  logic                         bwd_llr_load;
  op_t                          bwd_llr_op;
  logic [15:0]                  bwd_llr_apriori;
  logic [STATES-1:0][3:0][9:0]  bwd_llr_metric;

  bcjr_bwd #(.STATES(STATES)) u_bwd (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .op_in           (op_fetched),
    .sample          (sample_bwd),
    .apriori         (apriori_bwd),
    .decisions       (decisions),
    .tails           (tails),
    .ctx             (ctx),
    .ctx_step        (ctx_fetched),
    .store_wr_en     (bwd_wr_en),
    .store_wr_addr   (bwd_wr_addr),
    .store_wr_data   (bwd_wr_data),
    .partner_rd_en   (bwd_partner_en),
    .partner_rd_addr (bwd_partner_addr),
    .llr_load        (bwd_llr_load),
    .llr_op          (bwd_llr_op),
    .llr_apriori     (bwd_llr_apriori),
    .llr_metric      (bwd_llr_metric)
  );

  // ==========================================================================
  // Stores
  // ==========================================================================

  logic [STATES*8-1:0]  alpha_rd_data;
  logic [STATES*8-1:0]  beta_rd_data;
  logic                 alpha_strobe;
  logic                 beta_strobe;

  fwd_store #(.STATES(STATES)) u_fwd_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_en         (fwd_wr_en),
    .wr_addr       (fwd_wr_addr),
    .wr_data       (fwd_wr_data),
    .alpha_rd_en   (bwd_partner_en),
    .alpha_rd_addr (bwd_partner_addr),
    .alpha_rd_data (alpha_rd_data),
    .tail_rd_en    (tail_rd_ce),
    .tail_rd_addr  (tail_rd_addr),
    .tail_rd_data  (tail_rd_data),
    .epoch         (store_epoch),
    .reader_busy   (store_reader_busy)
  );

  bwd_store #(.STATES(STATES)) u_bwd_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wr_en       (bwd_wr_en),
    .wr_addr     (bwd_wr_addr),
    .wr_data     (bwd_wr_data),
    .rd_en       (fwd_partner_en),
    .rd_addr     (fwd_partner_addr),
    .rd_data     (beta_rd_data),
    .epoch       (store_epoch),
    .reader_busy (store_reader_busy)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      alpha_strobe <= 1'b0;
      beta_strobe  <= 1'b0;
    end else begin
      alpha_strobe <= bwd_partner_en;
      beta_strobe  <= fwd_partner_en;
    end
  end

  logic             apr_wr_en;
  logic [1:0]       apr_wr_macro;
  logic [7:0]       apr_wr_addr;
  logic [31:0]      apr_wr_data;

  apr_store u_apr_store (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .wr_en     (apr_wr_en),
    .wr_macro  (apr_wr_macro),
    .wr_addr   (apr_wr_addr),
    .wr_data   (apr_wr_data),
    .rd1_en    (apr_rd1_ce),
    .rd1_macro (apr_rd1_macro),
    .rd1_addr  (apr_rd1_addr),
    .rd2_en    (apr_rd2_ce),
    .rd2_macro (apr_rd2_macro),
    .rd2_addr  (apr_rd2_addr),
    .rd_data   (apr_rd_data)
  );

  // ==========================================================================
  // LLR units
  // ==========================================================================

  logic        fwd_ext_valid;
  op_t         fwd_ext_op;
  logic [7:0]  fwd_ext0;
  logic [7:0]  fwd_ext1;
  logic        bwd_ext_valid;
  op_t         bwd_ext_op;
  logic [7:0]  bwd_ext0;
  logic [7:0]  bwd_ext1;

  // Forward path sums without the cost reach 510, the backward ones 766
  logic [STATES-1:0][3:0][9:0]  fwd_llr_path;

  for (genvar state = 0; state < STATES; state++) begin : g_fwd_path
    for (genvar code = 0; code < 4; code++) begin : g_code
      assign fwd_llr_path[state][code] = {1'b0, fwd_llr_metric[state][code]};
    end
  end

  bcjr_llr #(.STATES(STATES), .FORWARD(1'b1)) u_fwd_llr (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .load           (fwd_llr_load),
    .op_in          (fwd_llr_op),
    .apriori        (fwd_llr_apriori),
    .metric         (fwd_llr_path),
    .offset         (fwd_llr_offset),
    .partner_strobe (beta_strobe),
    .partner_data   (beta_rd_data),
    .valid          (fwd_ext_valid),
    .op_out         (fwd_ext_op),
    .extrinsic0     (fwd_ext0),
    .extrinsic1     (fwd_ext1)
  );

  bcjr_llr #(.STATES(STATES), .FORWARD(1'b0)) u_bwd_llr (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .load           (bwd_llr_load),
    .op_in          (bwd_llr_op),
    .apriori        (bwd_llr_apriori),
    .metric         (bwd_llr_metric),
    .offset         ('0),
    .partner_strobe (alpha_strobe),
    .partner_data   (alpha_rd_data),
    .valid          (bwd_ext_valid),
    .op_out         (bwd_ext_op),
    .extrinsic0     (bwd_ext0),
    .extrinsic1     (bwd_ext1)
  );

  // ==========================================================================
  // Decoder exchange
  // ==========================================================================

  logic [41:0]  beat;
  logic         beat_last;
  logic         request_done;
  logic [1:0]   request_index;

  assign beat      = {fwd_ext_op.request, fwd_ext_op.slot, fwd_ext_op.rail, fwd_ext_op.step[6:0], bwd_ext1, bwd_ext0, fwd_ext1, fwd_ext0};
  assign beat_last = fwd_ext_op.step == 8'd255;

  ext_tx u_ext_tx (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ports_quiet    (ports_quiet),
    .push           (fwd_ext_valid),
    .push_data      (beat),
    .push_last      (beat_last),
    .reserve        (ext_reserve),
    .room           (ext_room),
    .dec_ext_data   (dec_ext_data),
    .dec_ext_valid  (dec_ext_valid),
    .dec_ext_credit (dec_ext_credit),
    .request_done   (request_done),
    .request_index  (request_index)
  );

  apr_rx u_apr_rx (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ports_quiet    (ports_quiet),
    .dec_apr_data   (dec_apr_data),
    .dec_apr_valid  (dec_apr_valid),
    .dec_apr_credit (dec_apr_credit),
    .request_push   (request_done),
    .request_index  (request_index),
    .complete       (apr_complete),
    .consume        (apr_consume),
    .consume_index  (apr_consume_index),
    .wr_en          (apr_wr_en),
    .wr_macro       (apr_wr_macro),
    .wr_addr        (apr_wr_addr),
    .wr_data        (apr_wr_data)
  );

endmodule
