// ----------------------------------------------------------------------------
// ime_result_count.sv : count of transferred results, RESULTS register
// ----------------------------------------------------------------------------

module ime_result_count (
  input  logic        clk,
  input  logic        reset,
  input  logic        transfer,
  output logic [15:0] count
);

  logic [15:0] count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= 16'd0;
    end else if (transfer) begin
      count_q <= count_q + 16'd1;
    end
  end

  assign count = count_q;

endmodule
