// ============================================================================
// bcjr_ctrl.sv  Detector schedule, slots and equalized-buffer pool
// ============================================================================

module bcjr_ctrl
  import flint_pkg::*;
  import bcjr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             eq_alloc_req,
  input  param_set_t       eq_alloc_params,
  output logic             eq_alloc_grant,
  output logic [1:0]       eq_alloc_index,
  input  logic             eq_filled,
  input  logic [1:0]       eq_filled_index,
  input  logic             ext_room,
  output logic             ext_reserve,
  input  logic [3:0]       apr_complete,
  output logic             apr_consume,
  output logic [1:0]       apr_consume_index,
  output op_t              op_issue,
  output slot_ctx_t [1:0]  ctx,
  output logic             store_epoch,
  output logic             store_reader_busy
);

  // Turnaround: slot update once the old steps have left stage one, first
  // prefetch two cycles later; both counts are cycles after the last step
  localparam int TURN_UPDATE = 4;
  localparam int TURN_READY  = 6;

  localparam logic [1:0] BUFFER_FREE    = 2'd0;
  localparam logic [1:0] BUFFER_FILLING = 2'd1;
  localparam logic [1:0] BUFFER_READY   = 2'd2;
  localparam logic [1:0] BUFFER_BUSY    = 2'd3;

  // ==========================================================================
  // Equalized-buffer pool
  // ==========================================================================

  logic [2:0][1:0]      buffer_state;
  param_set_t [2:0]     buffer_params;
  logic [2:0][1:0]      ready_queue;
  logic [1:0]           ready_count;
  logic                 free_found;
  logic [1:0]           free_index;
  logic                 grant;
  logic                 take;
  logic                 release_buffer;
  logic [1:0]           release_index;

  always_comb begin
    free_found = 1'b0;
    free_index = 2'd0;
    for (int index = 2; index >= 0; index--) begin
      if (buffer_state[index] == BUFFER_FREE) begin
        free_found = 1'b1;
        free_index = 2'(index);
      end
    end
  end

  // The requester still holds its request in the grant cycle
  assign grant = eq_alloc_req & ~eq_alloc_grant & free_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_alloc_grant <= 1'b0;
    end else begin
      eq_alloc_grant <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      eq_alloc_index            <= free_index;
      buffer_params[free_index] <= eq_alloc_params;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state <= {BUFFER_FREE, BUFFER_FREE, BUFFER_FREE};
    end else begin
      for (int index = 0; index < 3; index++) begin
        if (grant && free_index == 2'(index)) begin
          buffer_state[index] <= BUFFER_FILLING;
        end else if (eq_filled && eq_filled_index == 2'(index)) begin
          buffer_state[index] <= BUFFER_READY;
        end else if (take && ready_queue[0] == 2'(index)) begin
          buffer_state[index] <= BUFFER_BUSY;
        end else if (release_buffer && release_index == 2'(index)) begin
          buffer_state[index] <= BUFFER_FREE;
        end
      end
    end
  end

  // Complete buffers in fill order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= '0;
    end else begin
      ready_count <= ready_count + 2'(eq_filled) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ready_queue[0] <= ready_queue[1];
      ready_queue[1] <= ready_queue[2];
    end
    if (eq_filled) begin
      ready_queue[ready_count - 2'(take)] <= eq_filled_index;
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [1:0]          slot_busy;
  logic [1:0][1:0]     slot_buffer;
  logic [1:0]          slot_rail;
  logic [1:0]          slot_pass2;
  param_set_t [1:0]    slot_params;

  // ==========================================================================
  // Schedule
  // ==========================================================================

  localparam logic [1:0] SCHED_RUN   = 2'd0;
  localparam logic [1:0] SCHED_TURN  = 2'd1;
  localparam logic [1:0] SCHED_FETCH = 2'd2;

  logic [1:0]  sched;
  logic        phase;
  logic        pair_go;
  logic [7:0]  step;
  logic [3:0]  turn_count;
  logic [1:0]  fetch_count;
  logic        first_slot;
  logic        second_slot;
  logic        entering;
  logic        update;
  logic        finished;
  logic        need_room;
  logic        go;
  logic        apr_wait;
  logic        leave_turn;
  op_t         op_next;

  assign second_slot = ~first_slot;
  assign entering    = ~first_slot;
  assign update      = (sched == SCHED_TURN) & (turn_count == 4'(TURN_UPDATE));
  assign finished    = ~slot_busy[entering] | (slot_rail[entering] & (slot_pass2[entering] | ~slot_params[entering].two_pass));
  assign need_room   = slot_busy[second_slot];
  assign go          = ~need_room | ext_room;
  assign apr_wait    = slot_busy[first_slot] & slot_pass2[first_slot] & ~apr_complete[{first_slot, slot_rail[first_slot]}];
  assign leave_turn  = (sched == SCHED_TURN) & (turn_count >= 4'(TURN_READY)) & ~phase & ~apr_wait;

  assign take           = update & finished & (ready_count != 2'd0);
  assign release_buffer = update & finished & slot_busy[entering];
  assign release_index  = slot_buffer[entering];

  function automatic op_t step_op(input logic slot, input logic [7:0] index);
    op_t op;
    op          = '0;
    op.valid    = 1'b1;
    op.slot     = slot;
    op.second   = slot != first_slot;
    op.busy     = slot_busy[slot];
    op.rail     = slot_rail[slot];
    op.pass2    = slot_pass2[slot];
    op.request  = slot_busy[slot] & slot_params[slot].two_pass & ~slot_pass2[slot];
    op.step     = index;
    return op;
  endfunction

  function automatic op_t prefetch_op(input logic position, input logic index);
    op_t op;
    op          = '0;
    op.prefetch = (position == first_slot) & slot_busy[first_slot];
    op.slot     = first_slot;
    op.busy     = slot_busy[first_slot];
    op.rail     = slot_rail[first_slot];
    op.pass2    = slot_pass2[first_slot];
    op.step     = {7'd0, index};
    return op;
  endfunction

  always_comb begin
    op_next = '0;
    if (sched == SCHED_RUN) begin
      if (!phase) begin
        if (go) begin
          op_next = step_op(1'b0, step);
        end
      end else if (pair_go) begin
        op_next = step_op(1'b1, step);
      end
    end else if (sched == SCHED_FETCH) begin
      op_next = prefetch_op(fetch_count[0], fetch_count[1]);
    end else if (leave_turn) begin
      op_next = prefetch_op(1'b0, 1'b0);
    end
  end

  assign ext_reserve       = (sched == SCHED_RUN) & ~phase & go & need_room;
  assign apr_consume       = leave_turn & slot_busy[first_slot] & slot_pass2[first_slot];
  assign apr_consume_index = {first_slot, slot_rail[first_slot]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_issue          <= '0;
      store_epoch       <= 1'b0;
      store_reader_busy <= 1'b0;
    end else begin
      op_issue          <= op_next;
      store_epoch       <= (sched == SCHED_RUN) & ~phase & go & (step == 8'd0);
      store_reader_busy <= slot_busy[second_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched       <= SCHED_TURN;
      phase       <= 1'b0;
      pair_go     <= 1'b0;
      step        <= '0;
      turn_count  <= '0;
      fetch_count <= '0;
      first_slot  <= 1'b1;
    end else begin
      phase <= ~phase;
      case (sched)
        SCHED_RUN: begin
          if (!phase) begin
            pair_go <= go;
          end else if (pair_go) begin
            step <= step + 1'b1;
            if (step == 8'd255) begin
              sched      <= SCHED_TURN;
              turn_count <= '0;
            end
          end
        end
        SCHED_TURN: begin
          if (turn_count != 4'd15) begin
            turn_count <= turn_count + 1'b1;
          end
          if (update) begin
            first_slot <= ~first_slot;
          end
          if (leave_turn) begin
            sched       <= SCHED_FETCH;
            fetch_count <= 2'd1;
          end
        end
        default: begin
          fetch_count <= fetch_count + 1'b1;
          if (fetch_count == 2'd3) begin
            sched <= SCHED_RUN;
          end
        end
      endcase
    end
  end

  // The slot entering its first half moves to its next rail-pass or takes a new block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy  <= '0;
      slot_rail  <= '0;
      slot_pass2 <= '0;
    end else if (update) begin
      if (!finished) begin
        slot_rail[entering] <= ~slot_rail[entering];
        if (slot_rail[entering]) begin
          slot_pass2[entering] <= 1'b1;
        end
      end else if (ready_count != 2'd0) begin
        slot_busy[entering]   <= 1'b1;
        slot_buffer[entering] <= ready_queue[0];
        slot_params[entering] <= buffer_params[ready_queue[0]];
        slot_rail[entering]   <= 1'b0;
        slot_pass2[entering]  <= 1'b0;
      end else begin
        slot_busy[entering] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Slot contexts for the pipeline
  // ==========================================================================

  for (genvar slot = 0; slot < 2; slot++) begin : g_ctx
    logic [5:0][7:0]    taps;
    logic [15:0]        noise_var;
    logic signed [12:0] tap_total;
    logic [2:0]         shift;

    assign taps      = slot_params[slot].taps;
    assign noise_var = slot_params[slot].noise_var;

    always_comb begin
      tap_total = '0;
      for (int tap = 0; tap < 6; tap++) begin
        tap_total = tap_total + 13'($signed(taps[tap]));
      end
    end

    // min(7, max(0, msb(nv) - 4))
    always_comb begin
      shift = 3'd0;
      for (int bit_index = 5; bit_index < 16; bit_index++) begin
        if (noise_var[bit_index]) begin
          shift = (bit_index >= 11) ? 3'd7 : 3'(bit_index - 4);
        end
      end
    end

    always_ff @(posedge clk) begin
      ctx[slot].buffer <= slot_buffer[slot];
      ctx[slot].shift  <= shift;
      ctx[slot].base   <= 13'(tap_total * 3);
      ctx[slot].taps   <= taps;
    end

    for (genvar tap = 0; tap < 6; tap++) begin : g_triple
      always_ff @(posedge clk) begin
        ctx[slot].triple[tap] <= 10'($signed(taps[tap]) * 3);
      end
    end
  end

endmodule
