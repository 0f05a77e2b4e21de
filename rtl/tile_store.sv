// ----------------------------------------------------------------------------
// tile_store.sv : current block store and row registers
// ----------------------------------------------------------------------------

module tile_store #(
  parameter int COPIES = 4
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    cur_valid,
  input  logic [2:0]              write_row,
  input  logic [63:0]             cur_data,
  input  logic [2:0]              read_row,
  input  logic                    load,
  output logic [COPIES-1:0][63:0] cur_row
);

  logic [63:0] block_row [8];
  logic [7:0]  row_write;
  logic [7:0]  row_clk;
  logic        write_through;
  logic [63:0] selected;
  logic        copy_clk;

  // Block rows
  for (genvar i = 0; i < 8; i++) begin : g_row
    assign row_write[i] = cur_valid & (write_row == 3'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write[i]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[i])
    );

    logic [63:0] stored;

    always_ff @(posedge row_clk[i]) begin
      stored <= cur_data;
    end

    assign block_row[i] = stored;
  end

  // Read with write-through
  // Tile 0 reads block row i in the cycle that writes it.
  assign write_through = cur_valid & (write_row == read_row);
  assign selected = write_through ? cur_data : block_row[read_row];

  // Row copies
  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int k = 0; k < COPIES; k++) begin
      cur_row[k] <= selected;
    end
  end

endmodule
