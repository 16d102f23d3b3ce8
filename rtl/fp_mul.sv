// Binary32 multiplier with three register stages, one op a cycle, and the reciprocal seed.
// For the seed (op 1) the table entry becomes the multiplicand and 1.0 the multiplier, so the
// seed passes the product path exactly and takes its exponent flush from the same rounding stage.
module fp_mul #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 op,
  input  logic [31:0]          a,
  input  logic [31:0]          b,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          result
);

  // Operand classes
  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic       a_zero;
  logic       b_zero;
  logic       a_nan;
  logic       b_nan;
  logic       a_inf;
  logic       b_inf;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign a_nan = (a_exponent == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) & (b[22:0] != 23'd0);
  assign a_inf = (a_exponent == 8'hFF) & (a[22:0] == 23'd0);
  assign b_inf = (b_exponent == 8'hFF) & (b[22:0] == 23'd0);

  // Reciprocal seed
  logic [7:0] seed_fraction;

  recip_seed_table u_seed_table (
    .index   (a[22:16]),
    .fraction(seed_fraction)
  );

  // Operand selection
  // The exponent assumes a product below 2.0. Stage 3 corrects it from the rounded sum.
  logic [23:0]       multiplicand;
  logic [23:0]       multiplier;
  logic signed [9:0] exponent;
  logic              sign;
  logic              invalid;
  logic              infinite;
  logic              zero;

  always_comb begin
    if (op) begin
      multiplicand = {1'b1, seed_fraction, 15'd0};
      multiplier = 24'h80_0000;
      exponent = 10'sd253 - $signed({2'b00, a_exponent});
      sign = a[31];
      invalid = a_nan;
      infinite = a_zero;
      zero = a_inf;
    end else begin
      multiplicand = {1'b1, a[22:0]};
      multiplier = {1'b1, b[22:0]};
      exponent = $signed({2'b00, a_exponent}) + $signed({2'b00, b_exponent}) - 10'sd127;
      sign = a[31] ^ b[31];
      invalid = a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
      infinite = a_inf | b_inf;
      zero = a_zero | b_zero;
    end
  end

  // Stage 1: partial products and a fourth compression level
  logic [47:0] product_rows [4];
  logic [47:0] level4_sum;
  logic [47:0] level4_carry;

  fp_partial_products #(.WIDTH(48)) u_partial_products (
    .multiplicand(multiplicand),
    .multiplier  (multiplier),
    .rows        (product_rows)
  );

  fp_carry_save_adder #(.WIDTH(48)) u_level4 (
    .x    (product_rows[0]),
    .y    (product_rows[1]),
    .z    (product_rows[2]),
    .sum  (level4_sum),
    .carry(level4_carry)
  );

  logic                 stage1_valid;
  logic [TAG_WIDTH-1:0] stage1_tag;
  logic [47:0]          stage1_sum;
  logic [47:0]          stage1_carry;
  logic [47:0]          stage1_row;
  logic signed [9:0]    stage1_exponent;
  logic                 stage1_sign;
  logic                 stage1_invalid;
  logic                 stage1_infinite;
  logic                 stage1_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_tag <= in_tag;
    stage1_sum <= level4_sum;
    stage1_carry <= level4_carry;
    stage1_row <= product_rows[3];
    stage1_exponent <= exponent;
    stage1_sign <= sign;
    stage1_invalid <= invalid;
    stage1_infinite <= infinite;
    stage1_zero <= zero;
  end

  // Stage 2: last compression and carry-propagate add
  logic [47:0] final_sum;
  logic [47:0] final_carry;
  logic [47:0] product;

  fp_carry_save_adder #(.WIDTH(48)) u_level5 (
    .x    (stage1_sum),
    .y    (stage1_carry),
    .z    (stage1_row),
    .sum  (final_sum),
    .carry(final_carry)
  );

  fp_prefix_adder #(.WIDTH(48)) u_product_adder (
    .x           (final_sum),
    .y           (final_carry),
    .sum         (product),
    .sum_plus_one()
  );

  logic                 stage2_valid;
  logic [TAG_WIDTH-1:0] stage2_tag;
  logic [25:0]          stage2_product;
  logic                 stage2_sticky;
  logic signed [9:0]    stage2_exponent;
  logic                 stage2_sign;
  logic                 stage2_invalid;
  logic                 stage2_infinite;
  logic                 stage2_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_tag <= stage1_tag;
    stage2_product <= product[47:22];
    stage2_sticky <= product[21:0] != 22'd0;
    stage2_exponent <= stage1_exponent;
    stage2_sign <= stage1_sign;
    stage2_invalid <= stage1_invalid;
    stage2_infinite <= stage1_infinite;
    stage2_zero <= stage1_zero;
  end

  // Stage 3: round, normalize and pack
  // We round before normalizing. The increment goes in at bit 1 for a product at or above 2.0
  // and at bit 0 below it, so the leading one of the rounded sum sits at bit 25, 24 or 23.
  logic              high;
  logic              round_bit;
  logic              sticky;
  logic              round_up;
  logic [25:0]       increment;
  logic [25:0]       rounded;
  logic [22:0]       fraction;
  logic signed [9:0] biased_exponent;
  logic              underflow;
  logic              overflow;
  logic [31:0]       packed_result;

  assign high = stage2_product[25];
  assign round_bit = high ? stage2_product[1] : stage2_product[0];
  assign sticky = stage2_sticky | (high & stage2_product[0]);
  assign round_up = round_bit & (sticky | (high ? stage2_product[2] : stage2_product[1]));
  assign increment = {24'd0, high & round_up, ~high & round_up};

  fp_prefix_adder #(.WIDTH(26)) u_round_adder (
    .x           ({1'b0, stage2_product[25:1]}),
    .y           (increment),
    .sum         (rounded),
    .sum_plus_one()
  );

  assign fraction = (rounded[25] | rounded[24]) ? rounded[23:1] : rounded[22:0];

  // Exponent candidates
  // The exponent and its range checks are formed for each possible carry beside the rounding
  // adder, which then only selects among them.
  logic signed [9:0] exponent_candidates [3];
  logic [2:0]        candidate_underflow;
  logic [2:0]        candidate_overflow;
  logic [1:0]        carry_index;

  for (genvar k = 0; k < 3; k++) begin : g_exponent
    assign exponent_candidates[k] = stage2_exponent + 10'(k);
    assign candidate_underflow[k] = exponent_candidates[k] <= 10'sd0;
    assign candidate_overflow[k] = exponent_candidates[k] >= 10'sd255;
  end

  assign carry_index = rounded[25] ? 2'd2 : {1'b0, rounded[24]};
  assign biased_exponent = exponent_candidates[carry_index];
  assign underflow = candidate_underflow[carry_index];
  assign overflow = candidate_overflow[carry_index];

  always_comb begin
    if (stage2_invalid) begin
      packed_result = 32'h7FC0_0000;
    end else if (stage2_infinite) begin
      packed_result = {stage2_sign, 31'h7F80_0000};
    end else if (stage2_zero || underflow) begin
      packed_result = {stage2_sign, 31'd0};
    end else if (overflow) begin
      packed_result = {stage2_sign, 31'h7F80_0000};
    end else begin
      packed_result = {stage2_sign, biased_exponent[7:0], fraction};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= stage2_tag;
    result <= packed_result;
  end

endmodule
