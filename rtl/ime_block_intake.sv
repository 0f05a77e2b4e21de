// ----------------------------------------------------------------------------
// ime_block_intake.sv : block stream intake and two block buffers
// ----------------------------------------------------------------------------

module ime_block_intake (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,
  input  logic        reset_ports,
  input  logic        scan_en,

  input  logic [63:0] blk_data,
  input  logic        blk_valid,
  output logic        blk_ready,

  input  logic [11:0] lambda,

  input  logic        start,
  input  logic        finish,
  input  logic        finish_buffer,

  output logic        next_valid,
  output logic        next_buffer,
  output logic [63:0] next_command,
  output logic [11:0] next_lambda,
  output logic [3:0]  origin_column [2],

  input  logic        row_buffer,
  input  logic [2:0]  row_index,
  output logic [63:0] row_data
);

  // --------------------------------------------------------------------------
  // Handshake and buffer states
  // --------------------------------------------------------------------------

  logic       ready_q;
  logic       accept;
  logic [3:0] beat_q;
  logic       load_q;
  logic       start_q;
  logic [1:0] full_q;
  logic [1:0] full_next;
  logic       load_next;
  logic       last_beat;

  assign blk_ready = ready_q & ~reset_early & ~reset_ports;
  assign accept    = blk_valid & blk_ready;
  assign last_beat = accept & (beat_q == 4'd8);

  always_comb begin
    full_next = full_q;
    if (finish) begin
      full_next[finish_buffer] = 1'b0;
    end
    if (last_beat) begin
      full_next[load_q] = 1'b1;
    end
  end

  assign load_next = last_beat ? ~load_q : load_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      beat_q  <= 4'd0;
      load_q  <= 1'b0;
      start_q <= 1'b0;
      full_q  <= 2'b00;
    end else begin
      ready_q <= ~full_next[load_next];
      if (accept) begin
        beat_q <= last_beat ? 4'd0 : beat_q + 4'd1;
      end
      load_q  <= load_next;
      full_q  <= full_next;
      if (start) begin
        start_q <= ~start_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // Beats are registered before they reach the buffers, so the port valid
  // drives only the handshake state.
  logic        input_valid;
  logic [3:0]  input_beat;
  logic        input_buffer;
  logic [63:0] input_data;
  logic [11:0] input_lambda;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // Lambda is sampled with the command beat
  always_ff @(posedge clk) begin
    input_beat   <= beat_q;
    input_buffer <= load_q;
    input_data   <= blk_data;
    input_lambda <= lambda;
  end

  // --------------------------------------------------------------------------
  // Buffers
  // --------------------------------------------------------------------------

  logic [63:0] command_q [2];
  logic [11:0] lambda_q  [2];
  logic [63:0] rows_q    [2][8];

  // One clock gate per buffer row and per command, opened by the beat
  // that writes it
  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_buffer
    logic        command_clk;
    logic [63:0] command_data;
    logic [11:0] command_lambda;

    clock_gate u_command_gate (
      .clk         (clk),
      .enable      (input_valid & (input_beat == 4'd0) & (input_buffer == 1'(buffer))),
      .test_enable (scan_en),
      .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
      command_data   <= input_data;
      command_lambda <= input_lambda;
    end

    assign command_q[buffer] = command_data;
    assign lambda_q[buffer]  = command_lambda;

    for (genvar row = 0; row < 8; row++) begin : gen_row
      logic        row_clk;
      logic [63:0] row_q;

      clock_gate u_row_gate (
        .clk         (clk),
        .enable      (input_valid & (input_beat == 4'(row + 1)) & (input_buffer == 1'(buffer))),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_q <= input_data;
      end

      assign rows_q[buffer][row] = row_q;
    end
  end

  assign next_valid   = full_q[start_q];
  assign next_buffer  = start_q;
  assign next_command = command_q[start_q];
  assign next_lambda  = lambda_q[start_q];
  assign row_data     = rows_q[row_buffer][row_index];

  assign origin_column[0] = command_q[0][3:0];
  assign origin_column[1] = command_q[1][3:0];

endmodule
