// Integrated clock gate

module lag_clock_gate #(
  parameter STRONG = 0
) (
  input  clk,
  input  enable,
  input  scan_en,
  output gated_clk
);

  generate
    if (STRONG != 0) begin : g_strong
      // Drive a macro clock pin (25 fF)
      ICGx8DC_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
      );
    end else begin : g_small
      // Drive one group of flops
      ICGx4_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
      );
    end
  endgenerate

endmodule
