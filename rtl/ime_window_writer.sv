// ----------------------------------------------------------------------------
// ime_window_writer.sv : window write queue, column states, bank ports
// ----------------------------------------------------------------------------

module ime_window_writer #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [63:0]      in_raw,
  input  logic [63:0]      in_weighted,
  input  logic [3:0]       in_column,
  input  logic [5:0]       in_row,
  output logic             write_pop,

  input  logic [3:0]       read_enable,
  input  logic [3:0][7:0]  read_address,
  input  logic             release_valid,
  input  logic [15:0]      release_mask,
  output logic [15:0]      column_filled,

  output logic [3:0]       bank_ce,
  output logic [3:0]       bank_we,
  output logic [3:0][7:0]  bank_address,
  output logic [63:0]      bank_wdata_raw,
  output logic [63:0]      bank_wdata_weighted
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------

  logic [63:0]             entry_raw      [QUEUE_DEPTH];
  logic [63:0]             entry_weighted [QUEUE_DEPTH];
  logic [3:0]              entry_column   [QUEUE_DEPTH];
  logic [5:0]              entry_row      [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] head_q;
  logic [POINTER_BITS-1:0] tail_q;
  logic [POINTER_BITS:0]   count_q;

  logic [3:0]              head_column;
  logic [5:0]              head_row;
  logic [1:0]              head_bank;
  logic                    write_go;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_entry
    logic        entry_clk;
    logic [63:0] raw_q;
    logic [63:0] weighted_q;
    logic [3:0]  column_q;
    logic [5:0]  row_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid & (tail_q == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      raw_q      <= in_raw;
      weighted_q <= in_weighted;
      column_q   <= in_column;
      row_q      <= in_row;
    end

    assign entry_raw[entry]      = raw_q;
    assign entry_weighted[entry] = weighted_q;
    assign entry_column[entry]   = column_q;
    assign entry_row[entry]      = row_q;
  end

  assign head_column = entry_column[head_q];
  assign head_row    = entry_row[head_q];
  assign head_bank   = head_column[1:0] + head_row[1:0];

  // Reads always win the bank
  assign write_go  = (count_q != '0) & ~read_enable[head_bank];
  assign write_pop = write_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (in_valid) begin
        tail_q <= tail_q + 1'b1;
      end
      if (write_go) begin
        head_q <= head_q + 1'b1;
      end
      count_q <= count_q + {{POINTER_BITS{1'b0}}, in_valid} - {{POINTER_BITS{1'b0}}, write_go};
    end
  end

  // --------------------------------------------------------------------------
  // Column states
  // --------------------------------------------------------------------------

  logic [15:0] filled_q;
  logic [15:0] filled_set;
  logic [15:0] filled_clear;

  // A column counts as FILLED once its row 63 is on the bank ports, one edge
  // ahead of the write itself. No read of it can reach a bank that early.
  always_comb begin
    filled_set = '0;
    if (write_go && head_row == 6'd63) begin
      filled_set[head_column] = 1'b1;
    end
  end

  assign filled_clear = release_valid ? release_mask : 16'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      filled_q <= '0;
    end else begin
      filled_q <= (filled_q & ~filled_clear) | filled_set;
    end
  end

  assign column_filled = filled_q;

  // --------------------------------------------------------------------------
  // Bank port registers
  // --------------------------------------------------------------------------

  logic [3:0]      ce_q;
  logic [3:0]      we_q;
  logic [3:0][7:0] address_q;
  logic [63:0]     wdata_raw_q;
  logic [63:0]     wdata_weighted_q;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic write_here;

    assign write_here = write_go & (head_bank == 2'(bank));

    always_ff @(posedge clk) begin
      if (reset) begin
        ce_q[bank] <= 1'b0;
        we_q[bank] <= 1'b0;
      end else begin
        ce_q[bank] <= read_enable[bank] | write_here;
        we_q[bank] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (read_enable[bank]) begin
        address_q[bank] <= read_address[bank];
      end else begin
        address_q[bank] <= {head_row, head_column[3:2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      wdata_raw_q      <= entry_raw[head_q];
      wdata_weighted_q <= entry_weighted[head_q];
    end
  end

  assign bank_ce             = ce_q;
  assign bank_we             = we_q;
  assign bank_address        = address_q;
  assign bank_wdata_raw      = wdata_raw_q;
  assign bank_wdata_weighted = wdata_weighted_q;

endmodule
