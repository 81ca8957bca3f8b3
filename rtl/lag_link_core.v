// Command link, core end

module lag_link_core (
  input         clk,
  input         rst,
  input         axi_rst,
  input         req_async,
  input         down_async,
  output        up_out,
  output        ack_out,
  output        start,
  input         busy,
  input         finish
);

  wire req_sync;
  wire down_sync;

  reg up;
  reg ack;

  // Synchronize the AXI end's flags
  lag_sync u_req_sync (
    .clk (clk),
    .d   (req_async),
    .q   (req_sync)
  );

  lag_sync u_down_sync (
    .clk (clk),
    .d   (down_async),
    .q   (down_sync)
  );

  // Start a command on a new request while the link is up
  assign start = up & ~busy & (req_sync != ack);

  // Answer with a toggle of ack. The command unit holds status and data until
  // the next request. While the link is down, ack is returned to 0 only once
  // the AXI end is seen down, because before that a change could complete an
  // access.
  always @(posedge clk) begin
    if (finish & up) begin
      ack <= ~ack;
    end else if (~up & down_sync) begin
      ack <= 1'b0;
    end
  end

  // Drop up on either reset, raise it once both ends are idle
  always @(posedge clk) begin
    if (rst | axi_rst) begin
      up <= 1'b0;
    end else if (~up & down_sync & ~req_sync & ~ack & ~busy) begin
      up <= 1'b1;
    end
  end

  assign up_out = up;
  assign ack_out = ack;

endmodule
