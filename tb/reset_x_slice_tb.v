// Four-state reset testbench of lag_slice

`timescale 1ns/1ps

module reset_x_slice_tb;

  // The reset is held for 8 clk cycles from time 0, and every control output
  // must be known from the 4th rising edge of clk until 64 clk cycles after
  // the reset is released
  localparam RESET_CYCLES = 8;
  localparam KNOWN_FROM = 4;
  localparam IDLE_CYCLES = 64;
  localparam OUTPUTS = 10;

  reg clk = 1'b1;

  always #0.5 clk = ~clk;

  reg rst = 1'b1;

  // Valid inputs low, data inputs 0
  wire         ing_ready;
  wire         res_valid;
  wire [5:0]   res_dest;
  wire [31:0]  res_hash;
  wire [23:0]  res_tag;
  wire         res_error;
  wire         egr_ready;
  wire         cpy_valid;
  wire [5:0]   cpy_dest;
  wire [5:0]   cpy_port;
  wire [63:0]  cpy_meta;
  wire         cpy_last;
  wire         rp_valid;
  wire         rp_active;
  wire         rp_ecc_corrected;
  wire         rp_ecc_uncorrectable;
  wire [10:0]  rp_ecc_bucket;
  wire [3:0]   scan_out;

  lag_slice dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .scan_in              (4'd0),
    .scan_out             (scan_out),
    .ing_valid            (1'b0),
    .ing_ready            (ing_ready),
    .ing_key              (128'd0),
    .ing_group            (6'd0),
    .ing_tag              (24'd0),
    .res_valid            (res_valid),
    .res_dest             (res_dest),
    .res_hash             (res_hash),
    .res_tag              (res_tag),
    .res_error            (res_error),
    .egr_valid            (1'b0),
    .egr_ready            (egr_ready),
    .egr_group            (8'd0),
    .egr_hash             (16'd0),
    .egr_meta             (64'd0),
    .cpy_valid            (cpy_valid),
    .cpy_dest             (cpy_dest),
    .cpy_port             (cpy_port),
    .cpy_meta             (cpy_meta),
    .cpy_last             (cpy_last),
    .bc_valid             (1'b0),
    .bc_op                (3'd0),
    .bc_addr              (11'd0),
    .bc_data              (64'd0),
    .bc_inject            (2'd0),
    .rp_valid             (rp_valid),
    .rp_active            (rp_active),
    .rp_ecc_corrected     (rp_ecc_corrected),
    .rp_ecc_uncorrectable (rp_ecc_uncorrectable),
    .rp_ecc_bucket        (rp_ecc_bucket)
  );

  // Control outputs
  wire [OUTPUTS-1:0] observed = {
    ing_ready, res_valid, res_error, egr_ready, cpy_valid, cpy_last,
    rp_valid, rp_active, rp_ecc_corrected, rp_ecc_uncorrectable
  };

  reg [8*20-1:0] names [0:OUTPUTS-1];
  integer last_unknown [0:OUTPUTS-1];
  integer unknown_samples [0:OUTPUTS-1];
  integer edge_count = 0;
  integer index;
  integer failed = 0;
  reg value;

  initial begin
    names[0] = "ing_ready";
    names[1] = "res_valid";
    names[2] = "res_error";
    names[3] = "egr_ready";
    names[4] = "cpy_valid";
    names[5] = "cpy_last";
    names[6] = "rp_valid";
    names[7] = "rp_active";
    names[8] = "rp_ecc_corrected";
    names[9] = "rp_ecc_uncorrectable";
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      last_unknown[index] = -1;
      unknown_samples[index] = 0;
    end
  end

  // Sample between rising edges
  always @(negedge clk) begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      value = observed[OUTPUTS-1-index];
      if (value !== 1'b0 && value !== 1'b1) begin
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
    $display("reset-x: lag_slice, every flop and macro word starts at X");
    $display("reset-x: rst high for %0d clk cycles, valid inputs low", RESET_CYCLES);
    wait (edge_count == RESET_CYCLES);
    @(negedge clk);
    rst = 1'b0;
    $display("reset-x: reset released after clk edge %0d", RESET_CYCLES);
    wait (edge_count == RESET_CYCLES + IDLE_CYCLES);
    @(negedge clk);
    #0.25;
    $display("reset-x: checked clk edges %0d to %0d", KNOWN_FROM, edge_count);
    $display("reset-x: output               known from edge  unknown samples  result");
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (last_unknown[index] == edge_count) begin
        $display("reset-x: %-20s %16s %16d  FAIL", names[index], "never", unknown_samples[index]);
      end else begin
        $display("reset-x: %-20s %16d %16d  %0s", names[index], last_unknown[index] + 1,
                 unknown_samples[index], unknown_samples[index] == 0 ? "PASS" : "FAIL");
      end
      if (unknown_samples[index] != 0) begin
        failed = failed + 1;
      end
    end
    if (failed == 0) begin
      $display("reset-x lag_slice: PASS");
    end else begin
      $display("reset-x lag_slice: FAIL (%0d of %0d outputs unknown after clk edge %0d)", failed, OUTPUTS, KNOWN_FROM);
    end
    $finish;
  end

endmodule
