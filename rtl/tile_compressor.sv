// ----------------------------------------------------------------------------
// tile_compressor.sv : 3:2 carry-save compressor
// ----------------------------------------------------------------------------

module tile_compressor #(
  parameter int WIDTH = 14
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  // One full adder per bit
  assign sum = a ^ b ^ c;
  assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

  // Carries move up one place and the top one is dropped. The free lowest
  // place takes one more bit of weight 1.
  assign carry = {majority, carry_in};

endmodule
