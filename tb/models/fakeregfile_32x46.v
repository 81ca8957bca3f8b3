// fakeregfile_32x46 behavioural model

module fakeregfile_32x46 (
  input              rclk,
  input              ren_in,
  input  [4:0] raddr_in,
  output reg [45:0] rdata_out,
  input              wclk,
  input              wen_in,
  input  [4:0] waddr_in,
  input  [45:0] wdata_in,
  input  [45:0] wmask_in
);

  reg [45:0] mem [0:31];

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Corrupt the bits that a write to the same word changes at the same edge.
  // Both clocks come from one source, so wen_in high means wclk rises too.
  // A two-state simulator cannot show X, so the complement of the new data
  // stands for it and a read site that misses its bypass fails visibly.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= (mem[raddr_in] & ~wmask_in) | (~wdata_in & wmask_in);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
