// SEC-DED check bits of a bucket slot

module lag_secded_encode (
  input  [13:0] data,
  output [5:0]  check
);

  // Give data bits 0 to 13 the positions 3, 5, 6, 7, 9 to 15 and 17 to 19
  assign check[0] = data[0] ^ data[1] ^ data[3] ^ data[4] ^ data[6] ^ data[8] ^ data[10] ^ data[11] ^ data[13];
  assign check[1] = data[0] ^ data[2] ^ data[3] ^ data[5] ^ data[6] ^ data[9] ^ data[10] ^ data[12] ^ data[13];
  assign check[2] = data[1] ^ data[2] ^ data[3] ^ data[7] ^ data[8] ^ data[9] ^ data[10];
  assign check[3] = data[4] ^ data[5] ^ data[6] ^ data[7] ^ data[8] ^ data[9] ^ data[10];
  assign check[4] = data[11] ^ data[12] ^ data[13];

  // Make the parity of the whole slot even
  assign check[5] = (^data) ^ (^check[4:0]);

endmodule
