// CRC-32 of the flow key

module lag_crc32 (
  input          clk,
  input  [127:0] key,
  output [31:0]  hash
);

  localparam [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam [31:0] ZERO_KEY_HASH = 32'hECBB4B55;

  // Compute the hash change that each key bit causes alone
  function [4095:0] key_bit_columns;
    input [31:0] polynomial;
    integer index;
    reg [31:0] column;
    begin
      column = polynomial;
      key_bit_columns[32*127 +: 32] = column;
      for (index = 126; index >= 0; index = index - 1) begin
        column = (column >> 1) ^ (column[0] ? polynomial : 32'h0);
        key_bit_columns[32*index +: 32] = column;
      end
    end
  endfunction

  localparam [4095:0] COLUMNS = key_bit_columns(POLYNOMIAL);

  wire [31:0] low_half;
  wire [31:0] high_half;
  reg  [31:0] low_half_q;
  reg  [31:0] high_half_q;

  // Split the XOR tree of every hash bit at the middle of the key
  genvar hash_bit;
  genvar key_bit;
  generate
    for (hash_bit = 0; hash_bit < 32; hash_bit = hash_bit + 1) begin : g_hash_bit
      wire [127:0] taps;
      for (key_bit = 0; key_bit < 128; key_bit = key_bit + 1) begin : g_tap
        assign taps[key_bit] = COLUMNS[32*key_bit + hash_bit];
      end
      assign low_half[hash_bit] = ^(key[63:0] & taps[63:0]);
      assign high_half[hash_bit] = ^(key[127:64] & taps[127:64]);
    end
  endgenerate

  always @(posedge clk) begin
    low_half_q <= low_half;
    high_half_q <= high_half;
  end

  // Add the initial value and final inversion, which give the all-zero key its hash
  assign hash = low_half_q ^ high_half_q ^ ZERO_KEY_HASH;

endmodule
