// Command link, AXI end

module lag_link_axi (
  input  clk,
  input  rst,
  input  core_rst,
  input  up_async,
  input  ack_async,
  input  issue,
  output req_out,
  output down_out,
  output done_ok,
  output done_error
);

  wire up_sync;
  wire ack_sync;

  reg req;
  reg down;
  reg seen_low;
  reg pending;

  // Synchronize the core end's flags
  lag_sync u_up_sync (
    .clk (clk),
    .d   (up_async),
    .q   (up_sync)
  );

  lag_sync u_ack_sync (
    .clk (clk),
    .d   (ack_async),
    .q   (ack_sync)
  );

  // Go down on either reset or when the core end drops up
  wire down_set = rst | core_rst | ~up_sync;

  // Leave down only after up was seen low and then high again
  wire leave = down & ~down_set & seen_low;

  always @(posedge clk) begin
    if (down_set) begin
      down <= 1'b1;
      req <= 1'b0;
    end else if (leave) begin
      down <= 1'b0;
    end else if (issue) begin
      req <= ~req;
    end
  end

  always @(posedge clk) begin
    if (leave) begin
      seen_low <= 1'b0;
    end else if ((down | down_set) & ~up_sync) begin
      seen_low <= 1'b1;
    end
  end

  // Track the access in flight
  assign done_error = pending & (down | down_set);
  assign done_ok = pending & ~down & ~down_set & (ack_sync == req);

  always @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (issue) begin
      pending <= 1'b1;
    end else if (done_ok | done_error) begin
      pending <= 1'b0;
    end
  end

  assign req_out = req;
  assign down_out = down;

endmodule
