// Four-state reset testbench of lag_top

`timescale 1ns/1ps

module reset_x_top_tb;

  // Both resets are held for 16 clk cycles (8 axi_clk cycles) from time 0,
  // and every control output must be known from the 8th rising edge of clk
  // until 64 clk cycles after the resets are released
  localparam RESET_CYCLES = 16;
  localparam KNOWN_FROM = 8;
  localparam IDLE_CYCLES = 64;
  localparam OUTPUTS = 12;

  // Clocks with coincident rising edges at 1 ns, 3 ns and so on
  reg clk = 1'b1;
  reg axi_clk = 1'b0;

  always #0.5 clk = ~clk;
  always #1.0 axi_clk = ~axi_clk;

  reg rst_n = 1'b0;
  reg axi_rst_n = 1'b0;

  // Valid inputs low, data inputs 0
  wire [7:0]    ing_ready;
  wire [7:0]    res_valid;
  wire [47:0]   res_dest;
  wire [255:0]  res_hash;
  wire [191:0]  res_tag;
  wire [7:0]    res_error;
  wire [7:0]    egr_ready;
  wire [7:0]    cpy_valid;
  wire [47:0]   cpy_dest;
  wire [47:0]   cpy_port;
  wire [511:0]  cpy_meta;
  wire [7:0]    cpy_last;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire [1:0]    s_axi_bresp;
  wire          s_axi_bvalid;
  wire          s_axi_arready;
  wire [31:0]   s_axi_rdata;
  wire [1:0]    s_axi_rresp;
  wire          s_axi_rvalid;
  wire          irq;
  wire [34:0]   scan_out;

  lag_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .ing_valid     (8'd0),
    .ing_ready     (ing_ready),
    .ing_key       (1024'd0),
    .ing_group     (48'd0),
    .ing_tag       (192'd0),
    .res_valid     (res_valid),
    .res_dest      (res_dest),
    .res_hash      (res_hash),
    .res_tag       (res_tag),
    .res_error     (res_error),
    .egr_valid     (8'd0),
    .egr_ready     (egr_ready),
    .egr_group     (64'd0),
    .egr_hash      (128'd0),
    .egr_meta      (512'd0),
    .cpy_valid     (cpy_valid),
    .cpy_dest      (cpy_dest),
    .cpy_port      (cpy_port),
    .cpy_meta      (cpy_meta),
    .cpy_last      (cpy_last),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (35'd0),
    .scan_out      (scan_out)
  );

  // Control outputs, eight bits at most each
  wire [8*OUTPUTS-1:0] observed = {
    ing_ready, res_valid, res_error, egr_ready, cpy_valid, cpy_last,
    7'd0, s_axi_awready, 7'd0, s_axi_wready, 7'd0, s_axi_arready,
    7'd0, s_axi_bvalid, 7'd0, s_axi_rvalid, 7'd0, irq
  };

  reg [8*16-1:0] names [0:OUTPUTS-1];
  integer last_unknown [0:OUTPUTS-1];
  integer unknown_samples [0:OUTPUTS-1];
  integer edge_count = 0;
  integer index;
  integer failed = 0;
  reg [7:0] value;

  initial begin
    names[0] = "ing_ready";
    names[1] = "res_valid";
    names[2] = "res_error";
    names[3] = "egr_ready";
    names[4] = "cpy_valid";
    names[5] = "cpy_last";
    names[6] = "s_axi_awready";
    names[7] = "s_axi_wready";
    names[8] = "s_axi_arready";
    names[9] = "s_axi_bvalid";
    names[10] = "s_axi_rvalid";
    names[11] = "irq";
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      last_unknown[index] = -1;
      unknown_samples[index] = 0;
    end
  end

  // Sample between rising edges, where no clock of either domain moves
  always @(negedge clk) begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      value = observed[8*(OUTPUTS-1-index) +: 8];
      if (^value === 1'bx) begin
        last_unknown[index] = edge_count;
        if (edge_count >= KNOWN_FROM) begin
          unknown_samples[index] = unknown_samples[index] + 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  initial begin
    $display("reset-x: lag_top, every flop and macro word starts at X");
    $display("reset-x: rst_n and axi_rst_n low for %0d clk cycles, valid inputs low", RESET_CYCLES);
    wait (edge_count == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("reset-x: resets released after clk edge %0d", RESET_CYCLES);
    wait (edge_count == RESET_CYCLES + IDLE_CYCLES);
    @(negedge clk);
    #0.25;
    $display("reset-x: checked clk edges %0d to %0d", KNOWN_FROM, edge_count);
    $display("reset-x: output           known from edge  unknown samples  result");
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (last_unknown[index] == edge_count) begin
        $display("reset-x: %-16s %16s %16d  FAIL", names[index], "never", unknown_samples[index]);
      end else begin
        $display("reset-x: %-16s %16d %16d  %0s", names[index], last_unknown[index] + 1,
                 unknown_samples[index], unknown_samples[index] == 0 ? "PASS" : "FAIL");
      end
      if (unknown_samples[index] != 0) begin
        failed = failed + 1;
      end
    end
    if (failed == 0) begin
      $display("reset-x lag_top: PASS");
    end else begin
      $display("reset-x lag_top: FAIL (%0d of %0d outputs unknown after clk edge %0d)", failed, OUTPUTS, KNOWN_FROM);
    end
    $finish;
  end

endmodule
