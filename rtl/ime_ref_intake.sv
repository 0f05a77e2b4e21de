// ----------------------------------------------------------------------------
// ime_ref_intake.sv : reference stream intake and weighting
// ----------------------------------------------------------------------------

module ime_ref_intake #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,
  input  logic        reset_ports,

  input  logic [63:0] ref_data,
  input  logic        ref_valid,
  output logic        ref_ready,

  input  logic [18:0] weight,
  input  logic [15:0] column_filled,
  input  logic        write_pop,

  output logic        out_valid,
  output logic [63:0] out_raw,
  output logic [63:0] out_weighted,
  output logic [3:0]  out_column,
  output logic [5:0]  out_row,

  output logic [3:0]  fill_column,
  output logic        fill_waiting
);

  // --------------------------------------------------------------------------
  // Handshake and credits
  // --------------------------------------------------------------------------

  logic       ready_q;
  logic       accept;
  logic [2:0] credit_used;
  logic [2:0] credit_held;
  logic [3:0] column_q;
  logic [5:0] row_q;
  logic [3:0] column_after;
  logic       ready_if_held;
  logic       ready_if_taken;

  // The port is closed from the synchronizer output until the unit leaves
  // reset, so no beat is taken on an edge at which the unit is being reset.
  assign ref_ready = ready_q & ~reset_early & ~reset_ports;
  assign accept    = ref_valid & ref_ready;

  // Beats in the two pipeline registers and in the write queue. Both
  // outcomes of the handshake are prepared, so that the late port valid
  // only selects between them.
  assign credit_held    = credit_used - {2'b00, write_pop};
  assign column_after   = (row_q == 6'd63) ? column_q + 4'd1 : column_q;
  assign ready_if_held  = (credit_held < 3'(QUEUE_DEPTH)) & ~column_filled[column_q];
  assign ready_if_taken = (credit_held < 3'(QUEUE_DEPTH - 1)) & ~column_filled[column_after];

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q     <= 1'b0;
      credit_used <= 3'd0;
      column_q    <= 4'd0;
      row_q       <= 6'd0;
    end else begin
      ready_q     <= accept ? ready_if_taken : ready_if_held;
      credit_used <= credit_held + {2'b00, accept};
      if (accept) begin
        column_q <= column_after;
        row_q    <= row_q + 6'd1;
      end
    end
  end

  assign fill_column  = column_q;
  assign fill_waiting = column_filled[column_q];

  // --------------------------------------------------------------------------
  // Stage 1: input register and column weights
  // --------------------------------------------------------------------------

  logic        [18:0] column_weight_q;
  logic        [18:0] beat_weight;
  logic signed [16:0] beat_bias;
  logic               stage1_valid;
  logic        [63:0] stage1_raw;
  logic signed [7:0]  stage1_scale [8];
  logic signed [16:0] stage1_bias;
  logic        [2:0]  stage1_shift;
  logic        [3:0]  stage1_column;
  logic        [5:0]  stage1_row;

  // Weights follow the register until row 0 of a column is taken and are
  // then held for the column, because rows of the next column may wait here
  // while the register changes.
  assign beat_weight = (row_q == 6'd0) ? weight : column_weight_q;

  always_ff @(posedge clk) begin
    column_weight_q <= beat_weight;
  end

  // The offset enters before the shift as o * 2^d, which gives the same
  // floor, and the rounding term 2^(d-1) fills the bits below it.
  always_comb begin
    beat_bias = 17'($signed(beat_weight[15:8])) <<< beat_weight[18:16];
    if (beat_weight[18:16] != 3'd0) begin
      beat_bias[5'(beat_weight[18:16]) - 5'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
    end
  end

  // Loaded in every cycle, so the port valid drives only the handshake. The
  // scale has one copy per lane to keep the multiplier inputs lightly loaded.
  always_ff @(posedge clk) begin
    stage1_raw    <= ref_data;
    stage1_scale  <= '{default: beat_weight[7:0]};
    stage1_bias   <= beat_bias;
    stage1_shift  <= beat_weight[18:16];
    stage1_column <= column_q;
    stage1_row    <= row_q;
  end

  // --------------------------------------------------------------------------
  // Stage 2: product in two halves
  // --------------------------------------------------------------------------

  // The product is kept as two partial sums, the low scale nibble alone and
  // the high nibble with offset and rounding, which halves this stage's depth
  // and leaves one carry-propagate add to stage 3.
  logic        [11:0] low_product  [8];
  logic signed [16:0] high_product [8];
  logic               stage2_valid;
  logic        [63:0] stage2_raw;
  logic        [11:0] stage2_low  [8];
  logic signed [16:0] stage2_high [8];
  logic        [2:0]  stage2_shift;
  logic        [3:0]  stage2_column;
  logic        [5:0]  stage2_row;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_product
    logic [7:0] sample;

    assign sample             = stage1_raw[8*lane +: 8];
    assign low_product[lane]  = 12'(sample) * 12'(stage1_scale[lane][3:0]);
    assign high_product[lane] = $signed({9'd0, sample}) * 17'($signed(stage1_scale[lane][7:4])) * 17'sd16 + stage1_bias;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_raw    <= stage1_raw;
      stage2_low    <= low_product;
      stage2_high   <= high_product;
      stage2_shift  <= stage1_shift;
      stage2_column <= stage1_column;
      stage2_row    <= stage1_row;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: final sum, shift and clip into the write queue
  // --------------------------------------------------------------------------

  logic signed [16:0] weighted_sum [8];
  logic signed [16:0] shifted      [8];
  logic        [7:0]  clipped      [8];

  for (genvar lane = 0; lane < 8; lane++) begin : gen_clip
    assign weighted_sum[lane] = stage2_high[lane] + $signed({5'd0, stage2_low[lane]});
    assign shifted[lane]      = weighted_sum[lane] >>> stage2_shift;

    always_comb begin
      if (shifted[lane] < 17'sd0) begin
        clipped[lane] = 8'd0;
      end else if (shifted[lane] > 17'sd255) begin
        clipped[lane] = 8'd255;
      end else begin
        clipped[lane] = shifted[lane][7:0];
      end
    end

    assign out_weighted[8*lane +: 8] = clipped[lane];
  end

  assign out_valid  = stage2_valid;
  assign out_raw    = stage2_raw;
  assign out_column = stage2_column;
  assign out_row    = stage2_row;

endmodule
