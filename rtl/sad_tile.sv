// ----------------------------------------------------------------------------
// sad_tile.sv : SAD tile, 16 candidate columns at one offset
// ----------------------------------------------------------------------------

module sad_tile #(
  parameter int CANDIDATES = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [2:0]                    tile_id,
  input  logic                          row_valid,
  input  logic [5:0]                    row_y,
  input  logic [1:0]                    row_strip,
  input  logic [8*(CANDIDATES+7)-1:0]   row_raw,
  input  logic [8*(CANDIDATES+7)-1:0]   row_wgt,
  input  logic                          cur_valid,
  input  logic [63:0]                   cur_data,
  input  logic [11:0]                   cfg_lambda,
  input  logic [5*CANDIDATES-1:0]       cfg_bits_x,
  input  logic [15:0]                   cfg_mvd_y0,
  output logic                          best_valid,
  output logic [19:0]                   best_cost,
  output logic [13:0]                   best_sad,
  output logic                          best_ref,
  output logic [3:0]                    best_dx,
  output logic [4:0]                    best_dy,
  output logic [1:0]                    best_strip,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]                   scan_out
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  // A cost is at most 16,320 + ((4,095 * 67 + 8) >> 4) = 33,468 for any
  // input, so 16 bits hold it and the 20-bit saturation of the result can
  // never apply.
  localparam int ROW_SAMPLES = CANDIDATES + 7;
  localparam int COST_BITS   = 16;

  // Register copies, each serving a group of columns, so that no register
  // drives more than 20 gate inputs. A reference sample feeds the
  // subtractors of up to 8 columns, a current-row sample those of all 32 sums.
  localparam int ROW_COPIES   = 1;
  localparam int CUR_GROUP    = 4;
  localparam int CUR_HALF     = (CANDIDATES + CUR_GROUP - 1) / CUR_GROUP;
  localparam int CUR_COPIES   = 2 * CUR_HALF;
  localparam int LAMBDA_GROUP = 2;
  localparam int Y_GROUP      = 4;
  localparam int Y_COPIES     = (CANDIDATES + Y_GROUP - 1) / Y_GROUP;
  localparam int FIRST_GROUP  = 4;
  localparam int FIRST_COPIES = (CANDIDATES + FIRST_GROUP - 1) / FIRST_GROUP;

  logic                                     enter_active;
  logic                                     enter_first;
  logic [2:0]                               read_row;
  logic                                     t0_valid;
  logic                                     t0_first;
  logic [FIRST_COPIES-1:0]                  t0_first_copy;
  logic                                     t1_valid;
  logic                                     t1_first;
  logic                                     t2_last;
  logic                                     t3_valid;
  logic                                     t4_valid;
  logic                                     t5_valid;
  logic                                     row_clk;
  logic [ROW_COPIES-1:0][8*ROW_SAMPLES-1:0] row_raw_copy;
  logic [ROW_COPIES-1:0][8*ROW_SAMPLES-1:0] row_wgt_copy;
  logic [CUR_COPIES-1:0][63:0]              cur_row_copy;
  logic [CANDIDATES-1:0][16:1]              rate_x;
  logic [Y_COPIES-1:0][1:0][17:1]           rate_y;
  logic [4:0]                               pass_dy;
  logic [1:0]                               pass_strip;
  logic [CANDIDATES-1:0][COST_BITS-1:0]     cost_raw;
  logic [CANDIDATES-1:0][COST_BITS-1:0]     cost_wgt;
  logic [CANDIDATES-1:0][13:0]              sad_raw;
  logic [CANDIDATES-1:0][13:0]              sad_wgt;
  logic                                     tag_clk;
  logic [4:0]                               t3_dy;
  logic [1:0]                               t3_strip;
  logic [COST_BITS-1:0]                     min_cost;

  // ==========================================================================
  // Control
  // ==========================================================================
  tile_control #(.FIRST_COPIES(FIRST_COPIES)) u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_id       (tile_id),
    .row_valid     (row_valid),
    .row_y         (row_y),
    .enter_active  (enter_active),
    .enter_first   (enter_first),
    .read_row      (read_row),
    .t0_valid      (t0_valid),
    .t0_first      (t0_first),
    .t0_first_copy (t0_first_copy),
    .t1_valid      (t1_valid),
    .t1_first      (t1_first),
    .t2_last       (t2_last),
    .t3_valid      (t3_valid),
    .t4_valid      (t4_valid),
    .t5_valid      (t5_valid),
    .t6_valid      (best_valid)
  );

  // ==========================================================================
  // T0 reference rows
  // ==========================================================================
  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (enter_active),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int k = 0; k < ROW_COPIES; k++) begin
      row_raw_copy[k] <= row_raw;
      row_wgt_copy[k] <= row_wgt;
    end
  end

  // ==========================================================================
  // T0 current block row
  // ==========================================================================
  tile_store #(.COPIES(CUR_COPIES)) u_store (
    .clk       (clk),
    .scan_en   (scan_en),
    .cur_valid (cur_valid),
    .write_row (row_y[2:0]),
    .cur_data  (cur_data),
    .read_row  (read_row),
    .load      (enter_active),
    .cur_row   (cur_row_copy)
  );

  // ==========================================================================
  // Rate terms
  // ==========================================================================
  tile_rate #(
    .CANDIDATES   (CANDIDATES),
    .LAMBDA_GROUP (LAMBDA_GROUP),
    .Y_COPIES     (Y_COPIES)
  ) u_rate (
    .clk         (clk),
    .scan_en     (scan_en),
    .enter_first (enter_first),
    .t0_first    (t0_first),
    .t1_first    (t1_first),
    .cfg_lambda  (cfg_lambda),
    .cfg_bits_x  (cfg_bits_x),
    .cfg_mvd_y0  (cfg_mvd_y0),
    .row_dy      (row_y[4:0]),
    .row_strip   (row_strip),
    .rate_x      (rate_x),
    .rate_y      (rate_y),
    .pass_dy     (pass_dy),
    .pass_strip  (pass_strip)
  );

  // ==========================================================================
  // T1 to T3 candidate columns
  // ==========================================================================
  for (genvar c = 0; c < CANDIDATES; c++) begin : g_column
    tile_column #(.COST_BITS(COST_BITS)) u_column (
      .clk      (clk),
      .scan_en  (scan_en),
      .t0_valid (t0_valid),
      .t0_first (t0_first_copy[c / FIRST_GROUP]),
      .t1_valid (t1_valid),
      .t2_last  (t2_last),
      .samples  ({row_wgt_copy[c % ROW_COPIES][8*c +: 64], row_raw_copy[c % ROW_COPIES][8*c +: 64]}),
      .cur_row  ({cur_row_copy[CUR_HALF + c / CUR_GROUP], cur_row_copy[c / CUR_GROUP]}),
      .rate_x   (rate_x[c]),
      .rate_y   (rate_y[c / Y_GROUP]),
      .cost     ({cost_wgt[c], cost_raw[c]}),
      .sad      ({sad_wgt[c], sad_raw[c]})
    );
  end

  // Pass tag at T3
  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (t2_last),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    t3_dy <= pass_dy;
    t3_strip <= pass_strip;
  end

  // ==========================================================================
  // T4 to T6 minimum
  // ==========================================================================
  tile_minimum #(
    .CANDIDATES (CANDIDATES),
    .COST_BITS  (COST_BITS)
  ) u_minimum (
    .clk        (clk),
    .scan_en    (scan_en),
    .t3_valid   (t3_valid),
    .t4_valid   (t4_valid),
    .t5_valid   (t5_valid),
    .cost_raw   (cost_raw),
    .cost_wgt   (cost_wgt),
    .sad_raw    (sad_raw),
    .sad_wgt    (sad_wgt),
    .t3_dy      (t3_dy),
    .t3_strip   (t3_strip),
    .best_cost  (min_cost),
    .best_sad   (best_sad),
    .best_ref   (best_ref),
    .best_dx    (best_dx),
    .best_dy    (best_dy),
    .best_strip (best_strip)
  );

  assign best_cost = {{(20-COST_BITS){1'b0}}, min_cost};

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
