// Table position to index and fraction. Below zero gives index 0 and fraction 0, at or above 255
// gives index 254 and fraction 1.0, both counted as a clamp. Otherwise the fraction is exact.

module wind_index (
  input  logic [31:0] position,
  output logic        nan,
  output logic        clamp,
  output logic [7:0]  index,
  output logic [31:0] fraction
);

  logic [7:0]  exponent;
  logic        zero;
  logic        below;
  logic        above;
  logic        whole;
  logic [2:0]  shift;
  logic [30:0] aligned;
  logic [22:0] tail;
  logic [4:0]  leading;
  logic [22:0] normalized;

  assign exponent = position[30:23];
  assign zero = exponent == 8'd0;
  assign nan = (exponent == 8'hFF) && (position[22:0] != 23'd0);
  assign below = position[31] && !zero && !nan;
  assign above = !position[31] && !nan && (position[30:0] >= 31'h437F0000);
  assign clamp = below || above;

  // Integer part and the bits below the binary point, for 1 <= position < 255
  assign whole = exponent >= 8'd127;
  assign shift = exponent[2:0] + 3'd1;
  assign aligned = {7'd0, 1'b1, position[22:0]} << shift;
  assign tail = aligned[22:0];

  always_comb begin
    leading = 5'd23;
    for (int b = 0; b < 23; b++) begin
      if (tail[b]) begin
        leading = 5'(22 - b);
      end
    end
  end

  assign normalized = tail << (leading + 5'd1);

  always_comb begin
    if (below) begin
      index = 8'd0;
      fraction = 32'd0;
    end else if (above) begin
      index = 8'd254;
      fraction = 32'h3F800000;
    end else if (!whole) begin
      index = 8'd0;
      fraction = zero ? 32'd0 : position;
    end else if (tail == 23'd0) begin
      index = aligned[30:23];
      fraction = 32'd0;
    end else begin
      index = aligned[30:23];
      fraction = {1'b0, 8'(8'd126 - {3'd0, leading}), normalized};
    end
  end

endmodule
