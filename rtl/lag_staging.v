// Staging file

module lag_staging (
  input         clk,
  input         rst,
  input         scan_en,

  input         select_command,
  input  [5:0]  seq_index,
  input         seq_write,
  input  [40:0] seq_data,
  input  [5:0]  cmd_index,
  input         cmd_write,
  input  [40:0] cmd_data,
  input         round_start,

  output [41:0] entry,
  output        entry_fresh,
  output [6:0]  staged_count,
  output [6:0]  stalled_count
);

  // Entry fields: [1:0] state (0 free, 1 staged, 2 armed, 3 stalled),
  // [12:2] bucket, [18:13] cur, [24:19] new, [32:25] rounds, [40:33] commit
  // mask, and [41] member of the round in progress
  localparam WIDTH = 41;

  localparam [1:0] ENTRY_STAGED = 2'd1;
  localparam [1:0] ENTRY_ARMED = 2'd2;

  wire [5:0] index = select_command ? cmd_index : seq_index;
  wire write = select_command ? cmd_write : seq_write;
  wire [WIDTH-1:0] write_data = select_command ? cmd_data : seq_data;

  // The entry is read into a register, and a write always goes to the entry
  // in that register
  reg [WIDTH:0] read_q;
  reg [5:0] read_index;
  reg read_stale;

  // Select the entry in a tree of muxes, where node k chooses between nodes
  // 2k+1 and 2k+2
  wire [WIDTH:0] node [0:126];

  genvar i;
  genvar d;
  genvar j;
  generate
    for (i = 0; i < 64; i = i + 1) begin : g_entry
      reg [WIDTH-1:0] entry_q;
      reg member;
      wire entry_clk;

      wire load = write & (read_index == i);

      // Clock the entry only when it is written or reset
      lag_clock_gate u_gate (
        .clk       (clk),
        .enable    (load | rst),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      // Reset only the state, so a flushed entry reads free
      always @(posedge entry_clk) begin
        entry_q[WIDTH-1:2] <= write_data[WIDTH-1:2];
        entry_q[1:0] <= rst ? 2'b00 : write_data[1:0];
      end

      // Take the entries that are waiting at the start of a round. An entry
      // that a command writes joins from the next round.
      always @(posedge clk) begin
        if (rst) begin
          member <= 1'b0;
        end else if (round_start) begin
          member <= (entry_q[1:0] == ENTRY_STAGED) | (entry_q[1:0] == ENTRY_ARMED);
        end else if (load & select_command) begin
          member <= 1'b0;
        end
      end

      assign node[63 + i] = {member, entry_q};
    end

    for (d = 0; d < 6; d = d + 1) begin : g_level
      for (j = 0; j < (1 << d); j = j + 1) begin : g_node
        assign node[(1 << d) - 1 + j] = index[5 - d] ? node[2 * ((1 << d) - 1 + j) + 2] : node[2 * ((1 << d) - 1 + j) + 1];
      end
    end
  endgenerate

  // Mark the read stale for one cycle after any write, so that a reader
  // never acts on an entry as it was before its own write
  always @(posedge clk) begin
    read_q <= node[0];
    read_index <= index;
    read_stale <= rst | write | round_start;
  end

  assign entry = read_q;
  assign entry_fresh = ~read_stale & (read_index == index);

  // Count staged and stalled entries from each write
  wire old_staged = entry[1:0] != 2'b00;
  wire new_staged = write_data[1:0] != 2'b00;
  wire old_stalled = entry[1:0] == 2'b11;
  wire new_stalled = write_data[1:0] == 2'b11;

  reg [6:0] staged_q;
  reg [6:0] stalled_q;

  always @(posedge clk) begin
    if (rst) begin
      staged_q <= 7'd0;
      stalled_q <= 7'd0;
    end else if (write) begin
      if (new_staged & ~old_staged) begin
        staged_q <= staged_q + 7'd1;
      end else if (old_staged & ~new_staged) begin
        staged_q <= staged_q - 7'd1;
      end
      if (new_stalled & ~old_stalled) begin
        stalled_q <= stalled_q + 7'd1;
      end else if (old_stalled & ~new_stalled) begin
        stalled_q <= stalled_q - 7'd1;
      end
    end
  end

  assign staged_count = staged_q;
  assign stalled_count = stalled_q;

endmodule
