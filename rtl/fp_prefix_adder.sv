// Kogge-Stone adder giving x + y and x + y + 1 from the same prefix tree, both modulo 2^WIDTH
module fp_prefix_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;

  assign half_sum = x ^ y;

  // Group generate and propagate over bits i down to i - 2^k + 1
  for (genvar k = 0; k <= LEVELS; k++) begin : g_level
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;

    if (k == 0) begin : g_bit
      assign generate_bits = x & y;
      assign propagate_bits = half_sum;
    end else begin : g_merge
      localparam int SPAN = 1 << (k - 1);

      for (genvar i = 0; i < WIDTH; i++) begin : g_node
        if (i < SPAN) begin : g_pass
          assign generate_bits[i] = g_level[k-1].generate_bits[i];
          assign propagate_bits[i] = g_level[k-1].propagate_bits[i];
        end else begin : g_combine
          assign generate_bits[i] = g_level[k-1].generate_bits[i] | (g_level[k-1].propagate_bits[i] & g_level[k-1].generate_bits[i-SPAN]);
          assign propagate_bits[i] = g_level[k-1].propagate_bits[i] & g_level[k-1].propagate_bits[i-SPAN];
        end
      end
    end
  end

  // Carries into each bit without and with a carry-in
  logic [WIDTH-1:0] carry;
  logic [WIDTH-1:0] carry_plus_one;

  assign carry = {g_level[LEVELS].generate_bits[WIDTH-2:0], 1'b0};
  assign carry_plus_one = {g_level[LEVELS].generate_bits[WIDTH-2:0] | g_level[LEVELS].propagate_bits[WIDTH-2:0], 1'b1};
  assign sum = half_sum ^ carry;
  assign sum_plus_one = half_sum ^ carry_plus_one;

endmodule
