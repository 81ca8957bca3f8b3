// SEC-DED decode of a bucket slot

module lag_secded_decode (
  input  [19:0] slot,
  output [13:0] data,
  output        corrected,
  output        uncorrectable
);

  localparam [69:0] POSITIONS = {5'd19, 5'd18, 5'd17, 5'd15, 5'd14, 5'd13, 5'd12, 5'd11, 5'd10, 5'd9, 5'd7, 5'd6, 5'd5, 5'd3};

  wire [5:0] expected;

  lag_secded_encode u_encode (
    .data  (slot[13:0]),
    .check (expected)
  );

  // Form the syndrome and the overall parity
  wire [4:0] syndrome = expected[4:0] ^ slot[18:14];
  wire       odd = ^slot;

  // Flip the data bit that the syndrome names
  genvar index;
  generate
    for (index = 0; index < 14; index = index + 1) begin : g_flip
      assign data[index] = slot[index] ^ (odd & (syndrome == POSITIONS[5*index +: 5]));
    end
  endgenerate

  // Classify; a syndrome beyond position 19 with odd parity is three or more errors
  assign corrected = odd & (syndrome <= 5'd19);
  assign uncorrectable = odd ? (syndrome > 5'd19) : (syndrome != 5'd0);

endmodule
