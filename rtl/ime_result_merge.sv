// ----------------------------------------------------------------------------
// ime_result_merge.sv : tile result capture, running minimum, result queue
// ----------------------------------------------------------------------------

module ime_result_merge #(
  parameter int TILES        = 8,
  parameter int TILE_LATENCY = 7
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  reset_early,
  input  logic                  reset_ports,

  input  logic [TILES-1:0]      best_valid,
  input  logic [TILES-1:0][19:0] best_cost,
  input  logic [TILES-1:0][13:0] best_sad,
  input  logic [TILES-1:0]      best_ref,
  input  logic [TILES-1:0][3:0] best_dx,
  input  logic [TILES-1:0][4:0] best_dy,
  input  logic [TILES-1:0][1:0] best_strip,

  input  logic                  block_end,
  input  logic                  start,
  input  logic [11:0]           start_mvx,
  input  logic [11:0]           start_mvy,
  output logic                  slot_free,

  output logic [63:0]           res_data,
  output logic                  res_valid,
  input  logic                  res_ready
);

  // --------------------------------------------------------------------------
  // Block contexts
  // --------------------------------------------------------------------------

  // The origin vector is copied when a block starts, because its result is
  // formatted after the next block has started and its buffer may be reloaded.
  logic [11:0] context_mvx [2];
  logic [11:0] context_mvy [2];
  logic        context_write_q;
  logic        context_read_q;
  logic [11:0] selected_mvx;
  logic [11:0] selected_mvy;

  always_ff @(posedge clk) begin
    if (start) begin
      context_mvx[context_write_q] <= start_mvx;
      context_mvy[context_write_q] <= start_mvy;
    end
  end

  // The slot in use is stable for many cycles before its result, so the
  // select is registered ahead of the vector sums.
  always_ff @(posedge clk) begin
    selected_mvx <= context_mvx[context_read_q];
    selected_mvy <= context_mvy[context_read_q];
  end

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  logic [TILE_LATENCY:0] end_delay_q;
  logic                  capture_valid;
  logic                  capture_last;
  logic [45:0]           capture_next;
  logic [45:0]           capture_q;

  // At most one tile reports in a cycle, so an AND-OR selects it
  always_comb begin
    capture_next = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      capture_next = capture_next | ({46{best_valid[tile]}} & {best_cost[tile], best_ref[tile], best_dy[tile], best_strip[tile], best_dx[tile], best_sad[tile]});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      end_delay_q   <= '0;
      capture_valid <= 1'b0;
    end else begin
      end_delay_q   <= {end_delay_q[TILE_LATENCY-1:0], block_end};
      capture_valid <= |best_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|best_valid) begin
      capture_q <= capture_next;
    end
  end

  assign capture_last = end_delay_q[TILE_LATENCY];

  // --------------------------------------------------------------------------
  // Running minimum
  // --------------------------------------------------------------------------

  // Key is {cost, ref, dy, dx} with dx = 16 * strip + column, SAD rides along
  logic [31:0] capture_key;
  logic [31:0] minimum_key;
  logic [45:0] minimum_q;
  logic        minimum_valid;
  logic        done_q;

  assign capture_key = capture_q[45:14];
  assign minimum_key = minimum_q[45:14];

  always_ff @(posedge clk) begin
    if (reset) begin
      minimum_valid <= 1'b0;
      done_q        <= 1'b0;
    end else begin
      done_q <= capture_last;
      if (done_q) begin
        minimum_valid <= 1'b0;
      end else if (capture_valid) begin
        minimum_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid && (!minimum_valid || capture_key < minimum_key)) begin
      minimum_q <= capture_q;
    end
  end

  // --------------------------------------------------------------------------
  // Result format
  // --------------------------------------------------------------------------

  logic [19:0] result_cost;
  logic [13:0] result_sad;
  logic        result_ref;
  logic [4:0]  result_dy;
  logic [5:0]  result_dx;
  logic [12:0] result_mvx;
  logic [12:0] result_mvy;
  logic [63:0] result_word;

  assign result_cost = minimum_q[45:26];
  assign result_ref  = minimum_q[25];
  assign result_dy   = minimum_q[24:20];
  assign result_dx   = minimum_q[19:14];
  assign result_sad  = minimum_q[13:0];
  assign result_mvx  = 13'($signed(selected_mvx)) + {7'd0, result_dx};
  assign result_mvy  = 13'($signed(selected_mvy)) + {8'd0, result_dy};
  assign result_word = {3'd0, result_mvy, result_mvx, result_ref, result_sad, result_cost};

  always_ff @(posedge clk) begin
    if (reset) begin
      context_write_q <= 1'b0;
      context_read_q  <= 1'b0;
    end else begin
      if (start) begin
        context_write_q <= ~context_write_q;
      end
      if (done_q) begin
        context_read_q <= ~context_read_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output queue and result slots
  // --------------------------------------------------------------------------

  logic        head_valid;
  logic [63:0] head_data;
  logic        tail_valid;
  logic [63:0] tail_data;
  logic        pop;
  logic [1:0]  outstanding_q;
  logic [1:0]  outstanding_next;
  logic        slot_free_q;

  assign res_valid = head_valid & ~reset_early & ~reset_ports;
  assign res_data  = head_data;
  assign pop       = res_valid & res_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (pop || !head_valid) begin
        head_valid <= tail_valid | done_q;
        tail_valid <= tail_valid & done_q;
      end else if (done_q) begin
        tail_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      head_data <= tail_valid ? tail_data : result_word;
    end
  end

  // The tail copy is written with every result, and is read only when the
  // head was busy, which keeps the port ready off its enable.
  always_ff @(posedge clk) begin
    if (done_q) begin
      tail_data <= result_word;
    end
  end

  // A block starts only with room for its result, which bounds the queue at two
  assign outstanding_next = outstanding_q + {1'b0, start} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding_q <= 2'd0;
      slot_free_q   <= 1'b0;
    end else begin
      outstanding_q <= outstanding_next;
      slot_free_q   <= outstanding_next < 2'd2;
    end
  end

  assign slot_free = slot_free_q;

endmodule
