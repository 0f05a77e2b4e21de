// ----------------------------------------------------------------------------
// ime_sequencer.sv : block start, strip and row sequencing, window reads
// ----------------------------------------------------------------------------

module ime_sequencer (
  input  logic             clk,
  input  logic             reset,

  input  logic [15:0]      column_filled,
  input  logic             next_valid,
  input  logic             next_buffer,
  input  logic [63:0]      next_command,
  input  logic [11:0]      next_lambda,
  input  logic [3:0]       origin_column [2],
  input  logic             slot_free,

  output logic             start,
  output logic             finish,
  output logic             finish_buffer,

  output logic [3:0]       read_enable,
  output logic [3:0][7:0]  read_address,
  output logic             release_valid,
  output logic [15:0]      release_mask,

  output logic             plan_valid,
  output logic             plan_last,
  output logic [1:0]       plan_strip,
  output logic [5:0]       plan_row,
  output logic [1:0]       plan_rotation,
  output logic             plan_buffer,
  output logic [14:0]      plan_base_x,
  output logic [15:0]      plan_mvd_y0,
  output logic [11:0]      plan_lambda,

  output logic             search_running,
  output logic             block_waiting
);

  // --------------------------------------------------------------------------
  // Command fields of the next block
  // --------------------------------------------------------------------------

  logic        [3:0]  next_column;
  logic        [5:0]  next_row;
  logic        [3:0]  next_release;
  logic signed [11:0] next_mvx;
  logic signed [11:0] next_mvy;
  logic signed [12:0] next_pmvx;
  logic signed [12:0] next_pmvy;
  logic signed [14:0] next_base_x;
  logic signed [15:0] next_mvd_y0;
  logic        [15:0] next_release_mask;

  assign next_column  = next_command[3:0];
  assign next_row     = next_command[9:4];
  assign next_release = next_command[13:10];
  assign next_mvx     = next_command[25:14];
  assign next_mvy     = next_command[37:26];
  assign next_pmvx    = next_command[50:38];
  assign next_pmvy    = next_command[63:51];

  // Quarter-pel difference of dx = 0 and dy = 0
  assign next_base_x = 15'($signed({next_mvx, 2'b00})) - 15'(next_pmvx);
  assign next_mvd_y0 = 16'($signed({next_mvy, 2'b00})) - 16'(next_pmvy);

  always_comb begin
    logic [31:0] doubled;
    doubled           = {16'd0, (16'd1 << next_release) - 16'd1} << next_column;
    next_release_mask = doubled[15:0] | doubled[31:16];
  end

  // --------------------------------------------------------------------------
  // Start check
  // --------------------------------------------------------------------------

  logic        running_q;
  logic [1:0]  strip_q;
  logic [5:0]  row_q;
  logic        at_last;
  logic [1:0]  columns_ready;
  logic [1:0]  columns_ready_q;
  logic [15:0] pending_mask_q;
  logic        pending_q;
  logic [15:0] usable;

  assign at_last = running_q & (strip_q == 2'd3) & (row_q == 6'd38);
  assign start   = next_valid & columns_ready_q[next_buffer] & slot_free & (~running_q | at_last);

  // Columns of the running block are taken as released already, so that a
  // start decided in its last read cycles sees the states after the release.
  // The check is registered, and a stale FILLED bit is safe because a column
  // leaves FILLED only by a release, which the mask already covers. Both
  // buffers are checked, to keep the buffer select off the long path.
  assign usable = column_filled & ~(pending_q ? pending_mask_q : 16'd0);

  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_check
    logic [8:0] rotated;

    assign rotated               = 9'({usable, usable} >> origin_column[buffer]);
    assign columns_ready[buffer] = &rotated;

    always_ff @(posedge clk) begin
      if (reset) begin
        columns_ready_q[buffer] <= 1'b0;
      end else begin
        columns_ready_q[buffer] <= columns_ready[buffer];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Plan registers
  // --------------------------------------------------------------------------

  logic        buffer_q;
  logic [3:0]  column_q;
  logic [5:0]  origin_row_q;
  logic [14:0] base_x_q;
  logic [15:0] mvd_y0_q;
  logic [11:0] lambda_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      running_q <= 1'b0;
      strip_q   <= 2'd0;
      row_q     <= 6'd0;
    end else if (start) begin
      running_q <= 1'b1;
      strip_q   <= 2'd0;
      row_q     <= 6'd0;
    end else if (at_last) begin
      running_q <= 1'b0;
    end else if (running_q) begin
      if (row_q == 6'd38) begin
        row_q   <= 6'd0;
        strip_q <= strip_q + 2'd1;
      end else begin
        row_q   <= row_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      buffer_q     <= next_buffer;
      column_q     <= next_column;
      origin_row_q <= next_row;
      base_x_q     <= next_base_x;
      mvd_y0_q     <= next_mvd_y0;
      lambda_q     <= next_lambda;
    end
  end

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  logic        release_valid_q;
  logic [15:0] release_mask_q;

  // The mask rides one stage behind the plan, so it reaches the column
  // states at the edge at which the banks take the last read.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q       <= 1'b0;
      release_valid_q <= 1'b0;
    end else begin
      release_valid_q <= at_last;
      if (start) begin
        pending_q <= 1'b1;
      end else if (release_valid_q && !running_q) begin
        pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_mask_q <= next_release_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (at_last) begin
      release_mask_q <= pending_mask_q;
    end
  end

  assign release_valid = release_valid_q;
  assign release_mask  = release_mask_q;
  assign finish        = at_last;
  assign finish_buffer = buffer_q;

  // --------------------------------------------------------------------------
  // Read plan
  // --------------------------------------------------------------------------

  logic [5:0] window_row;
  logic [3:0] first_column;
  logic [1:0] rotation;

  assign window_row   = origin_row_q + row_q;
  assign first_column = column_q + {1'b0, strip_q, 1'b0};
  assign rotation     = first_column[1:0] + window_row[1:0];

  // Word i of the row sits in bank (rotation + i) mod 4, and the fourth
  // bank is left to the fill.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_read
    logic [1:0] word;
    logic [3:0] column;

    assign word                = 2'(bank) - rotation;
    assign column              = first_column + {2'b00, word};
    assign read_enable[bank]   = running_q & (word != 2'd3);
    assign read_address[bank]  = {window_row, column[3:2]};
  end

  assign plan_valid    = running_q;
  assign plan_last     = at_last;
  assign plan_strip    = strip_q;
  assign plan_row      = row_q;
  assign plan_rotation = rotation;
  assign plan_buffer   = buffer_q;
  assign plan_base_x   = base_x_q;
  assign plan_mvd_y0   = mvd_y0_q;
  assign plan_lambda   = lambda_q;

  // STATUS shows the cycle of the column states: the search runs through
  // its last read, and the waiting block is judged on the unregistered check.
  assign search_running = running_q | release_valid_q;
  assign block_waiting  = next_valid & ~columns_ready[next_buffer];

endmodule
