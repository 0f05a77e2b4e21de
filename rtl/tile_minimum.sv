// ----------------------------------------------------------------------------
// tile_minimum.sv : 32-to-1 minimum of the pass costs
// ----------------------------------------------------------------------------

module tile_minimum #(
  parameter int CANDIDATES = 16,
  parameter int COST_BITS  = 16
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                t3_valid,
  input  logic                                t4_valid,
  input  logic                                t5_valid,
  input  logic [CANDIDATES-1:0][COST_BITS-1:0] cost_raw,
  input  logic [CANDIDATES-1:0][COST_BITS-1:0] cost_wgt,
  input  logic [CANDIDATES-1:0][13:0]          sad_raw,
  input  logic [CANDIDATES-1:0][13:0]          sad_wgt,
  input  logic [4:0]                          t3_dy,
  input  logic [1:0]                          t3_strip,
  output logic [COST_BITS-1:0]                best_cost,
  output logic [13:0]                         best_sad,
  output logic                                best_ref,
  output logic [3:0]                          best_dx,
  output logic [4:0]                          best_dy,
  output logic [1:0]                          best_strip
);

  // Leaves hold the costs in key order (reference, then column) with
  // CANDIDATES / 4 of them in each group of four, so a lower leaf wins a tie
  // and every T4 entry holds a real cost. Other leaves hold the largest cost
  // and never win.
  localparam int LEAVES    = 32;
  localparam int PER_GROUP = CANDIDATES / 4;

  logic [COST_BITS-1:0] leaf_cost [LEAVES];
  logic [13:0]          leaf_sad [LEAVES];
  logic                 level1_right [16];
  logic [COST_BITS-1:0] level1_cost [16];
  logic [13:0]          level1_sad [16];
  logic                 level2_right [8];
  logic [COST_BITS-1:0] level2_cost [8];
  logic [13:0]          level2_sad [8];
  logic [1:0]           level2_index [8];
  logic                 t4_clk;
  logic [COST_BITS-1:0] t4_cost [8];
  logic [13:0]          t4_sad [8];
  logic [1:0]           t4_index [8];
  logic [4:0]           t4_dy;
  logic [1:0]           t4_strip;
  logic                 level3_right [4];
  logic [COST_BITS-1:0] level3_cost [4];
  logic [13:0]          level3_sad [4];
  logic [2:0]           level3_index [4];
  logic                 level4_right [2];
  logic [COST_BITS-1:0] level4_cost [2];
  logic [13:0]          level4_sad [2];
  logic [3:0]           level4_index [2];
  logic                 t5_clk;
  logic [COST_BITS-1:0] t5_cost [2];
  logic [13:0]          t5_sad [2];
  logic [3:0]           t5_index [2];
  logic [4:0]           t5_dy;
  logic [1:0]           t5_strip;
  logic                 level5_right;
  logic [4:0]           level5_leaf;
  logic [4:0]           level5_key;
  logic                 t6_clk;

  // Leaves
  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    localparam int KEY = PER_GROUP * (i / 4) + i % 4;

    if (i % 4 < PER_GROUP) begin : g_cost
      assign leaf_cost[i] = (KEY < CANDIDATES) ? cost_raw[KEY % CANDIDATES] : cost_wgt[KEY % CANDIDATES];
      assign leaf_sad[i] = (KEY < CANDIDATES) ? sad_raw[KEY % CANDIDATES] : sad_wgt[KEY % CANDIDATES];
    end else begin : g_pad
      assign leaf_cost[i] = '1;
      assign leaf_sad[i] = '0;
    end
  end

  // ==========================================================================
  // T4 levels 1 and 2
  // ==========================================================================
  for (genvar i = 0; i < 16; i++) begin : g_level1
    assign level1_right[i] = leaf_cost[2*i+1] < leaf_cost[2*i];
    assign level1_cost[i] = level1_right[i] ? leaf_cost[2*i+1] : leaf_cost[2*i];
    assign level1_sad[i] = level1_right[i] ? leaf_sad[2*i+1] : leaf_sad[2*i];
  end

  for (genvar i = 0; i < 8; i++) begin : g_level2
    assign level2_right[i] = level1_cost[2*i+1] < level1_cost[2*i];
    assign level2_cost[i] = level2_right[i] ? level1_cost[2*i+1] : level1_cost[2*i];
    assign level2_sad[i] = level2_right[i] ? level1_sad[2*i+1] : level1_sad[2*i];
    assign level2_index[i] = level2_right[i] ? {1'b1, level1_right[2*i+1]} : {1'b0, level1_right[2*i]};
  end

  clock_gate u_t4_gate (
    .clk         (clk),
    .enable      (t3_valid),
    .test_enable (scan_en),
    .gated_clk   (t4_clk)
  );

  always_ff @(posedge t4_clk) begin
    t4_cost <= level2_cost;
    t4_sad <= level2_sad;
    t4_index <= level2_index;
    t4_dy <= t3_dy;
    t4_strip <= t3_strip;
  end

  // ==========================================================================
  // T5 levels 3 and 4
  // ==========================================================================
  for (genvar i = 0; i < 4; i++) begin : g_level3
    assign level3_right[i] = t4_cost[2*i+1] < t4_cost[2*i];
    assign level3_cost[i] = level3_right[i] ? t4_cost[2*i+1] : t4_cost[2*i];
    assign level3_sad[i] = level3_right[i] ? t4_sad[2*i+1] : t4_sad[2*i];
    assign level3_index[i] = level3_right[i] ? {1'b1, t4_index[2*i+1]} : {1'b0, t4_index[2*i]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_level4
    assign level4_right[i] = level3_cost[2*i+1] < level3_cost[2*i];
    assign level4_cost[i] = level4_right[i] ? level3_cost[2*i+1] : level3_cost[2*i];
    assign level4_sad[i] = level4_right[i] ? level3_sad[2*i+1] : level3_sad[2*i];
    assign level4_index[i] = level4_right[i] ? {1'b1, level3_index[2*i+1]} : {1'b0, level3_index[2*i]};
  end

  clock_gate u_t5_gate (
    .clk         (clk),
    .enable      (t4_valid),
    .test_enable (scan_en),
    .gated_clk   (t5_clk)
  );

  always_ff @(posedge t5_clk) begin
    t5_cost <= level4_cost;
    t5_sad <= level4_sad;
    t5_index <= level4_index;
    t5_dy <= t4_dy;
    t5_strip <= t4_strip;
  end

  // ==========================================================================
  // T6 level 5 and result
  // ==========================================================================
  assign level5_right = t5_cost[1] < t5_cost[0];
  assign level5_leaf = level5_right ? {1'b1, t5_index[1]} : {1'b0, t5_index[0]};
  assign level5_key = 5'(PER_GROUP * int'(level5_leaf[4:2]) + int'(level5_leaf[1:0]));

  clock_gate u_t6_gate (
    .clk         (clk),
    .enable      (t5_valid),
    .test_enable (scan_en),
    .gated_clk   (t6_clk)
  );

  always_ff @(posedge t6_clk) begin
    best_cost <= level5_right ? t5_cost[1] : t5_cost[0];
    best_sad <= level5_right ? t5_sad[1] : t5_sad[0];
    best_ref <= level5_key >= 5'(CANDIDATES);
    best_dx <= 4'(level5_key % 5'(CANDIDATES));
    best_dy <= t5_dy;
    best_strip <= t5_strip;
  end

endmodule
