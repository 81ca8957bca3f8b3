// Slice reset drivers

module lag_slice_reset (
  input        clk,
  input        rst,
  output [7:0] slice_rst
);

  // Keep one flop per slice so each reset net stays local to its slice
  reg [7:0] rst_q;

  always @(posedge clk) begin
    rst_q <= {8{rst}};
  end

  assign slice_rst = rst_q;

endmodule
