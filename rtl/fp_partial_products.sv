// Radix-4 Booth product of two 24-bit significands, reduced to four carry-save rows.
// The rows add up to the product modulo 2^WIDTH, so a wider WIDTH lets the caller fold
// a two's complement addend into the same sum. Three levels of 3:2 compression follow
// the thirteen partial products.
module fp_partial_products #(
  parameter int WIDTH = 48
) (
  input  logic [23:0]      multiplicand,
  input  logic [23:0]      multiplier,
  output logic [WIDTH-1:0] rows [4]
);

  // Each signed row carries ~sign with a 1 above it instead of a full sign extension.
  // The constant ones above bit 49 complete that correction for rows wider than 50 bits.
  localparam logic [WIDTH-1:0] SIGN_EXTENSION = {WIDTH{1'b1}} << 50;

  logic [24:0]      extended;
  logic [11:0]      negative;
  logic [25:0]      body [12];
  logic [WIDTH-1:0] booth_rows [13];
  logic [WIDTH-1:0] level1_rows [9];
  logic [WIDTH-1:0] level2_rows [6];

  assign extended = {multiplier, 1'b0};

  // Booth digits
  for (genvar j = 0; j < 12; j++) begin : g_digit
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic [24:0] selected;

    assign triplet = extended[2*j+2:2*j];
    assign negative[j] = triplet[2];
    assign one = triplet[1] ^ triplet[0];
    assign two = (triplet == 3'b011) | (triplet == 3'b100);
    assign selected = ({25{one}} & {1'b0, multiplicand}) | ({25{two}} & {multiplicand, 1'b0});
    assign body[j] = {negative[j], selected ^ {25{negative[j]}}};
  end

  // Partial product rows
  assign booth_rows[0] = WIDTH'({~negative[0], negative[0], negative[0], body[0]});

  for (genvar j = 1; j < 12; j++) begin : g_row
    assign booth_rows[j] = WIDTH'({1'b1, ~negative[j], body[j], 1'b0, negative[j-1]}) << (2 * j - 2);
  end

  assign booth_rows[12] = SIGN_EXTENSION | (WIDTH'({multiplicand & {24{multiplier[23]}}, 1'b0, negative[11]}) << 22);

  // Compression 13 to 9
  for (genvar g = 0; g < 4; g++) begin : g_level1
    fp_carry_save_adder #(.WIDTH(WIDTH)) u_csa (
      .x    (booth_rows[3*g]),
      .y    (booth_rows[3*g+1]),
      .z    (booth_rows[3*g+2]),
      .sum  (level1_rows[2*g]),
      .carry(level1_rows[2*g+1])
    );
  end

  assign level1_rows[8] = booth_rows[12];

  // Compression 9 to 6
  for (genvar g = 0; g < 3; g++) begin : g_level2
    fp_carry_save_adder #(.WIDTH(WIDTH)) u_csa (
      .x    (level1_rows[3*g]),
      .y    (level1_rows[3*g+1]),
      .z    (level1_rows[3*g+2]),
      .sum  (level2_rows[2*g]),
      .carry(level2_rows[2*g+1])
    );
  end

  // Compression 6 to 4
  for (genvar g = 0; g < 2; g++) begin : g_level3
    fp_carry_save_adder #(.WIDTH(WIDTH)) u_csa (
      .x    (level2_rows[3*g]),
      .y    (level2_rows[3*g+1]),
      .z    (level2_rows[3*g+2]),
      .sum  (rows[2*g]),
      .carry(rows[2*g+1])
    );
  end

endmodule
