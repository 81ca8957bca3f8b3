// Bucket scaling multiply

module lag_scale_multiply (
  input         clk,
  input  [31:0] hash,
  input  [10:0] size,
  input  [10:0] base,
  output [11:0] bucket
);

  localparam WIDTH = 44;
  localparam ROWS = 12;

  wire [WIDTH*ROWS-1:0] rows;

  // Form the partial-product array of hash x size, with base as a twelfth row
  // at weight 2^32, so that one carry-propagate add gives the bucket. The array
  // is reduced column by column with full and half adders, as described in the
  // reference thesis on hardware arithmetic operators, section 1.9
  // (partial-product arrays).
  genvar row;
  generate
    for (row = 0; row < 11; row = row + 1) begin : g_row
      assign rows[WIDTH*row +: WIDTH] = {12'b0, hash & {32{size[row]}}} << row;
    end
  endgenerate

  assign rows[WIDTH*11 +: WIDTH] = {1'b0, base, 32'b0};

  // Reduce twelve rows to eight
  wire [WIDTH-1:0] sum_1a;
  wire [WIDTH-1:0] carry_1a;
  wire [WIDTH-1:0] sum_1b;
  wire [WIDTH-1:0] carry_1b;
  wire [WIDTH-1:0] sum_1c;
  wire [WIDTH-1:0] carry_1c;
  wire [WIDTH-1:0] sum_1d;
  wire [WIDTH-1:0] carry_1d;

  lag_carry_save_adder #(.WIDTH(WIDTH)) u_level1a (
    .a     (rows[WIDTH*0 +: WIDTH]),
    .b     (rows[WIDTH*1 +: WIDTH]),
    .c     (rows[WIDTH*2 +: WIDTH]),
    .sum   (sum_1a),
    .carry (carry_1a)
  );

  lag_carry_save_adder #(.WIDTH(WIDTH)) u_level1b (
    .a     (rows[WIDTH*3 +: WIDTH]),
    .b     (rows[WIDTH*4 +: WIDTH]),
    .c     (rows[WIDTH*5 +: WIDTH]),
    .sum   (sum_1b),
    .carry (carry_1b)
  );

  lag_carry_save_adder #(.WIDTH(WIDTH)) u_level1c (
    .a     (rows[WIDTH*6 +: WIDTH]),
    .b     (rows[WIDTH*7 +: WIDTH]),
    .c     (rows[WIDTH*8 +: WIDTH]),
    .sum   (sum_1c),
    .carry (carry_1c)
  );

  lag_carry_save_adder #(.WIDTH(WIDTH)) u_level1d (
    .a     (rows[WIDTH*9 +: WIDTH]),
    .b     (rows[WIDTH*10 +: WIDTH]),
    .c     (rows[WIDTH*11 +: WIDTH]),
    .sum   (sum_1d),
    .carry (carry_1d)
  );

  // Reduce eight rows to six
  wire [WIDTH-1:0] sum_2a;
  wire [WIDTH-1:0] carry_2a;
  wire [WIDTH-1:0] sum_2b;
  wire [WIDTH-1:0] carry_2b;

  lag_carry_save_adder #(.WIDTH(WIDTH)) u_level2a (
    .a     (sum_1a),
    .b     (carry_1a),
    .c     (sum_1b),
    .sum   (sum_2a),
    .carry (carry_2a)
  );

  lag_carry_save_adder #(.WIDTH(WIDTH)) u_level2b (
    .a     (carry_1b),
    .b     (sum_1c),
    .c     (carry_1c),
    .sum   (sum_2b),
    .carry (carry_2b)
  );

  // Reduce six rows to four
  wire [WIDTH-1:0] sum_3a;
  wire [WIDTH-1:0] carry_3a;
  wire [WIDTH-1:0] sum_3b;
  wire [WIDTH-1:0] carry_3b;

  lag_carry_save_adder #(.WIDTH(WIDTH)) u_level3a (
    .a     (sum_2a),
    .b     (carry_2a),
    .c     (sum_2b),
    .sum   (sum_3a),
    .carry (carry_3a)
  );

  lag_carry_save_adder #(.WIDTH(WIDTH)) u_level3b (
    .a     (carry_2b),
    .b     (sum_1d),
    .c     (carry_1d),
    .sum   (sum_3b),
    .carry (carry_3b)
  );

  // Reduce four rows to three
  wire [WIDTH-1:0] sum_4;
  wire [WIDTH-1:0] carry_4;

  lag_carry_save_adder #(.WIDTH(WIDTH)) u_level4 (
    .a     (sum_3a),
    .b     (carry_3a),
    .c     (sum_3b),
    .sum   (sum_4),
    .carry (carry_4)
  );

  // Reduce three rows to two
  wire [WIDTH-1:0] sum_5;
  wire [WIDTH-1:0] carry_5;

  lag_carry_save_adder #(.WIDTH(WIDTH)) u_level5 (
    .a     (sum_4),
    .b     (carry_4),
    .c     (carry_3b),
    .sum   (sum_5),
    .carry (carry_5)
  );

  reg [WIDTH-1:0] sum_q;
  reg [WIDTH-1:0] carry_q;

  always @(posedge clk) begin
    sum_q <= sum_5;
    carry_q <= carry_5;
  end

  // Add the two rows; the bucket is the part above 2^32
  wire [WIDTH-1:0] total = sum_q + carry_q;

  assign bucket = total[WIDTH-1:32];

endmodule
