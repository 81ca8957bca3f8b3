// Carry-save adder row

module lag_carry_save_adder #(
  parameter WIDTH = 44
) (
  input  [WIDTH-1:0] a,
  input  [WIDTH-1:0] b,
  input  [WIDTH-1:0] c,
  output [WIDTH-1:0] sum,
  output [WIDTH-1:0] carry
);

  // One full adder per column, a half adder where a column holds two bits.
  // The carry out of the top column is dropped, because the sum fits WIDTH bits.
  assign sum = a ^ b ^ c;
  assign carry = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};

endmodule
