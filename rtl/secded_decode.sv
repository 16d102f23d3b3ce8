// Corrects one flipped bit of a (30,24) codeword and flags two
module secded_decode (
  input  logic [29:0] code,
  output logic [23:0] data,
  output logic        single,
  output logic        double
);

  // Columns of the data bits, six bits each, bit 23 first
  localparam logic [143:0] COLUMNS = {
    6'b110111, 6'b111011, 6'b111101, 6'b111110, 6'b111000, 6'b110100,
    6'b101100, 6'b011100, 6'b110010, 6'b101010, 6'b011010, 6'b100110,
    6'b010110, 6'b001110, 6'b110001, 6'b101001, 6'b011001, 6'b100101,
    6'b010101, 6'b001101, 6'b100011, 6'b010011, 6'b001011, 6'b000111
  };

  logic [5:0] expected;
  logic [5:0] syndrome;
  logic       odd_weight;
  logic       unused_column;

  secded_encode u_encode (
    .data  (code[23:0]),
    .check (expected)
  );

  assign syndrome = expected ^ code[29:24];
  assign odd_weight = ^syndrome;

  // The two weight-five syndromes that match no column mean three or more flips
  assign unused_column = (syndrome == 6'b101111) || (syndrome == 6'b011111);

  assign double = (syndrome != 6'd0) && (!odd_weight || unused_column);
  assign single = (syndrome != 6'd0) && !double;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      data[i] = code[i] ^ (syndrome == COLUMNS[6 * i +: 6]);
    end
  end

endmodule
