// ============================================================================
// fwd_store.sv  Forward metric and tail store, shared in place
// ============================================================================

module fwd_store #(
  parameter int STATES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  wr_en,
  input  logic [7:0]            wr_addr,
  input  logic [STATES*16-1:0]  wr_data,
  input  logic                  alpha_rd_en,
  input  logic [7:0]            alpha_rd_addr,
  output logic [STATES*8-1:0]   alpha_rd_data,
  input  logic                  tail_rd_en,
  input  logic [7:0]            tail_rd_addr,
  output logic [STATES*8-1:0]   tail_rd_data,
  input  logic                  epoch,
  input  logic                  reader_busy
);

  localparam int GROUP = STATES / 4;

  // ==========================================================================
  // Write lag
  // ==========================================================================

  // Every write goes out two cycles after its step, so the slot in its second
  // half has read the address first in both pairings of the slots
  logic                  lag_en1;
  logic                  lag_en2;
  logic [7:0]            lag_addr;
  logic [STATES*16-1:0]  lag_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_en1 <= 1'b0;
      lag_en2 <= 1'b0;
    end else begin
      lag_en1 <= wr_en;
      lag_en2 <= lag_en1;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en) begin
      lag_addr <= wr_addr;
      lag_data <= wr_data;
    end
  end

  // ==========================================================================
  // Macros: metrics first, then tails, four states each
  // ==========================================================================

  for (genvar macro = 0; macro < 2 * GROUP; macro++) begin : g_macro
    logic        read;
    logic [7:0]  read_addr;
    logic [31:0] read_data;

    if (macro < GROUP) begin : g_alpha
      assign read      = alpha_rd_en;
      assign read_addr = alpha_rd_addr;
      assign alpha_rd_data[32 * macro +: 32] = read_data;
    end else begin : g_tail
      assign read      = tail_rd_en;
      assign read_addr = tail_rd_addr;
      assign tail_rd_data[32 * (macro - GROUP) +: 32] = read_data;
    end

    sram_256x32 u_sram (
      .clk   (clk),
      .ce    (lag_en2 | read),
      .we    (lag_en2),
      .addr  (lag_en2 ? lag_addr : read_addr),
      .wdata (lag_data[32 * macro +: 32]),
      .rdata (read_data)
    );
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Addresses read in the current half-period, by macro kind
  logic [255:0] alpha_read_seen;
  logic [255:0] tail_read_seen;
  logic         reader_active;

  always_ff @(posedge clk) begin
    if (epoch) begin
      alpha_read_seen <= '0;
      tail_read_seen  <= '0;
      reader_active   <= reader_busy;
    end
    if (alpha_rd_en) begin
      alpha_read_seen[alpha_rd_addr] <= 1'b1;
    end
    if (tail_rd_en) begin
      tail_read_seen[tail_rd_addr] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lag_en2 && (alpha_rd_en || tail_rd_en)));
      if (lag_en2 && reader_active && !epoch) begin
        assert (alpha_read_seen[lag_addr] && tail_read_seen[lag_addr]);
      end
    end
  end

endmodule
