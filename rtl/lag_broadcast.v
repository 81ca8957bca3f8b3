// Broadcast and reply collection

module lag_broadcast (
  input          clk,
  input          rst,

  input          seq_valid,
  input  [2:0]   seq_op,
  input  [10:0]  seq_addr,
  input  [63:0]  seq_data,
  input          cmd_valid,
  input  [2:0]   cmd_op,
  input  [10:0]  cmd_addr,
  input  [63:0]  cmd_data,
  input  [1:0]   cmd_inject,

  output [7:0]   bc_valid,
  output [23:0]  bc_op,
  output [87:0]  bc_addr,
  output [511:0] bc_data,
  output [15:0]  bc_inject,

  input  [7:0]   rp_valid,
  input  [7:0]   rp_active,
  output         reply_done,
  output [7:0]   reply_active
);

  localparam [2:0] OP_QUERY = 3'd6;
  localparam [2:0] OP_COMMIT = 3'd7;

  // Take the op of the command or of the sequencer, which never issue together
  wire issue_valid = cmd_valid | seq_valid;
  wire [2:0] issue_op = cmd_valid ? cmd_op : seq_op;
  wire [10:0] issue_addr = cmd_valid ? cmd_addr : seq_addr;
  wire [63:0] issue_data = cmd_valid ? cmd_data : seq_data;
  wire [1:0] issue_inject = cmd_valid ? cmd_inject : 2'b00;

  // Register the op and drive it to every slice. Address and data hold
  // between ops to save toggles across the die.
  reg valid_q;
  reg [2:0] op_q;
  reg [10:0] addr_q;
  reg [63:0] data_q;
  reg [1:0] inject_q;

  always @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      op_q <= 3'd0;
      addr_q <= 11'd0;
      data_q <= 64'd0;
      inject_q <= 2'd0;
    end else begin
      valid_q <= issue_valid;
      op_q <= issue_valid ? issue_op : 3'd0;
      if (issue_valid) begin
        addr_q <= issue_addr;
        data_q <= issue_data;
        inject_q <= issue_inject;
      end
    end
  end

  assign bc_valid = {8{valid_q}};
  assign bc_op = {8{op_q}};
  assign bc_addr = {8{addr_q}};
  assign bc_data = {8{data_q}};
  assign bc_inject = {8{inject_q}};

  // Expect the reply in the reply register four edges after the op edge
  // here: one edge into the slice, two inside it and one back
  reg [4:0] expect_q;
  reg [7:0] rp_valid_q;
  reg [7:0] rp_active_q;

  wire expect_reply = issue_valid & ((issue_op == OP_QUERY) | (issue_op == OP_COMMIT));

  always @(posedge clk) begin
    if (rst) begin
      expect_q <= 5'd0;
      rp_valid_q <= 8'd0;
      rp_active_q <= 8'd0;
    end else begin
      expect_q <= {expect_q[3:0], expect_reply};
      rp_valid_q <= rp_valid;
      rp_active_q <= rp_active;
    end
  end

  // A slice that does not reply in its cycle counts as active
  assign reply_done = expect_q[4];
  assign reply_active = rp_active_q | ~rp_valid_q;

endmodule
