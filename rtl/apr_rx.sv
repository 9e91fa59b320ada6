// ============================================================================
// apr_rx.sv  A priori input, rail mapping and credit return
// ============================================================================

module apr_rx
  import flint_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ports_quiet,
  input  logic [32:0]  dec_apr_data,
  input  logic         dec_apr_valid,
  output logic         dec_apr_credit,
  input  logic         request_push,
  input  logic [1:0]   request_index,
  output logic [3:0]   complete,
  input  logic         consume,
  input  logic [1:0]   consume_index,
  output logic         wr_en,
  output logic [1:0]   wr_macro,
  output logic [7:0]   wr_addr,
  output logic [31:0]  wr_data
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         beat_valid;
  logic [32:0]  beat;
  logic [2:0]   pending;
  logic         credit_send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= dec_apr_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat <= dec_apr_data;
  end

  // ==========================================================================
  // Requested rails in completion order
  // ==========================================================================

  logic [3:0][1:0]  queue;
  logic [2:0]       queue_count;
  logic             requested;
  logic [1:0]       target;
  logic [8:0]       beat_count;
  logic             finish;

  assign requested = queue_count != 3'd0;
  assign target    = queue[0];
  assign finish    = beat_valid & requested & beat[32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(request_push) - 3'(finish);
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
      queue[2] <= queue[3];
    end
    if (request_push) begin
      queue[2'(queue_count - 3'(finish))] <= request_index;
    end
  end

  // Beats past the 256th and beats with no rail requested are dropped
  assign wr_en    = beat_valid & requested & ~beat_count[8];
  assign wr_macro = target;
  assign wr_addr  = beat_count[7:0];
  assign wr_data  = beat[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (finish) begin
      beat_count <= '0;
    end else if (wr_en) begin
      beat_count <= beat_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (finish && target == 2'(index)) begin
          complete[index] <= 1'b1;
        end else if (consume && consume_index == 2'(index)) begin
          complete[index] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Credits: one per beat, held while the ports are quiet
  // ==========================================================================

  assign credit_send = (pending != 3'd0) & ~ports_quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= '0;
      dec_apr_credit <= 1'b0;
    end else begin
      pending        <= pending + 3'(beat_valid) - 3'(credit_send);
      dec_apr_credit <= credit_send;
    end
  end

endmodule
