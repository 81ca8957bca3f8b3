// Reset synchronizer

module lag_reset_sync (
  input  clk,
  input  rst_n,
  output rst
);

  wire rst_n_sync;

  lag_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
