// ----------------------------------------------------------------------------
// tile_column.sv : SAD and cost of one candidate column
// ----------------------------------------------------------------------------

module tile_column #(
  parameter int COST_BITS = 16
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      t0_valid,
  input  logic                      t0_first,
  input  logic                      t1_valid,
  input  logic                      t2_last,
  input  logic [1:0][63:0]          samples,
  input  logic [1:0][63:0]          cur_row,
  input  logic [16:1]               rate_x,
  input  logic [1:0][17:1]          rate_y,
  output logic [1:0][COST_BITS-1:0] cost,
  output logic [1:0][13:0]          sad
);

  logic                      t1_clk;
  logic                      t2_clk;
  logic                      t3_clk;
  logic [1:0][63:0]          distance;
  logic [1:0][7:0]           correction;
  logic [1:0]                clear_sum;
  logic [1:0]                clear_carry;
  logic [1:0][13:0]          acc_sum;
  logic [1:0][13:0]          acc_carry;
  logic [1:0][COST_BITS-1:0] rate_sum [2];
  logic [1:0][COST_BITS-1:0] rate_carry [2];
  logic [1:0]                low_carry;
  logic [1:0][COST_BITS-1:0] cost_next;
  logic [1:0][13:0]          sad_next;

  // |a - b| = part + correction. With t = a + ~b, a > b gives t[8] = 1 and
  // t[7:0] = a - b - 1, else ~t[7:0] = b - a. The correction goes into the
  // carry-save tree, so no difference needs an increment.
  function automatic logic [8:0] partial_difference(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] total;
    total = {1'b0, a} + {1'b0, ~b};
    return {total[8], total[8] ? total[7:0] : ~total[7:0]};
  endfunction

  // ==========================================================================
  // T1 absolute differences and T2 sums
  // ==========================================================================
  // The first two compressor levels of each sum sit in T1 beside the
  // differences, the rest and the accumulator in T2.
  clock_gate u_t1_gate (
    .clk         (clk),
    .enable      (t0_valid),
    .test_enable (scan_en),
    .gated_clk   (t1_clk)
  );

  clock_gate u_t2_gate (
    .clk         (clk),
    .enable      (t1_valid),
    .test_enable (scan_en),
    .gated_clk   (t2_clk)
  );

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 8; k++) begin
        {correction[r][k], distance[r][8*k +: 8]} = partial_difference(samples[r][8*k +: 8], cur_row[r][8*k +: 8]);
      end
    end
  end

  // The clear flag travels with the row, one copy for each half of an accumulator.
  always_ff @(posedge t1_clk) begin
    for (int r = 0; r < 2; r++) begin
      clear_sum[r] <= t0_first;
      clear_carry[r] <= t0_first;
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_sum
    tile_sum u_sum (
      .t1_clk      (t1_clk),
      .t2_clk      (t2_clk),
      .distance    (distance[r]),
      .correction  (correction[r]),
      .clear_sum   (clear_sum[r]),
      .clear_carry (clear_carry[r]),
      .acc_sum     (acc_sum[r]),
      .acc_carry   (acc_carry[r])
    );
  end

  // ==========================================================================
  // T3 SAD and cost
  // ==========================================================================
  // cost = SAD + ((rate_x + rate_y) >> 4). The two high parts join the SAD in
  // carry-save form, and the carry out of the low four bits takes the free
  // lowest carry place.
  for (genvar r = 0; r < 2; r++) begin : g_cost
    tile_compressor #(.WIDTH(COST_BITS)) u_rate_x (
      .a        ({{(COST_BITS-14){1'b0}}, acc_sum[r]}),
      .b        ({{(COST_BITS-14){1'b0}}, acc_carry[r]}),
      .c        ({{(COST_BITS-13){1'b0}}, rate_x[16:4]}),
      .carry_in (1'b0),
      .sum      (rate_sum[0][r]),
      .carry    (rate_carry[0][r])
    );

    tile_compressor #(.WIDTH(COST_BITS)) u_rate_y (
      .a        (rate_sum[0][r]),
      .b        (rate_carry[0][r]),
      .c        ({{(COST_BITS-14){1'b0}}, rate_y[r][17:4]}),
      .carry_in (low_carry[r]),
      .sum      (rate_sum[1][r]),
      .carry    (rate_carry[1][r])
    );

    assign low_carry[r] = ({1'b0, rate_x[3:1]} + {1'b0, rate_y[r][3:1]}) > 4'd7;
    assign cost_next[r] = rate_sum[1][r] + rate_carry[1][r];
    assign sad_next[r] = acc_sum[r] + acc_carry[r];
  end

  clock_gate u_t3_gate (
    .clk         (clk),
    .enable      (t2_last),
    .test_enable (scan_en),
    .gated_clk   (t3_clk)
  );

  always_ff @(posedge t3_clk) begin
    cost <= cost_next;
    sad <= sad_next;
  end

endmodule
