// Slice reset driver

module lag_slice_reset (
  input  clk,
  input  rst,
  output slice_rst
);

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst;
  end

  assign slice_rst = rst_q;

endmodule
