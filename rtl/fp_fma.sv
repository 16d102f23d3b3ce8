// Fused multiply-add a*b + c in binary32 with one rounding, five register stages, one op a cycle.
// The product stays in carry-save form while the addend is shifted into a 74-bit window, with
// the product at the bottom and the addend starting two bits above it. A compound adder gives
// the exact sum magnitude, which is counted, normalized and rounded to nearest even.
module fp_fma #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          a,
  input  logic [31:0]          b,
  input  logic [31:0]          c,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          result
);

  localparam int WINDOW = 74;

  // Operand classes
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [7:0]  c_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [23:0] c_significand;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign c_exponent = c[30:23];
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign c_zero = c_exponent == 8'd0;
  assign a_nan = (a_exponent == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) & (b[22:0] != 23'd0);
  assign c_nan = (c_exponent == 8'hFF) & (c[22:0] != 23'd0);
  assign a_inf = (a_exponent == 8'hFF) & (a[22:0] == 23'd0);
  assign b_inf = (b_exponent == 8'hFF) & (b[22:0] == 23'd0);
  assign c_inf = (c_exponent == 8'hFF) & (c[22:0] == 23'd0);
  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign c_significand = c_zero ? 24'd0 : {1'b1, c[22:0]};

  // Special results
  logic product_sign;
  logic subtract;
  logic product_inf;
  logic invalid;
  logic infinite;
  logic infinity_sign;

  assign product_sign = a[31] ^ b[31];
  assign subtract = product_sign ^ c[31];
  assign product_inf = a_inf | b_inf;
  assign invalid = a_nan | b_nan | c_nan | (product_inf & (a_zero | b_zero)) | (product_inf & c_inf & subtract);
  assign infinite = product_inf | c_inf;
  assign infinity_sign = product_inf ? product_sign : c[31];

  // Exponents and alignment
  // A leading one at the window top has the biased exponent top_exponent. The addend shift
  // is clamped at 0 when the addend dominates, which leaves the product below a quarter ulp.
  logic signed [9:0] product_exponent;
  logic signed [9:0] exponent_difference;
  logic              addend_dominant;
  logic signed [9:0] top_exponent;
  logic [6:0]        align_shift;

  assign product_exponent = $signed({2'b00, a_exponent}) + $signed({2'b00, b_exponent}) - 10'sd100;
  assign exponent_difference = product_exponent - $signed({2'b00, c_exponent});
  assign addend_dominant = ~c_zero & (a_zero | b_zero | (exponent_difference <= 10'sd0));
  assign top_exponent = addend_dominant ? $signed({2'b00, c_exponent}) : product_exponent;

  always_comb begin
    if (addend_dominant) begin
      align_shift = 7'd0;
    end else if (exponent_difference >= 10'sd74) begin
      align_shift = 7'd74;
    end else begin
      align_shift = exponent_difference[6:0];
    end
  end

  // Stage 1: partial products and a fourth compression level
  logic [WINDOW:0] product_rows [4];
  logic [WINDOW:0] level4_sum;
  logic [WINDOW:0] level4_carry;

  fp_partial_products #(.WIDTH(WINDOW + 1)) u_partial_products (
    .multiplicand(a_significand),
    .multiplier  (b_significand),
    .rows        (product_rows)
  );

  fp_carry_save_adder #(.WIDTH(WINDOW + 1)) u_level4 (
    .x    (product_rows[0]),
    .y    (product_rows[1]),
    .z    (product_rows[2]),
    .sum  (level4_sum),
    .carry(level4_carry)
  );

  logic                 stage1_valid;
  logic [TAG_WIDTH-1:0] stage1_tag;
  logic [WINDOW:0]      stage1_sum;
  logic [WINDOW:0]      stage1_carry;
  logic [WINDOW:0]      stage1_row;
  logic [23:0]          stage1_addend;
  logic [6:0]           stage1_shift;
  logic signed [9:0]    stage1_exponent;
  logic                 stage1_sign;
  logic                 stage1_subtract;
  logic                 stage1_invalid;
  logic                 stage1_infinite;
  logic                 stage1_infinity_sign;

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
    stage1_addend <= c_significand;
    stage1_shift <= align_shift;
    stage1_exponent <= top_exponent;
    stage1_sign <= product_sign;
    stage1_subtract <= subtract;
    stage1_invalid <= invalid;
    stage1_infinite <= infinite;
    stage1_infinity_sign <= infinity_sign;
  end

  // Addend alignment
  // The 24 bits below the window only feed the sticky bit.
  logic [WINDOW+23:0] aligned;
  logic               addend_sticky;
  logic [WINDOW:0]    addend_row;

  assign aligned = {stage1_addend, {WINDOW{1'b0}}} >> stage1_shift;
  assign addend_sticky = aligned[23:0] != 24'd0;
  assign addend_row = {1'b0, aligned[WINDOW+23:24]} ^ {(WINDOW + 1){stage1_subtract}};

  // Stage 2: compression with the addend
  logic [WINDOW:0] level5_sum;
  logic [WINDOW:0] level5_carry;
  logic [WINDOW:0] final_sum;
  logic [WINDOW:0] final_carry;

  fp_carry_save_adder #(.WIDTH(WINDOW + 1)) u_level5 (
    .x    (stage1_sum),
    .y    (stage1_carry),
    .z    (stage1_row),
    .sum  (level5_sum),
    .carry(level5_carry)
  );

  fp_carry_save_adder #(.WIDTH(WINDOW + 1)) u_level6 (
    .x    (level5_sum),
    .y    (level5_carry),
    .z    (addend_row),
    .sum  (final_sum),
    .carry(final_carry)
  );

  logic                 stage2_valid;
  logic [TAG_WIDTH-1:0] stage2_tag;
  logic [WINDOW:0]      stage2_sum;
  logic [WINDOW:0]      stage2_carry;
  logic                 stage2_sticky;
  logic signed [9:0]    stage2_exponent;
  logic                 stage2_sign;
  logic                 stage2_subtract;
  logic                 stage2_invalid;
  logic                 stage2_infinite;
  logic                 stage2_infinity_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_tag <= stage1_tag;
    stage2_sum <= final_sum;
    stage2_carry <= final_carry;
    stage2_sticky <= addend_sticky;
    stage2_exponent <= stage1_exponent;
    stage2_sign <= stage1_sign;
    stage2_subtract <= stage1_subtract;
    stage2_invalid <= stage1_invalid;
    stage2_infinite <= stage1_infinite;
    stage2_infinity_sign <= stage1_infinity_sign;
  end

  // Stage 3: compound add
  // A subtraction adds the inverted addend, so total is P - A - 1 and needs the +1 unless
  // sticky addend bits were cut off. A negative total gives the magnitude as its complement.
  logic [WINDOW:0]    total;
  logic [WINDOW:0]    total_plus_one;
  logic               negative;
  logic [WINDOW-1:0]  magnitude;

  fp_prefix_adder #(.WIDTH(WINDOW + 1)) u_adder (
    .x           (stage2_sum),
    .y           (stage2_carry),
    .sum         (total),
    .sum_plus_one(total_plus_one)
  );

  assign negative = stage2_subtract & total[WINDOW];

  always_comb begin
    if (negative) begin
      magnitude = ~total[WINDOW-1:0];
    end else if (stage2_subtract & ~stage2_sticky) begin
      magnitude = total_plus_one[WINDOW-1:0];
    end else begin
      magnitude = total[WINDOW-1:0];
    end
  end

  logic                 stage3_valid;
  logic [TAG_WIDTH-1:0] stage3_tag;
  logic [WINDOW-1:0]    stage3_magnitude;
  logic                 stage3_sticky;
  logic signed [9:0]    stage3_exponent;
  logic                 stage3_sign;
  logic                 stage3_zero_sign;
  logic                 stage3_invalid;
  logic                 stage3_infinite;
  logic                 stage3_infinity_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_tag <= stage2_tag;
    stage3_magnitude <= magnitude;
    stage3_sticky <= stage2_sticky;
    stage3_exponent <= stage2_exponent;
    stage3_sign <= stage2_sign ^ negative;
    stage3_zero_sign <= stage2_sign & ~stage2_subtract;
    stage3_invalid <= stage2_invalid;
    stage3_infinite <= stage2_infinite;
    stage3_infinity_sign <= stage2_infinity_sign;
  end

  // Stage 4: normalize
  logic [6:0]        leading_zeros;
  logic [WINDOW-1:0] normalized;

  fp_leading_zeros #(.WIDTH(WINDOW)) u_leading_zeros (
    .value(stage3_magnitude),
    .count(leading_zeros)
  );

  assign normalized = stage3_magnitude << leading_zeros;

  logic                 stage4_valid;
  logic [TAG_WIDTH-1:0] stage4_tag;
  logic [24:0]          stage4_significand;
  logic                 stage4_sticky;
  logic signed [9:0]    stage4_exponent;
  logic                 stage4_sign;
  logic                 stage4_zero_sign;
  logic                 stage4_invalid;
  logic                 stage4_infinite;
  logic                 stage4_infinity_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_tag <= stage3_tag;
    stage4_significand <= normalized[WINDOW-1:WINDOW-25];
    stage4_sticky <= stage3_sticky | (normalized[WINDOW-26:0] != '0);
    stage4_exponent <= stage3_exponent - $signed({3'b000, leading_zeros});
    stage4_sign <= stage3_sign;
    stage4_zero_sign <= stage3_zero_sign;
    stage4_invalid <= stage3_invalid;
    stage4_infinite <= stage3_infinite;
    stage4_infinity_sign <= stage3_infinity_sign;
  end

  // Stage 5: round and pack
  // A zero magnitude is the only case without a leading one after normalizing.
  logic              round_up;
  logic [24:0]       incremented;
  logic [24:0]       rounded;
  logic signed [9:0] biased_exponent;
  logic              underflow;
  logic              overflow;
  logic [31:0]       packed_result;

  assign round_up = stage4_significand[0] & (stage4_sticky | stage4_significand[1]);

  fp_prefix_adder #(.WIDTH(25)) u_round_adder (
    .x           ({1'b0, stage4_significand[24:1]}),
    .y           (25'd0),
    .sum         (),
    .sum_plus_one(incremented)
  );

  assign rounded = round_up ? incremented : {1'b0, stage4_significand[24:1]};

  // Exponent candidates
  // The exponent and its range checks are formed for both carries beside the rounding
  // incrementer, which then only selects between them.
  logic signed [9:0] exponent_candidates [2];
  logic [1:0]        candidate_underflow;
  logic [1:0]        candidate_overflow;

  for (genvar k = 0; k < 2; k++) begin : g_exponent
    assign exponent_candidates[k] = stage4_exponent + 10'(k);
    assign candidate_underflow[k] = exponent_candidates[k] <= 10'sd0;
    assign candidate_overflow[k] = exponent_candidates[k] >= 10'sd255;
  end

  assign biased_exponent = exponent_candidates[rounded[24]];
  assign underflow = candidate_underflow[rounded[24]];
  assign overflow = candidate_overflow[rounded[24]];

  always_comb begin
    if (stage4_invalid) begin
      packed_result = 32'h7FC0_0000;
    end else if (stage4_infinite) begin
      packed_result = {stage4_infinity_sign, 31'h7F80_0000};
    end else if (!stage4_significand[24]) begin
      packed_result = {stage4_zero_sign, 31'd0};
    end else if (underflow) begin
      packed_result = {stage4_sign, 31'd0};
    end else if (overflow) begin
      packed_result = {stage4_sign, 31'h7F80_0000};
    end else begin
      packed_result = {stage4_sign, biased_exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= stage4_tag;
    result <= packed_result;
  end

endmodule
