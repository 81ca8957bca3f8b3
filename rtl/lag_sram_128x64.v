// Register file wrapper, 128x64

module lag_sram_128x64 (
  input         clk,
  input         scan_en,
  input         read_enable,
  input  [6:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [6:0]  write_address,
  input  [63:0] write_data,
  input  [63:0] write_mask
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

  fakeregfile_128x64 u_macro (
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
