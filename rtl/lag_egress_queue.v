// Egress descriptor queue

module lag_egress_queue #(
  parameter WIDTH = 144,
  parameter MASK_WIDTH = 64,
  parameter DEPTH = 4,
  parameter POINTER_WIDTH = 2
) (
  input                       clk,
  input                       reset,
  input                       write_valid,
  input  [WIDTH-1:0]          write_data,
  input                       push,
  input                       pop,
  output [WIDTH-1:MASK_WIDTH] head_descriptor,
  output [MASK_WIDTH-1:0]     second_mask,
  output [POINTER_WIDTH:0]    count
);

  localparam integer LAST_ENTRY = DEPTH - 1;

  reg [POINTER_WIDTH-1:0] read_pointer;
  reg [POINTER_WIDTH-1:0] write_pointer;
  reg [POINTER_WIDTH:0]   count_q;

  wire [WIDTH*DEPTH-1:0] entries;

  // Store every arriving descriptor at the tail. Only a push keeps it, so the
  // data path does not wait for the push decision.
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      reg [WIDTH-1:0] data;

      always @(posedge clk) begin
        if (write_valid && write_pointer == entry) begin
          data <= write_data;
        end
      end

      assign entries[WIDTH*entry +: WIDTH] = data;
    end
  endgenerate

  // Advance the pointers. Push and pop arrive late in the cycle, so every
  // outcome is prepared from the registers and push and pop only select.
  wire [POINTER_WIDTH-1:0] read_pointer_next = (read_pointer == LAST_ENTRY[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
  wire [POINTER_WIDTH-1:0] read_pointer_after = (read_pointer_next == LAST_ENTRY[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}} : read_pointer_next + 1'b1;
  wire [POINTER_WIDTH-1:0] write_pointer_next = (write_pointer == LAST_ENTRY[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;

  reg [POINTER_WIDTH:0] count_next;

  always @* begin
    case ({push, pop})
      2'b10: count_next = count_q + 1'b1;
      2'b01: count_next = count_q - 1'b1;
      default: count_next = count_q;
    endcase
  end

  always @(posedge clk) begin
    if (reset) begin
      read_pointer <= {POINTER_WIDTH{1'b0}};
      write_pointer <= {POINTER_WIDTH{1'b0}};
      count_q <= {(POINTER_WIDTH+1){1'b0}};
    end else begin
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
      if (push) begin
        write_pointer <= write_pointer_next;
      end
      count_q <= count_next;
    end
  end

  // Register a one-hot select of the entry behind the head, so that the copy
  // mask it offers to the expander loop does not wait for a pointer decode.
  // Without a pop that entry follows the head, after a pop the one after it.
  wire two_held = push ? (count_q >= 1) : (count_q >= 2);
  wire three_held = push ? (count_q >= 2) : (count_q >= 3);

  reg [DEPTH-1:0] second_select;

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_second
      wire follows_head = two_held & (read_pointer_next == slot);
      wire follows_next = three_held & (read_pointer_after == slot);

      always @(posedge clk) begin
        second_select[slot] <= ~reset & (pop ? follows_next : follows_head);
      end
    end
  endgenerate

  // Read the head descriptor and the copy mask of the entry behind it
  reg [MASK_WIDTH-1:0] second_or;
  integer index;

  always @* begin
    second_or = {MASK_WIDTH{1'b0}};
    for (index = 0; index < DEPTH; index = index + 1) begin
      second_or = second_or | (entries[WIDTH*index +: MASK_WIDTH] & {MASK_WIDTH{second_select[index]}});
    end
  end

  assign head_descriptor = entries[WIDTH*read_pointer + MASK_WIDTH +: WIDTH - MASK_WIDTH];
  assign second_mask = second_or;
  assign count = count_q;

endmodule
