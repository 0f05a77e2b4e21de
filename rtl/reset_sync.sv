// ----------------------------------------------------------------------------
// reset_sync.sv : two-flop reset synchronizer
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= ~reset_n_in;
    second_stage <= first_stage;
  end

  assign reset_out = second_stage;

endmodule
