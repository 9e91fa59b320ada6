// ============================================================================
// spec_rx.sv  Spectrum input parser and received-buffer dispatch
// ============================================================================

module spec_rx
  import flint_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ports_quiet,

  input  logic [63:0] xf_spec_in_data,
  input  logic        xf_spec_in_valid,
  output logic        xf_spec_in_ready,

  output logic        rx_wr_en,
  output logic        rx_wr_buffer,
  output logic [7:0]  rx_wr_addr,
  output logic [63:0] rx_wr_data,

  output logic        head_valid,
  output logic        head_is_pilot,
  output logic        head_buffer,
  output param_set_t  head_params,
  input  logic        est_head_done,
  input  logic        apply_head_done
);

  typedef enum logic [1:0] {
    EXPECT_HEADER    = 2'd0,
    EXPECT_PARAMETER = 2'd1,
    EXPECT_BLOCK     = 2'd2
  } parse_state_t;

  logic         take;
  logic         consume;
  logic         main_valid;
  logic [63:0]  main_data;
  logic         skid_valid;
  logic [63:0]  skid_data;
  logic         skid_valid_next;

  parse_state_t state;
  logic [7:0]   beat_count;
  logic [1:0]   header_type;
  logic         header_taken;
  logic         block_header;
  logic         last_beat;

  param_set_t   current_params;
  logic         write_pointer;
  logic         head_pointer;
  logic [1:0]   buffer_in_use;
  logic [1:0]   buffer_full;
  logic [1:0]   buffer_pilot;
  param_set_t [1:0] buffer_params;
  logic         buffer_free;
  logic         head_done;

  // Skid buffer
  // Ready is a register, so one more beat can arrive after the main
  // register stops draining; the skid register takes it.
  assign take = xf_spec_in_valid & xf_spec_in_ready;
  assign skid_valid_next = (skid_valid | (take & main_valid)) & ~consume;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= skid_valid | take | (main_valid & ~consume);
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (consume | ~main_valid) begin
      main_data <= skid_valid ? skid_data : xf_spec_in_data;
    end
    if (!skid_valid) begin
      skid_data <= xf_spec_in_data;
    end
  end

  // Ready port
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      xf_spec_in_ready <= 1'b0;
    end else begin
      xf_spec_in_ready <= ~skid_valid_next & ~ports_quiet;
    end
  end

  // Parser
  // A header is taken only while the next received buffer is free, for
  // every header type.
  assign header_type  = main_data[63:62];
  assign buffer_free  = ~buffer_in_use[write_pointer];
  assign consume      = main_valid & ((state != EXPECT_HEADER) | buffer_free);
  assign header_taken = consume & (state == EXPECT_HEADER);
  assign block_header = header_taken & ((header_type == HDR_DATA) | (header_type == HDR_PILOT));
  assign last_beat    = consume & (state == EXPECT_BLOCK) & (beat_count == 8'd255);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= EXPECT_HEADER;
    end else if (consume) begin
      case (state)
        EXPECT_HEADER: begin
          if (block_header) begin
            state <= EXPECT_BLOCK;
          end else if (header_type == HDR_PARAMETER) begin
            state <= EXPECT_PARAMETER;
          end
        end
        EXPECT_PARAMETER: begin
          state <= EXPECT_HEADER;
        end
        default: begin
          if (beat_count == 8'd255) begin
            state <= EXPECT_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (block_header) begin
      beat_count <= 8'd0;
    end else if (consume) begin
      beat_count <= beat_count + 8'd1;
    end
  end

  // Current parameter set
  // The pass count sits in the header and the rest in the next beat, and
  // no block header can come between them.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      current_params <= PARAM_RESET;
    end else if (header_taken & (header_type == HDR_PARAMETER)) begin
      current_params.two_pass <= main_data[0];
    end else if (consume & (state == EXPECT_PARAMETER)) begin
      current_params.noise_var <= main_data[63:48];
      current_params.taps      <= main_data[47:0];
    end
  end

  // Received-spectrum writes
  assign rx_wr_en     = consume & (state == EXPECT_BLOCK);
  assign rx_wr_buffer = write_pointer;
  assign rx_wr_addr   = beat_count;
  assign rx_wr_data   = main_data;

  // Buffer bookkeeping
  assign head_done = est_head_done | apply_head_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_pointer <= 1'b0;
      head_pointer  <= 1'b0;
    end else begin
      if (last_beat) begin
        write_pointer <= ~write_pointer;
      end
      if (head_done) begin
        head_pointer <= ~head_pointer;
      end
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : slot

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        buffer_in_use[buffer] <= 1'b0;
        buffer_full[buffer]   <= 1'b0;
      end else begin
        if (block_header & (write_pointer == buffer)) begin
          buffer_in_use[buffer] <= 1'b1;
        end else if (head_done & (head_pointer == buffer)) begin
          buffer_in_use[buffer] <= 1'b0;
        end
        if (last_beat & (write_pointer == buffer)) begin
          buffer_full[buffer] <= 1'b1;
        end else if (head_done & (head_pointer == buffer)) begin
          buffer_full[buffer] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (block_header & (write_pointer == buffer)) begin
        buffer_pilot[buffer]  <= (header_type == HDR_PILOT);
        buffer_params[buffer] <= current_params;
      end
    end

  end

  // Dispatch
  assign head_valid    = buffer_full[head_pointer];
  assign head_is_pilot = buffer_pilot[head_pointer];
  assign head_buffer   = head_pointer;
  assign head_params   = buffer_params[head_pointer];

  // Checks
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      done_needs_head : assert (!head_done || head_valid);
      one_consumer    : assert (!(est_head_done && apply_head_done));
    end
  end

endmodule
