// Egress copy expander

module lag_expander #(
  parameter QUEUE_DEPTH = 4
) (
  input             clk,
  input             reset,
  input             incoming_valid,
  input      [63:0] incoming_bitmap,
  input             incoming_copies,
  input      [15:0] incoming_hash,
  input      [63:0] incoming_meta,
  output            push,
  output            pop,
  output     [2:0]  queued,
  output reg        copy_valid,
  output reg [5:0]  copy_dest,
  output reg        copy_last,
  output reg [15:0] copy_hash,
  output reg [63:0] copy_meta
);

  // The queue holds the descriptor being expanded at its head and the ones
  // waiting behind it. The remaining mask of the head is kept apart, with
  // flags that tell whether it still has a copy to make and whether that
  // copy is the last. The flags are computed for the next mask, so that the
  // loop holds only the find-first-set, the bit clear and the load.
  reg [63:0] remaining;
  reg        active;
  reg        last;

  // Clear the lowest set bit with a parallel prefix OR of the bits below it
  wire [64*7-1:0] prefix;

  assign prefix[63:0] = {remaining[62:0], 1'b0};

  genvar level;
  genvar position;
  generate
    for (level = 0; level < 6; level = level + 1) begin : g_level
      for (position = 0; position < 64; position = position + 1) begin : g_position
        if (position >= (1 << level)) begin : g_combine
          assign prefix[64*(level+1) + position] = prefix[64*level + position] | prefix[64*level + position - (1 << level)];
        end else begin : g_pass
          assign prefix[64*(level+1) + position] = prefix[64*level + position];
        end
      end
    end
  endgenerate

  wire [63:0] below = prefix[64*6 +: 64];
  wire [63:0] rest = remaining & below;

  // Count the set bits of the mask up to three in a tree; node n has the
  // children 2n and 2n+1, and the leaves 64 to 127 are the mask bits
  wire [127:2] one_set;
  wire [127:2] two_set;
  wire [127:1] three_set;

  assign one_set[127:64] = remaining;
  assign two_set[127:64] = 64'b0;
  assign three_set[127:64] = 64'b0;

  genvar node;
  generate
    for (node = 2; node < 64; node = node + 1) begin : g_count
      assign one_set[node] = one_set[2*node] | one_set[2*node+1];
      assign two_set[node] = two_set[2*node] | two_set[2*node+1] | (one_set[2*node] & one_set[2*node+1]);
      assign three_set[node] = three_set[2*node] | three_set[2*node+1] | (two_set[2*node] & one_set[2*node+1]) | (one_set[2*node] & two_set[2*node+1]);
    end
  endgenerate

  assign three_set[1] = three_set[2] | three_set[3] | (two_set[2] & one_set[3]) | (one_set[2] & two_set[3]);

  // Queue the descriptors with copies to make
  wire [79:0] head;
  wire [63:0] second;

  assign push = incoming_valid & incoming_copies;
  assign pop = last & active;

  lag_egress_queue #(
    .WIDTH         (144),
    .MASK_WIDTH    (64),
    .DEPTH         (QUEUE_DEPTH),
    .POINTER_WIDTH (2)
  ) u_queue (
    .clk             (clk),
    .reset           (reset),
    .write_valid     (incoming_valid),
    .write_data      ({incoming_meta, incoming_hash, incoming_bitmap}),
    .push            (push),
    .pop             (pop),
    .head_descriptor (head),
    .second_mask     (second),
    .count           (queued)
  );

  // Load the next bitmap in the cycle that emits the last copy, from the
  // queue or, when nothing waits there, straight from the group list read.
  // The queue offers a zero mask when nothing waits behind the head.
  wire [63:0] next_bitmap = second | (incoming_bitmap & {64{incoming_valid & (queued < 3'd2)}});

  // Flag two or more set bits in the next bitmap
  wire [127:1] next_one_set;
  wire [127:1] next_two_set;

  assign next_one_set[127:64] = next_bitmap;
  assign next_two_set[127:64] = 64'b0;

  generate
    for (node = 1; node < 64; node = node + 1) begin : g_next_count
      assign next_one_set[node] = next_one_set[2*node] | next_one_set[2*node+1];
      assign next_two_set[node] = next_two_set[2*node] | next_two_set[2*node+1] | (next_one_set[2*node] & next_one_set[2*node+1]);
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      remaining <= 64'b0;
      active <= 1'b0;
      last <= 1'b1;
    end else if (last) begin
      remaining <= next_bitmap;
      active <= next_one_set[1];
      last <= ~next_two_set[1];
    end else begin
      remaining <= rest;
      active <= 1'b1;
      last <= ~three_set[1];
    end
  end

  // Encode the lowest set bit with the same tree, taking the lower half of
  // each node when it holds a set bit
  wire [6*128-1:6] lowest_index;

  assign lowest_index[6*64 +: 6*64] = {(6*64){1'b0}};

  genvar tree_level;
  genvar tree_node;
  generate
    for (tree_level = 0; tree_level < 6; tree_level = tree_level + 1) begin : g_encode_level
      for (tree_node = (1 << tree_level); tree_node < (2 << tree_level); tree_node = tree_node + 1) begin : g_encode_node
        localparam [5:0] UPPER = 6'd1 << (5 - tree_level);

        assign lowest_index[6*tree_node +: 6] = one_set[2*tree_node] ? lowest_index[6*2*tree_node +: 6] : (lowest_index[6*(2*tree_node+1) +: 6] | UPPER);
      end
    end
  endgenerate

  wire [5:0] dest = lowest_index[6 +: 6];

  always @(posedge clk) begin
    copy_valid <= ~reset & active;
    copy_dest <= dest;
    copy_last <= last;
    copy_hash <= head[15:0];
    copy_meta <= head[79:16];
  end

endmodule
