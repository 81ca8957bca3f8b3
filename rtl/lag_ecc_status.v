// ECC counters, logs and interrupt status

module lag_ecc_status (
  input         clk,
  input         rst,

  input  [7:0]  ecc_corrected,
  input  [7:0]  ecc_uncorrectable,
  input  [87:0] ecc_bucket,

  input         clear_ecc,
  input         clear_irq,
  input  [3:0]  clear_irq_mask,
  input         stall_event,
  input         done_event,

  input  [3:0]  read_index,
  output [31:0] read_data,
  output [3:0]  irq_status
);

  // Register the events at the top
  reg [7:0] corrected_q;
  reg [7:0] uncorrectable_q;
  reg [87:0] bucket_q;

  always @(posedge clk) begin
    if (rst) begin
      corrected_q <= 8'd0;
      uncorrectable_q <= 8'd0;
      bucket_q <= 88'd0;
    end else begin
      corrected_q <= ecc_corrected;
      uncorrectable_q <= ecc_uncorrectable;
      bucket_q <= ecc_bucket;
    end
  end

  // Count and log per slice. An event in the cycle of a clear is kept.
  wire [31:0] count_word [0:7];
  wire [31:0] log_word [0:7];

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_slice
      reg [15:0] corrected_count;
      reg [15:0] uncorrectable_count;
      reg log_valid;
      reg log_uncorrectable;
      reg [10:0] log_bucket;

      wire corrected = corrected_q[n];
      wire uncorrectable = uncorrectable_q[n];
      wire event_seen = corrected | uncorrectable;

      always @(posedge clk) begin
        if (rst) begin
          corrected_count <= 16'd0;
        end else if (clear_ecc) begin
          corrected_count <= {15'd0, corrected};
        end else if (corrected & (corrected_count != 16'hFFFF)) begin
          corrected_count <= corrected_count + 16'd1;
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          uncorrectable_count <= 16'd0;
        end else if (clear_ecc) begin
          uncorrectable_count <= {15'd0, uncorrectable};
        end else if (uncorrectable & (uncorrectable_count != 16'hFFFF)) begin
          uncorrectable_count <= uncorrectable_count + 16'd1;
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          log_valid <= 1'b0;
          log_uncorrectable <= 1'b0;
          log_bucket <= 11'd0;
        end else if (event_seen & (clear_ecc | ~log_valid)) begin
          log_valid <= 1'b1;
          log_uncorrectable <= uncorrectable;
          log_bucket <= bucket_q[11 * n + 10:11 * n];
        end else if (clear_ecc) begin
          log_valid <= 1'b0;
          log_uncorrectable <= 1'b0;
          log_bucket <= 11'd0;
        end
      end

      assign count_word[n] = {uncorrectable_count, corrected_count};
      assign log_word[n] = {log_valid, log_uncorrectable, 19'd0, log_bucket};
    end
  endgenerate

  // Read one counter or log word
  assign read_data = read_index[3] ? log_word[read_index[2:0]] : count_word[read_index[2:0]];

  // Keep the sticky interrupt bits, where a new event wins over a clear
  reg [3:0] status;

  wire [3:0] status_set = {done_event, |uncorrectable_q, |corrected_q, stall_event};
  wire [3:0] status_clear = clear_irq ? clear_irq_mask : 4'd0;

  always @(posedge clk) begin
    if (rst) begin
      status <= 4'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  assign irq_status = status;

endmodule
