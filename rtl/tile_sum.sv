// ----------------------------------------------------------------------------
// tile_sum.sv : carry-save tree and SAD accumulator
// ----------------------------------------------------------------------------

module tile_sum (
  input  logic        t1_clk,
  input  logic        t2_clk,
  input  logic [63:0] distance,
  input  logic [7:0]  correction,
  input  logic        clear_sum,
  input  logic        clear_carry,
  output logic [13:0] acc_sum,
  output logic [13:0] acc_carry
);

  // Carry-save sums and pipelining after "Implementation and Evaluation of
  // Single Filter Frequency Masking Narrow-Band High-Speed Recursive Digital
  // Filters", sections Carry-Save Adders and Pipelining. Each distance
  // arrives as an 8-bit part and a correction of weight 1, which takes the
  // free lowest carry place of one compressor. No level before T2 carries
  // out of bit 8, so 9 bits hold the row vectors.
  localparam int ROW_WIDTH = 9;
  localparam int WIDTH     = 14;

  logic [7:0][ROW_WIDTH-1:0] operand;
  logic [ROW_WIDTH-1:0]      level1_sum [2];
  logic [ROW_WIDTH-1:0]      level1_carry [2];
  logic [ROW_WIDTH-1:0]      level2_sum [2];
  logic [ROW_WIDTH-1:0]      level2_carry [2];
  logic [ROW_WIDTH-1:0]      row_sum [2];
  logic [ROW_WIDTH-1:0]      row_carry [2];
  logic [7:4]                row_correction;
  logic [WIDTH-1:0]          held_sum;
  logic [WIDTH-1:0]          held_carry;
  logic [WIDTH-1:0]          level3_sum [2];
  logic [WIDTH-1:0]          level3_carry [2];
  logic [WIDTH-1:0]          level4_sum;
  logic [WIDTH-1:0]          level4_carry;
  logic [WIDTH-1:0]          next_sum;
  logic [WIDTH-1:0]          next_carry;

  for (genvar k = 0; k < 8; k++) begin : g_operand
    assign operand[k] = {1'b0, distance[8*k +: 8]};
  end

  // ==========================================================================
  // T1 levels 1 and 2
  // ==========================================================================
  tile_compressor #(.WIDTH(ROW_WIDTH)) u_level1a (
    .a        (operand[0]),
    .b        (operand[1]),
    .c        (operand[2]),
    .carry_in (correction[0]),
    .sum      (level1_sum[0]),
    .carry    (level1_carry[0])
  );

  tile_compressor #(.WIDTH(ROW_WIDTH)) u_level1b (
    .a        (operand[3]),
    .b        (operand[4]),
    .c        (operand[5]),
    .carry_in (correction[1]),
    .sum      (level1_sum[1]),
    .carry    (level1_carry[1])
  );

  tile_compressor #(.WIDTH(ROW_WIDTH)) u_level2a (
    .a        (level1_sum[0]),
    .b        (level1_carry[0]),
    .c        (level1_sum[1]),
    .carry_in (correction[2]),
    .sum      (level2_sum[0]),
    .carry    (level2_carry[0])
  );

  tile_compressor #(.WIDTH(ROW_WIDTH)) u_level2b (
    .a        (level1_carry[1]),
    .b        (operand[6]),
    .c        (operand[7]),
    .carry_in (correction[3]),
    .sum      (level2_sum[1]),
    .carry    (level2_carry[1])
  );

  always_ff @(posedge t1_clk) begin
    row_sum <= level2_sum;
    row_carry <= level2_carry;
    row_correction <= correction[7:4];
  end

  // ==========================================================================
  // T2 levels 3 to 5 and accumulator
  // ==========================================================================
  // The first row of a pass starts from zero. The accumulator joins at
  // level 3 beside the row vectors, which leaves time for the clear.
  assign held_sum = clear_sum ? '0 : acc_sum;
  assign held_carry = clear_carry ? '0 : acc_carry;

  tile_compressor #(.WIDTH(WIDTH)) u_level3a (
    .a        ({{(WIDTH-ROW_WIDTH){1'b0}}, row_sum[0]}),
    .b        ({{(WIDTH-ROW_WIDTH){1'b0}}, row_carry[0]}),
    .c        ({{(WIDTH-ROW_WIDTH){1'b0}}, row_sum[1]}),
    .carry_in (row_correction[4]),
    .sum      (level3_sum[0]),
    .carry    (level3_carry[0])
  );

  tile_compressor #(.WIDTH(WIDTH)) u_level3b (
    .a        ({{(WIDTH-ROW_WIDTH){1'b0}}, row_carry[1]}),
    .b        (held_sum),
    .c        (held_carry),
    .carry_in (row_correction[5]),
    .sum      (level3_sum[1]),
    .carry    (level3_carry[1])
  );

  tile_compressor #(.WIDTH(WIDTH)) u_level4 (
    .a        (level3_sum[0]),
    .b        (level3_carry[0]),
    .c        (level3_sum[1]),
    .carry_in (row_correction[6]),
    .sum      (level4_sum),
    .carry    (level4_carry)
  );

  tile_compressor #(.WIDTH(WIDTH)) u_level5 (
    .a        (level4_sum),
    .b        (level4_carry),
    .c        (level3_carry[1]),
    .carry_in (row_correction[7]),
    .sum      (next_sum),
    .carry    (next_carry)
  );

  // Arithmetic is modulo 2^14, which holds any SAD of 64 samples.
  always_ff @(posedge t2_clk) begin
    acc_sum <= next_sum;
    acc_carry <= next_carry;
  end

endmodule
