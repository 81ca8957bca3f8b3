// Register file wrapper, 32x46

module lag_sram_32x46 (
  input         clk,
  input         scan_en,
  input         read_enable,
  input  [4:0]  read_address,
  output [45:0] read_data,
  input         write_enable,
  input  [4:0]  write_address,
  input  [45:0] write_data,
  input  [45:0] write_mask
);

  wire read_clock;
  wire write_clock;

  // Gate each macro clock with its enable
  lag_clock_gate #(
    .STRONG (1)
  ) u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  lag_clock_gate #(
    .STRONG (1)
  ) u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  fakeregfile_32x46 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
