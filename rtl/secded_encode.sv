// Check bits of the (30,24) SEC-DED accumulator code
module secded_encode (
  input  logic [23:0] data,
  output logic [5:0]  check
);

  // Hsiao columns: twenty of weight three, four of weight five
  assign check[0] = data[0] ^ data[1] ^ data[2] ^ data[3] ^ data[4] ^ data[5] ^ data[6] ^ data[7] ^ data[8] ^ data[9] ^ data[21] ^ data[22] ^ data[23];
  assign check[1] = data[0] ^ data[1] ^ data[2] ^ data[3] ^ data[10] ^ data[11] ^ data[12] ^ data[13] ^ data[14] ^ data[15] ^ data[20] ^ data[22] ^ data[23];
  assign check[2] = data[0] ^ data[4] ^ data[5] ^ data[6] ^ data[10] ^ data[11] ^ data[12] ^ data[16] ^ data[17] ^ data[18] ^ data[20] ^ data[21] ^ data[23];
  assign check[3] = data[1] ^ data[4] ^ data[7] ^ data[8] ^ data[10] ^ data[13] ^ data[14] ^ data[16] ^ data[17] ^ data[19] ^ data[20] ^ data[21] ^ data[22];
  assign check[4] = data[2] ^ data[5] ^ data[7] ^ data[9] ^ data[11] ^ data[13] ^ data[15] ^ data[16] ^ data[18] ^ data[19] ^ data[20] ^ data[21] ^ data[22] ^ data[23];
  assign check[5] = data[3] ^ data[6] ^ data[8] ^ data[9] ^ data[12] ^ data[14] ^ data[15] ^ data[17] ^ data[18] ^ data[19] ^ data[20] ^ data[21] ^ data[22] ^ data[23];

endmodule
