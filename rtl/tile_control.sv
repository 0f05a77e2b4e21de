// ----------------------------------------------------------------------------
// tile_control.sv : pass decode and valid pipeline
// ----------------------------------------------------------------------------

module tile_control #(
  parameter int FIRST_COPIES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [2:0]              tile_id,
  input  logic                    row_valid,
  input  logic [5:0]              row_y,
  output logic                    enter_active,
  output logic                    enter_first,
  output logic [2:0]              read_row,
  output logic                    t0_valid,
  output logic                    t0_first,
  output logic [FIRST_COPIES-1:0] t0_first_copy,
  output logic                    t1_valid,
  output logic                    t1_first,
  output logic                    t2_last,
  output logic                    t3_valid,
  output logic                    t4_valid,
  output logic                    t5_valid,
  output logic                    t6_valid
);

  logic [6:0] pass_offset;
  logic       enter_last;
  logic       t0_last;
  logic       t1_last;

  // Pass decode
  // Passes of this tile start at rows tile_id + 8n and cover rows tile_id to tile_id + 31.
  assign pass_offset = {1'b0, row_y} - {4'b0000, tile_id};
  assign enter_active = row_valid & (pass_offset < 7'd32);
  assign enter_first = enter_active & (pass_offset[2:0] == 3'd0);
  assign enter_last = enter_active & (pass_offset[2:0] == 3'd7);
  assign read_row = pass_offset[2:0];

  // Valid pipeline
  // The copies of t0_first carry the accumulator clear to the columns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t0_valid <= 1'b0;
      t0_first <= 1'b0;
      t0_first_copy <= '0;
      t0_last <= 1'b0;
      t1_valid <= 1'b0;
      t1_first <= 1'b0;
      t1_last <= 1'b0;
      t2_last <= 1'b0;
      t3_valid <= 1'b0;
      t4_valid <= 1'b0;
      t5_valid <= 1'b0;
      t6_valid <= 1'b0;
    end else begin
      t0_valid <= enter_active;
      t0_first <= enter_first;
      t0_first_copy <= {FIRST_COPIES{enter_first}};
      t0_last <= enter_last;
      t1_valid <= t0_valid;
      t1_first <= t0_first;
      t1_last <= t0_last;
      t2_last <= t1_last;
      t3_valid <= t2_last;
      t4_valid <= t3_valid;
      t5_valid <= t4_valid;
      t6_valid <= t5_valid;
    end
  end

endmodule
