// ----------------------------------------------------------------------------
// ime_row_feeder.sv : bank rotation, row selection and tile broadcast
// ----------------------------------------------------------------------------

module ime_row_feeder #(
  parameter int CANDIDATES = 16,
  parameter int COPIES     = 4
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  input  logic                                   plan_valid,
  input  logic                                   plan_last,
  input  logic [1:0]                             plan_strip,
  input  logic [5:0]                             plan_row,
  input  logic [1:0]                             plan_rotation,
  input  logic                                   plan_buffer,
  input  logic [14:0]                            plan_base_x,
  input  logic [15:0]                            plan_mvd_y0,
  input  logic [11:0]                            plan_lambda,

  input  logic [3:0][63:0]                       bank_rdata_raw,
  input  logic [3:0][63:0]                       bank_rdata_weighted,

  output logic                                   row_buffer,
  output logic [2:0]                             row_index,
  input  logic [63:0]                            row_data,

  output logic [COPIES-1:0]                      row_valid,
  output logic [COPIES-1:0][5:0]                 row_y,
  output logic [COPIES-1:0][1:0]                 row_strip,
  output logic [COPIES-1:0][8*(CANDIDATES+7)-1:0] row_raw,
  output logic [COPIES-1:0][8*(CANDIDATES+7)-1:0] row_wgt,
  output logic [COPIES-1:0]                      cur_valid,
  output logic [COPIES-1:0][63:0]                cur_data,
  output logic [COPIES-1:0][11:0]                cfg_lambda,
  output logic [COPIES-1:0][5*CANDIDATES-1:0]    cfg_bits_x,
  output logic [COPIES-1:0][15:0]                cfg_mvd_y0,

  output logic                                   block_end
);

  localparam int ROW_BITS = 8 * (CANDIDATES + 7);

  // --------------------------------------------------------------------------
  // Launch stage, alongside the bank port registers
  // --------------------------------------------------------------------------

  logic        launch_valid;
  logic        launch_last;
  logic [1:0]  launch_strip;
  logic [5:0]  launch_row;
  logic [1:0]  launch_rotation;
  logic        launch_buffer;
  logic [14:0] launch_base_x;
  logic [8:0]  launch_upper_next;
  logic [14:0] strip_base_x;
  logic [15:0] launch_mvd_y0;
  logic [11:0] launch_lambda;

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid <= 1'b0;
      launch_last  <= 1'b0;
    end else begin
      launch_valid <= plan_valid;
      launch_last  <= plan_last;
    end
  end

  // Strip base of the horizontal difference, 4 * (ORG_MVX + 16 * strip) - PMVX,
  // and its upper bits plus one, so that adding 4 * column later needs no
  // long carry.
  assign strip_base_x = plan_base_x + {7'd0, plan_strip, 6'd0};

  always_ff @(posedge clk) begin
    if (plan_valid) begin
      launch_strip      <= plan_strip;
      launch_row        <= plan_row;
      launch_rotation   <= plan_rotation;
      launch_buffer     <= plan_buffer;
      launch_base_x     <= strip_base_x;
      launch_upper_next <= strip_base_x[14:6] + 9'd1;
      launch_mvd_y0     <= plan_mvd_y0;
      launch_lambda     <= plan_lambda;
    end
  end

  // --------------------------------------------------------------------------
  // Read stage: bank access and column rate terms
  // --------------------------------------------------------------------------

  logic                      read_valid;
  logic                      read_last;
  logic [1:0]                read_strip;
  logic [5:0]                read_row;
  logic [1:0]                read_rotation;
  logic                      read_buffer;
  logic [15:0]               read_mvd_y0;
  logic [11:0]               read_lambda;
  logic [5*CANDIDATES-1:0]   column_bits;
  logic [5*CANDIDATES-1:0]   read_bits_x;

  // se(v) length is 2 * bitlength(|v|) + 1
  function automatic logic [4:0] signed_code_length(input logic [14:0] value);
    logic [14:0] magnitude;
    logic [3:0]  length;
    magnitude = value[14] ? (~value + 15'd1) : value;
    length    = 4'd0;
    for (int k = 0; k < 15; k++) begin
      if (magnitude[k]) begin
        length = 4'(k + 1);
      end
    end
    return {length, 1'b1};
  endfunction

  for (genvar column = 0; column < CANDIDATES; column++) begin : gen_rate
    logic [4:0]  lower;
    logic [8:0]  upper;
    logic [14:0] difference;

    assign lower                      = {1'b0, launch_base_x[5:2]} + 5'(column);
    assign upper                      = lower[4] ? launch_upper_next : launch_base_x[14:6];
    assign difference                 = {upper, lower[3:0], launch_base_x[1:0]};
    assign column_bits[5*column +: 5] = signed_code_length(difference);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_last  <= 1'b0;
    end else begin
      read_valid <= launch_valid;
      read_last  <= launch_last;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_valid) begin
      read_strip    <= launch_strip;
      read_row      <= launch_row;
      read_rotation <= launch_rotation;
      read_buffer   <= launch_buffer;
      read_mvd_y0   <= launch_mvd_y0;
      read_lambda   <= launch_lambda;
      read_bits_x   <= column_bits;
    end
  end

  // --------------------------------------------------------------------------
  // Bank rotation and sample selection
  // --------------------------------------------------------------------------

  logic [3*64-1:0] words_raw;
  logic [3*64-1:0] words_weighted;
  logic            read_current;

  for (genvar word = 0; word < 3; word++) begin : gen_rotate
    logic [1:0] bank;

    assign bank                        = read_rotation + 2'(word);
    assign words_raw[64*word +: 64]      = bank_rdata_raw[bank];
    assign words_weighted[64*word +: 64] = bank_rdata_weighted[bank];
  end

  // Block rows 0 to 7 go out with rows 0 to 7 of strip 0
  assign read_current = read_valid & (read_strip == 2'd0) & (read_row < 6'd8);
  assign row_buffer   = read_buffer;
  assign row_index    = read_row[2:0];

  // --------------------------------------------------------------------------
  // Broadcast registers, one copy per pair of tiles
  // --------------------------------------------------------------------------

  // Each copy is clock gated by the row valid, which saves an enable
  // multiplexer on every one of its flops.
  for (genvar copy = 0; copy < COPIES; copy++) begin : gen_copy
    logic row_clk;
    logic current_clk;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (read_valid),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    clock_gate u_current_gate (
      .clk         (clk),
      .enable      (read_current),
      .test_enable (scan_en),
      .gated_clk   (current_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        row_valid[copy] <= 1'b0;
        cur_valid[copy] <= 1'b0;
      end else begin
        row_valid[copy] <= read_valid;
        cur_valid[copy] <= read_current;
      end
    end

    logic [5:0]              y_q;
    logic [1:0]              strip_q;
    logic [ROW_BITS-1:0]     raw_q;
    logic [ROW_BITS-1:0]     weighted_q;
    logic [11:0]             lambda_q;
    logic [5*CANDIDATES-1:0] bits_x_q;
    logic [15:0]             mvd_y0_q;
    logic [63:0]             current_q;

    always_ff @(posedge row_clk) begin
      y_q        <= read_row;
      strip_q    <= read_strip;
      raw_q      <= words_raw[ROW_BITS-1:0];
      weighted_q <= words_weighted[ROW_BITS-1:0];
      lambda_q   <= read_lambda;
      bits_x_q   <= read_bits_x;
      mvd_y0_q   <= read_mvd_y0;
    end

    always_ff @(posedge current_clk) begin
      current_q <= row_data;
    end

    assign row_y[copy]      = y_q;
    assign row_strip[copy]  = strip_q;
    assign row_raw[copy]    = raw_q;
    assign row_wgt[copy]    = weighted_q;
    assign cfg_lambda[copy] = lambda_q;
    assign cfg_bits_x[copy] = bits_x_q;
    assign cfg_mvd_y0[copy] = mvd_y0_q;
    assign cur_data[copy]   = current_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_end <= 1'b0;
    end else begin
      block_end <= read_valid & read_last;
    end
  end

endmodule
