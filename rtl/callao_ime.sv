// ----------------------------------------------------------------------------
// callao_ime.sv : CALLAO-IME top level, eight SAD tiles and window
// ----------------------------------------------------------------------------

module callao_ime #(
  parameter int CANDIDATES  = 16,
  parameter int TILE_CHAINS = 12,
  parameter int TOP_CHAINS  = 12,
  parameter int SCAN_PORTS  = 8 * TILE_CHAINS + TOP_CHAINS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  axil_clk,
  input  logic                  axil_rst_n,

  input  logic [63:0]           ref_data,
  input  logic                  ref_valid,
  output logic                  ref_ready,

  input  logic [63:0]           blk_data,
  input  logic                  blk_valid,
  output logic                  blk_ready,

  output logic [63:0]           res_data,
  output logic                  res_valid,
  input  logic                  res_ready,

  input  logic [7:0]            s_axil_awaddr,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  input  logic [7:0]            s_axil_araddr,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,

  input  logic                  scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

  localparam int TILES    = 8;
  localparam int COPIES   = 4;
  localparam int ROW_BITS = 8 * (CANDIDATES + 7);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic             core_reset_early;
  logic             reset_ports;
  logic             reset_ref;
  logic             reset_window;
  logic             reset_block;
  logic             reset_sequencer;
  logic             reset_feeder;
  logic             reset_merge;
  logic [TILES-1:0] tile_rst_n;
  logic             axil_reset_early;
  logic             axil_reset;

  ime_reset #(
    .TILES (TILES)
  ) u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .axil_clk         (axil_clk),
    .axil_rst_n       (axil_rst_n),
    .core_reset_early (core_reset_early),
    .reset_ports      (reset_ports),
    .reset_ref        (reset_ref),
    .reset_window     (reset_window),
    .reset_block      (reset_block),
    .reset_sequencer  (reset_sequencer),
    .reset_feeder     (reset_feeder),
    .reset_merge      (reset_merge),
    .tile_rst_n       (tile_rst_n),
    .axil_reset_early (axil_reset_early),
    .axil_reset       (axil_reset)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [11:0] lambda;
  logic [18:0] weight;
  logic [22:0] status;
  logic [15:0] column_filled;
  logic [3:0]  fill_column;
  logic        fill_waiting;
  logic        block_waiting;
  logic        search_running;
  logic [15:0] result_count;

  assign status = {search_running, block_waiting, fill_waiting, fill_column, column_filled};

  ime_config u_config (
    .axil_clk       (axil_clk),
    .reset          (axil_reset),
    .reset_early    (axil_reset_early),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .status         (status),
    .results        (result_count),
    .lambda         (lambda),
    .weight         (weight)
  );

  // --------------------------------------------------------------------------
  // Reference intake and window writer
  // --------------------------------------------------------------------------

  logic            fill_valid;
  logic [63:0]     fill_raw;
  logic [63:0]     fill_weighted;
  logic [3:0]      fill_word_column;
  logic [5:0]      fill_row;
  logic            write_pop;
  logic [3:0]      read_enable;
  logic [3:0][7:0] read_address;
  logic            release_valid;
  logic [15:0]     release_mask;
  logic [3:0]      bank_ce;
  logic [3:0]      bank_we;
  logic [3:0][7:0] bank_address;
  logic [63:0]     bank_wdata_raw;
  logic [63:0]     bank_wdata_weighted;
  logic [3:0][63:0] bank_rdata_raw;
  logic [3:0][63:0] bank_rdata_weighted;

  ime_ref_intake u_ref_intake (
    .clk           (clk),
    .reset         (reset_ref),
    .reset_early   (core_reset_early),
    .reset_ports   (reset_ports),
    .ref_data      (ref_data),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .weight        (weight),
    .column_filled (column_filled),
    .write_pop     (write_pop),
    .out_valid     (fill_valid),
    .out_raw       (fill_raw),
    .out_weighted  (fill_weighted),
    .out_column    (fill_word_column),
    .out_row       (fill_row),
    .fill_column   (fill_column),
    .fill_waiting  (fill_waiting)
  );

  ime_window_writer u_window (
    .clk                 (clk),
    .reset               (reset_window),
    .scan_en             (scan_en),
    .in_valid            (fill_valid),
    .in_raw              (fill_raw),
    .in_weighted         (fill_weighted),
    .in_column           (fill_word_column),
    .in_row              (fill_row),
    .write_pop           (write_pop),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .release_valid       (release_valid),
    .release_mask        (release_mask),
    .column_filled       (column_filled),
    .bank_ce             (bank_ce),
    .bank_we             (bank_we),
    .bank_address        (bank_address),
    .bank_wdata_raw      (bank_wdata_raw),
    .bank_wdata_weighted (bank_wdata_weighted)
  );

  // --------------------------------------------------------------------------
  // Window memories, raw and weighted copy of each bank
  // --------------------------------------------------------------------------

  sram_256x64 u_win_raw0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_address[0]),
    .wdata (bank_wdata_raw),
    .rdata (bank_rdata_raw[0])
  );

  sram_256x64 u_win_raw1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_address[1]),
    .wdata (bank_wdata_raw),
    .rdata (bank_rdata_raw[1])
  );

  sram_256x64 u_win_raw2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_address[2]),
    .wdata (bank_wdata_raw),
    .rdata (bank_rdata_raw[2])
  );

  sram_256x64 u_win_raw3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_address[3]),
    .wdata (bank_wdata_raw),
    .rdata (bank_rdata_raw[3])
  );

  sram_256x64 u_win_wgt0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_address[0]),
    .wdata (bank_wdata_weighted),
    .rdata (bank_rdata_weighted[0])
  );

  sram_256x64 u_win_wgt1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_address[1]),
    .wdata (bank_wdata_weighted),
    .rdata (bank_rdata_weighted[1])
  );

  sram_256x64 u_win_wgt2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_address[2]),
    .wdata (bank_wdata_weighted),
    .rdata (bank_rdata_weighted[2])
  );

  sram_256x64 u_win_wgt3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_address[3]),
    .wdata (bank_wdata_weighted),
    .rdata (bank_rdata_weighted[3])
  );

  // --------------------------------------------------------------------------
  // Block intake and search sequencer
  // --------------------------------------------------------------------------

  logic        start;
  logic        finish;
  logic        finish_buffer;
  logic        next_valid;
  logic        next_buffer;
  logic [63:0] next_command;
  logic [11:0] next_lambda;
  logic [3:0]  origin_column [2];
  logic        slot_free;
  logic        row_buffer;
  logic [2:0]  row_index;
  logic [63:0] row_data;
  logic        plan_valid;
  logic        plan_last;
  logic [1:0]  plan_strip;
  logic [5:0]  plan_row;
  logic [1:0]  plan_rotation;
  logic        plan_buffer;
  logic [14:0] plan_base_x;
  logic [15:0] plan_mvd_y0;
  logic [11:0] plan_lambda;

  ime_block_intake u_block_intake (
    .clk           (clk),
    .reset         (reset_block),
    .reset_early   (core_reset_early),
    .reset_ports   (reset_ports),
    .scan_en       (scan_en),
    .blk_data      (blk_data),
    .blk_valid     (blk_valid),
    .blk_ready     (blk_ready),
    .lambda        (lambda),
    .start         (start),
    .finish        (finish),
    .finish_buffer (finish_buffer),
    .next_valid    (next_valid),
    .next_buffer   (next_buffer),
    .next_command  (next_command),
    .next_lambda   (next_lambda),
    .origin_column (origin_column),
    .row_buffer    (row_buffer),
    .row_index     (row_index),
    .row_data      (row_data)
  );

  ime_sequencer u_sequencer (
    .clk            (clk),
    .reset          (reset_sequencer),
    .column_filled  (column_filled),
    .next_valid     (next_valid),
    .next_buffer    (next_buffer),
    .next_command   (next_command),
    .next_lambda    (next_lambda),
    .origin_column  (origin_column),
    .slot_free      (slot_free),
    .start          (start),
    .finish         (finish),
    .finish_buffer  (finish_buffer),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .release_valid  (release_valid),
    .release_mask   (release_mask),
    .plan_valid     (plan_valid),
    .plan_last      (plan_last),
    .plan_strip     (plan_strip),
    .plan_row       (plan_row),
    .plan_rotation  (plan_rotation),
    .plan_buffer    (plan_buffer),
    .plan_base_x    (plan_base_x),
    .plan_mvd_y0    (plan_mvd_y0),
    .plan_lambda    (plan_lambda),
    .search_running (search_running),
    .block_waiting  (block_waiting)
  );

  // --------------------------------------------------------------------------
  // Row feeder
  // --------------------------------------------------------------------------

  logic [COPIES-1:0]                  copy_row_valid;
  logic [COPIES-1:0][5:0]             copy_row_y;
  logic [COPIES-1:0][1:0]             copy_row_strip;
  logic [COPIES-1:0][ROW_BITS-1:0]    copy_row_raw;
  logic [COPIES-1:0][ROW_BITS-1:0]    copy_row_wgt;
  logic [COPIES-1:0]                  copy_cur_valid;
  logic [COPIES-1:0][63:0]            copy_cur_data;
  logic [COPIES-1:0][11:0]            copy_cfg_lambda;
  logic [COPIES-1:0][5*CANDIDATES-1:0] copy_cfg_bits_x;
  logic [COPIES-1:0][15:0]            copy_cfg_mvd_y0;
  logic                               block_end;

  ime_row_feeder #(
    .CANDIDATES (CANDIDATES),
    .COPIES     (COPIES)
  ) u_feeder (
    .clk                 (clk),
    .reset               (reset_feeder),
    .scan_en             (scan_en),
    .plan_valid          (plan_valid),
    .plan_last           (plan_last),
    .plan_strip          (plan_strip),
    .plan_row            (plan_row),
    .plan_rotation       (plan_rotation),
    .plan_buffer         (plan_buffer),
    .plan_base_x         (plan_base_x),
    .plan_mvd_y0         (plan_mvd_y0),
    .plan_lambda         (plan_lambda),
    .bank_rdata_raw      (bank_rdata_raw),
    .bank_rdata_weighted (bank_rdata_weighted),
    .row_buffer          (row_buffer),
    .row_index           (row_index),
    .row_data            (row_data),
    .row_valid           (copy_row_valid),
    .row_y               (copy_row_y),
    .row_strip           (copy_row_strip),
    .row_raw             (copy_row_raw),
    .row_wgt             (copy_row_wgt),
    .cur_valid           (copy_cur_valid),
    .cur_data            (copy_cur_data),
    .cfg_lambda          (copy_cfg_lambda),
    .cfg_bits_x          (copy_cfg_bits_x),
    .cfg_mvd_y0          (copy_cfg_mvd_y0),
    .block_end           (block_end)
  );

  // --------------------------------------------------------------------------
  // SAD tiles, north tile t and south tile t + 4 share broadcast copy t
  // --------------------------------------------------------------------------

  logic [TILES-1:0]       best_valid;
  logic [TILES-1:0][19:0] best_cost;
  logic [TILES-1:0][13:0] best_sad;
  logic [TILES-1:0]       best_ref;
  logic [TILES-1:0][3:0]  best_dx;
  logic [TILES-1:0][4:0]  best_dy;
  logic [TILES-1:0][1:0]  best_strip;

  sad_tile u_tile0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .tile_id    (3'd0),
    .row_valid  (copy_row_valid[0]),
    .row_y      (copy_row_y[0]),
    .row_strip  (copy_row_strip[0]),
    .row_raw    (copy_row_raw[0]),
    .row_wgt    (copy_row_wgt[0]),
    .cur_valid  (copy_cur_valid[0]),
    .cur_data   (copy_cur_data[0]),
    .cfg_lambda (copy_cfg_lambda[0]),
    .cfg_bits_x (copy_cfg_bits_x[0]),
    .cfg_mvd_y0 (copy_cfg_mvd_y0[0]),
    .best_valid (best_valid[0]),
    .best_cost  (best_cost[0]),
    .best_sad   (best_sad[0]),
    .best_ref   (best_ref[0]),
    .best_dx    (best_dx[0]),
    .best_dy    (best_dy[0]),
    .best_strip (best_strip[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  sad_tile u_tile1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .tile_id    (3'd1),
    .row_valid  (copy_row_valid[1]),
    .row_y      (copy_row_y[1]),
    .row_strip  (copy_row_strip[1]),
    .row_raw    (copy_row_raw[1]),
    .row_wgt    (copy_row_wgt[1]),
    .cur_valid  (copy_cur_valid[1]),
    .cur_data   (copy_cur_data[1]),
    .cfg_lambda (copy_cfg_lambda[1]),
    .cfg_bits_x (copy_cfg_bits_x[1]),
    .cfg_mvd_y0 (copy_cfg_mvd_y0[1]),
    .best_valid (best_valid[1]),
    .best_cost  (best_cost[1]),
    .best_sad   (best_sad[1]),
    .best_ref   (best_ref[1]),
    .best_dx    (best_dx[1]),
    .best_dy    (best_dy[1]),
    .best_strip (best_strip[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  sad_tile u_tile2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .tile_id    (3'd2),
    .row_valid  (copy_row_valid[2]),
    .row_y      (copy_row_y[2]),
    .row_strip  (copy_row_strip[2]),
    .row_raw    (copy_row_raw[2]),
    .row_wgt    (copy_row_wgt[2]),
    .cur_valid  (copy_cur_valid[2]),
    .cur_data   (copy_cur_data[2]),
    .cfg_lambda (copy_cfg_lambda[2]),
    .cfg_bits_x (copy_cfg_bits_x[2]),
    .cfg_mvd_y0 (copy_cfg_mvd_y0[2]),
    .best_valid (best_valid[2]),
    .best_cost  (best_cost[2]),
    .best_sad   (best_sad[2]),
    .best_ref   (best_ref[2]),
    .best_dx    (best_dx[2]),
    .best_dy    (best_dy[2]),
    .best_strip (best_strip[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  sad_tile u_tile3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .tile_id    (3'd3),
    .row_valid  (copy_row_valid[3]),
    .row_y      (copy_row_y[3]),
    .row_strip  (copy_row_strip[3]),
    .row_raw    (copy_row_raw[3]),
    .row_wgt    (copy_row_wgt[3]),
    .cur_valid  (copy_cur_valid[3]),
    .cur_data   (copy_cur_data[3]),
    .cfg_lambda (copy_cfg_lambda[3]),
    .cfg_bits_x (copy_cfg_bits_x[3]),
    .cfg_mvd_y0 (copy_cfg_mvd_y0[3]),
    .best_valid (best_valid[3]),
    .best_cost  (best_cost[3]),
    .best_sad   (best_sad[3]),
    .best_ref   (best_ref[3]),
    .best_dx    (best_dx[3]),
    .best_dy    (best_dy[3]),
    .best_strip (best_strip[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  sad_tile u_tile4 (
    .clk        (clk),
    .rst_n      (tile_rst_n[4]),
    .tile_id    (3'd4),
    .row_valid  (copy_row_valid[0]),
    .row_y      (copy_row_y[0]),
    .row_strip  (copy_row_strip[0]),
    .row_raw    (copy_row_raw[0]),
    .row_wgt    (copy_row_wgt[0]),
    .cur_valid  (copy_cur_valid[0]),
    .cur_data   (copy_cur_data[0]),
    .cfg_lambda (copy_cfg_lambda[0]),
    .cfg_bits_x (copy_cfg_bits_x[0]),
    .cfg_mvd_y0 (copy_cfg_mvd_y0[0]),
    .best_valid (best_valid[4]),
    .best_cost  (best_cost[4]),
    .best_sad   (best_sad[4]),
    .best_ref   (best_ref[4]),
    .best_dx    (best_dx[4]),
    .best_dy    (best_dy[4]),
    .best_strip (best_strip[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[4*TILE_CHAINS +: TILE_CHAINS])
  );

  sad_tile u_tile5 (
    .clk        (clk),
    .rst_n      (tile_rst_n[5]),
    .tile_id    (3'd5),
    .row_valid  (copy_row_valid[1]),
    .row_y      (copy_row_y[1]),
    .row_strip  (copy_row_strip[1]),
    .row_raw    (copy_row_raw[1]),
    .row_wgt    (copy_row_wgt[1]),
    .cur_valid  (copy_cur_valid[1]),
    .cur_data   (copy_cur_data[1]),
    .cfg_lambda (copy_cfg_lambda[1]),
    .cfg_bits_x (copy_cfg_bits_x[1]),
    .cfg_mvd_y0 (copy_cfg_mvd_y0[1]),
    .best_valid (best_valid[5]),
    .best_cost  (best_cost[5]),
    .best_sad   (best_sad[5]),
    .best_ref   (best_ref[5]),
    .best_dx    (best_dx[5]),
    .best_dy    (best_dy[5]),
    .best_strip (best_strip[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[5*TILE_CHAINS +: TILE_CHAINS])
  );

  sad_tile u_tile6 (
    .clk        (clk),
    .rst_n      (tile_rst_n[6]),
    .tile_id    (3'd6),
    .row_valid  (copy_row_valid[2]),
    .row_y      (copy_row_y[2]),
    .row_strip  (copy_row_strip[2]),
    .row_raw    (copy_row_raw[2]),
    .row_wgt    (copy_row_wgt[2]),
    .cur_valid  (copy_cur_valid[2]),
    .cur_data   (copy_cur_data[2]),
    .cfg_lambda (copy_cfg_lambda[2]),
    .cfg_bits_x (copy_cfg_bits_x[2]),
    .cfg_mvd_y0 (copy_cfg_mvd_y0[2]),
    .best_valid (best_valid[6]),
    .best_cost  (best_cost[6]),
    .best_sad   (best_sad[6]),
    .best_ref   (best_ref[6]),
    .best_dx    (best_dx[6]),
    .best_dy    (best_dy[6]),
    .best_strip (best_strip[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[6*TILE_CHAINS +: TILE_CHAINS])
  );

  sad_tile u_tile7 (
    .clk        (clk),
    .rst_n      (tile_rst_n[7]),
    .tile_id    (3'd7),
    .row_valid  (copy_row_valid[3]),
    .row_y      (copy_row_y[3]),
    .row_strip  (copy_row_strip[3]),
    .row_raw    (copy_row_raw[3]),
    .row_wgt    (copy_row_wgt[3]),
    .cur_valid  (copy_cur_valid[3]),
    .cur_data   (copy_cur_data[3]),
    .cfg_lambda (copy_cfg_lambda[3]),
    .cfg_bits_x (copy_cfg_bits_x[3]),
    .cfg_mvd_y0 (copy_cfg_mvd_y0[3]),
    .best_valid (best_valid[7]),
    .best_cost  (best_cost[7]),
    .best_sad   (best_sad[7]),
    .best_ref   (best_ref[7]),
    .best_dx    (best_dx[7]),
    .best_dy    (best_dy[7]),
    .best_strip (best_strip[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[7*TILE_CHAINS +: TILE_CHAINS])
  );

  // Top chains are stitched after placement
  assign scan_out[SCAN_PORTS-1:TILES*TILE_CHAINS] = '0;

  // --------------------------------------------------------------------------
  // Result merge
  // --------------------------------------------------------------------------

  ime_result_merge #(
    .TILES (TILES)
  ) u_merge (
    .clk           (clk),
    .reset         (reset_merge),
    .reset_early   (core_reset_early),
    .reset_ports   (reset_ports),
    .best_valid    (best_valid),
    .best_cost     (best_cost),
    .best_sad      (best_sad),
    .best_ref      (best_ref),
    .best_dx       (best_dx),
    .best_dy       (best_dy),
    .best_strip    (best_strip),
    .block_end     (block_end),
    .start         (start),
    .start_mvx     (next_command[25:14]),
    .start_mvy     (next_command[37:26]),
    .slot_free     (slot_free),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready)
  );

  // --------------------------------------------------------------------------
  // Result count
  // --------------------------------------------------------------------------

  logic result_transfer;

  assign result_transfer = res_valid & res_ready;

  ime_result_count u_result_count (
    .clk      (clk),
    .reset    (reset_merge),
    .transfer (result_transfer),
    .count    (result_count)
  );

endmodule
