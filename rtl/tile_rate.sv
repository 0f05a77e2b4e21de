// ----------------------------------------------------------------------------
// tile_rate.sv : rate terms of one pass
// ----------------------------------------------------------------------------

module tile_rate #(
  parameter int CANDIDATES    = 16,
  parameter int LAMBDA_GROUP  = 2,
  parameter int Y_COPIES      = 2
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                enter_first,
  input  logic                                t0_first,
  input  logic                                t1_first,
  input  logic [11:0]                         cfg_lambda,
  input  logic [5*CANDIDATES-1:0]             cfg_bits_x,
  input  logic [15:0]                         cfg_mvd_y0,
  input  logic [4:0]                          row_dy,
  input  logic [1:0]                          row_strip,
  output logic [CANDIDATES-1:0][16:1]         rate_x,
  output logic [Y_COPIES-1:0][1:0][17:1]      rate_y,
  output logic [4:0]                          pass_dy,
  output logic [1:0]                          pass_strip
);

  localparam int LAMBDA_COPIES = (CANDIDATES + LAMBDA_GROUP - 1) / LAMBDA_GROUP;

  logic                                start_clk;
  logic                                length_clk;
  logic                                term_clk;
  logic [LAMBDA_COPIES:0][11:0]        start_lambda;
  logic [5*CANDIDATES-1:0]             start_bits_x;
  logic [15:0]                         start_mvd_y0;
  logic [4:0]                          start_dy;
  logic [1:0]                          start_strip;
  logic [15:0]                         mvd_y;
  logic [15:0]                         magnitude;
  logic [4:0]                          magnitude_length;
  logic [1:0][4:0]                     half_bits_next;
  logic [1:0][4:0]                     half_bits;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CANDIDATES-1:0][16:0]         rate_x_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][17:1]                    rate_y_next;

  // ==========================================================================
  // Pass start registers
  // ==========================================================================
  // Sampled at the pass's first row and held for its eight rows. The last
  // lambda copy serves the vertical terms, the others LAMBDA_GROUP columns each.
  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (enter_first),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    for (int k = 0; k <= LAMBDA_COPIES; k++) begin
      start_lambda[k] <= cfg_lambda;
    end
    start_bits_x <= cfg_bits_x;
    start_mvd_y0 <= cfg_mvd_y0;
    start_dy <= row_dy;
    start_strip <= row_strip;
  end

  // ==========================================================================
  // Vertical code length
  // ==========================================================================
  // se(v) takes 2 * bitlength(|v|) + 1 bits.
  assign mvd_y = start_mvd_y0 + {9'd0, start_dy, 2'b00};
  assign magnitude = mvd_y[15] ? 16'd0 - mvd_y : mvd_y;

  always_comb begin
    magnitude_length = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (magnitude[i]) begin
        magnitude_length = 5'(i + 1);
      end
    end
  end

  // The vertical code and the reference code (1 raw, 3 weighted) add up to
  // 2 * (length + 1) or 2 * (length + 2) bits, so half of it is kept.
  assign half_bits_next[0] = magnitude_length + 5'd1;
  assign half_bits_next[1] = magnitude_length + 5'd2;

  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (t0_first),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    half_bits <= half_bits_next;
  end

  // ==========================================================================
  // Rate terms
  // ==========================================================================
  // lambda * bits = rate_x + rate_y - 8. rate_x holds the column part,
  // rate_y the vertical part, the reference code and the rounding 8. Bit 0
  // of rate_y is always zero, so bit 0 of rate_x never reaches the shifted
  // sum, and neither is stored. The products are sums of shifted lambda rows, which
  // keeps the load on each lambda bit at one gate a row.
  for (genvar c = 0; c < CANDIDATES; c++) begin : g_rate_x
    logic [4:0][16:0] row;

    for (genvar i = 0; i < 5; i++) begin : g_row
      assign row[i] = {17{start_bits_x[5*c + i]}} & ({5'd0, start_lambda[c / LAMBDA_GROUP]} << i);
    end

    assign rate_x_next[c] = row[0] + row[1] + row[2] + row[3] + row[4];
  end

  for (genvar r = 0; r < 2; r++) begin : g_rate_y
    logic [4:0][16:0] row;

    for (genvar i = 0; i < 5; i++) begin : g_row
      assign row[i] = {17{half_bits[r][i]}} & ({5'd0, start_lambda[LAMBDA_COPIES]} << i);
    end

    assign rate_y_next[r] = row[0] + row[1] + row[2] + row[3] + row[4] + 17'd4;
  end

  // Loaded two cycles after the start registers, on the edge at which the
  // previous pass enters T3, and held until this pass enters T3.
  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (t1_first),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    for (int c = 0; c < CANDIDATES; c++) begin
      rate_x[c] <= rate_x_next[c][16:1];
    end
    for (int k = 0; k < Y_COPIES; k++) begin
      rate_y[k] <= rate_y_next;
    end
    pass_dy <= start_dy;
    pass_strip <= start_strip;
  end

endmodule
