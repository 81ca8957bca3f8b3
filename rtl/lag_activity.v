// Bucket activity bits

`include "lag_config.vh"

module lag_activity (
  input         clk,
  input         scan_en,
  input         reset,
  input         lookup_valid,
  input  [10:0] lookup_bucket,
  input         lookup_set,
  input         clear_valid,
  input  [10:0] command_bucket,
  output        command_active
);

  localparam BUCKETS = `LAG_BUCKETS;
  localparam GROUP_SIZE = 32;
  localparam GROUPS = (BUCKETS + GROUP_SIZE - 1) / GROUP_SIZE;

  // Decode the bit within a group
  wire [GROUP_SIZE-1:0] lookup_select;
  wire [GROUP_SIZE-1:0] command_select;

  genvar index;
  generate
    for (index = 0; index < GROUP_SIZE; index = index + 1) begin : g_select
      assign lookup_select[index] = lookup_bucket[4:0] == index;
      assign command_select[index] = command_bucket[4:0] == index;
    end
  endgenerate

  wire [GROUP_SIZE*GROUPS-1:0] group_word;

  // Clock each group only while reset, a lookup or a clear addresses it. The
  // gate opens for every lookup of the group, which keeps the late migrating
  // decision off the clock gate enable.
  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      localparam FIRST = group * GROUP_SIZE;
      localparam WIDTH = (BUCKETS - FIRST < GROUP_SIZE) ? BUCKETS - FIRST : GROUP_SIZE;

      wire command_here = command_bucket[10:5] == group;
      wire lookup_here = lookup_valid & (lookup_bucket[10:5] == group);
      wire clear_here = clear_valid & command_here;
      wire group_clock;

      lag_clock_gate u_gate (
        .clk       (clk),
        .enable    (reset | lookup_here | clear_here),
        .scan_en   (scan_en),
        .gated_clk (group_clock)
      );

      reg  [WIDTH-1:0] bits;
      wire [WIDTH-1:0] set_bits = lookup_select[WIDTH-1:0] & {WIDTH{lookup_here & lookup_set}};
      wire [WIDTH-1:0] clear_bits = command_select[WIDTH-1:0] & {WIDTH{clear_here}};

      // Let a set win over a clear of the same bit
      always @(posedge group_clock) begin
        if (reset) begin
          bits <= {WIDTH{1'b0}};
        end else begin
          bits <= set_bits | (bits & ~clear_bits);
        end
      end

      if (WIDTH < GROUP_SIZE) begin : g_partial
        assign group_word[GROUP_SIZE*group +: GROUP_SIZE] = {{(GROUP_SIZE-WIDTH){1'b0}}, bits} & {GROUP_SIZE{command_here}};
      end else begin : g_full
        assign group_word[GROUP_SIZE*group +: GROUP_SIZE] = bits & {GROUP_SIZE{command_here}};
      end
    end
  endgenerate

  // Register the addressed group and the bit select at the edge after the
  // command, which holds the bits as they were after the command's own edge,
  // and finish the select in the next cycle. A bucket beyond the array reads
  // as idle.
  reg [GROUP_SIZE-1:0] addressed_word;
  reg [GROUP_SIZE-1:0] addressed_select;
  reg [GROUP_SIZE-1:0] word_or;
  integer word_index;

  always @* begin
    word_or = {GROUP_SIZE{1'b0}};
    for (word_index = 0; word_index < GROUPS; word_index = word_index + 1) begin
      word_or = word_or | group_word[GROUP_SIZE*word_index +: GROUP_SIZE];
    end
  end

  always @(posedge clk) begin
    addressed_word <= word_or;
    addressed_select <= command_select;
  end

  assign command_active = |(addressed_word & addressed_select);

endmodule
