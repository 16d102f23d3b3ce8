// Operand stage: every port takes the register-file word, a bypass from either unit's output
// register, the scratch or sample word, an immediate or 1.0, chosen by a one-hot select that was
// registered at issue, and loads the operand register that feeds the unit. A result write reads
// its four values through the same ports and presents them on the result port instead.

module fit_operand
  import fit_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Issue registers
  input  logic                fma_issue,
  input  logic                mul_issue,
  input  logic                mul_seed,
  input  logic                result_issue,
  input  logic [SELECTS-1:0]  port_select [5],
  input  logic                fma_negate_a,
  input  logic                fma_negate_c,
  input  immediate_t          fma_imm,
  input  logic signed [4:0]   fma_integer,
  input  logic                fma_parity,
  input  immediate_t          mul_imm,
  input  logic signed [4:0]   mul_integer,
  input  logic                mul_parity,
  input  tag_t                fma_tag,
  input  tag_t                mul_tag,
  input  logic [5:0]          result_gate,

  // Operand words
  input  logic [31:0]         read_data [5],
  input  logic [31:0]         scratch_data,
  input  logic [31:0]         sample_data,
  input  logic [31:0]         fma_result,
  input  logic [31:0]         mul_result,
  input  logic [31:0]         scale,
  input  logic [31:0]         offset,
  input  logic [31:0]         base [2],
  input  logic [31:0]         t0,
  input  logic [31:0]         t1,
  input  logic [31:0]         fraction,

  // Unit inputs
  output logic                fma_valid,
  output logic [31:0]         fma_a,
  output logic [31:0]         fma_b,
  output logic [31:0]         fma_c,
  output tag_t                fma_in_tag,
  output logic                mul_valid,
  output logic                mul_op,
  output logic [31:0]         mul_a,
  output logic [31:0]         mul_b,
  output tag_t                mul_in_tag,

  // Result port
  output logic                rs_valid,
  output logic [5:0]          rs_gate,
  output logic [31:0]         rs_wind,
  output logic [31:0]         rs_center,
  output logic [31:0]         rs_width,
  output logic [31:0]         rs_amp
);

  // Small integers (-15..15) as binary32
  function automatic logic [31:0] integer_float(input logic signed [4:0] value);
    logic [3:0] magnitude;
    logic [2:0] top;

    magnitude = value[4] ? 4'(-value) : value[3:0];
    top = 3'd0;
    for (int b = 0; b < 4; b++) begin
      if (magnitude[b]) begin
        top = 3'(b);
      end
    end
    if (magnitude == 4'd0) begin
      integer_float = 32'd0;
    end else begin
      integer_float = {value[4], 8'(8'd127 + {5'd0, top}), 23'(({19'd0, magnitude} << (5'd23 - {2'd0, top})) & 23'h7FFFFF)};
    end
  endfunction

  function automatic logic [31:0] immediate(input immediate_t code, input logic signed [4:0] value, input logic parity,
                                            input logic [31:0] scale_word, input logic [31:0] offset_word,
                                            input logic [31:0] base0, input logic [31:0] base1, input logic [31:0] t0_word,
                                            input logic [31:0] t1_word, input logic [31:0] fraction_word);
    case (code)
      IMM_HALF:          immediate = 32'h3F000000;
      IMM_MINUS_QUARTER: immediate = 32'hBE800000;
      IMM_MINUS_TWO:     immediate = 32'hC0000000;
      IMM_TWO:           immediate = 32'h40000000;
      IMM_QUARTER:       immediate = 32'h3E800000;
      IMM_MINUS_HALF:    immediate = 32'hBF000000;
      IMM_THREE_HALVES:  immediate = 32'h3FC00000;
      IMM_SCALE:         immediate = scale_word;
      IMM_OFFSET:        immediate = offset_word;
      IMM_BASE:          immediate = parity ? base1 : base0;
      IMM_T0:            immediate = t0_word;
      IMM_T1:            immediate = t1_word;
      IMM_FRACTION:      immediate = fraction_word;
      IMM_NAN:           immediate = 32'h7FC00000;
      default:           immediate = integer_float(value);
    endcase
  endfunction

  logic [31:0] fma_immediate;
  logic [31:0] mul_immediate;
  logic [31:0] operand [5];

  assign fma_immediate = immediate(fma_imm, fma_integer, fma_parity, scale, offset, base[0], base[1], t0, t1, fraction);
  assign mul_immediate = immediate(mul_imm, mul_integer, mul_parity, scale, offset, base[0], base[1], t0, t1, fraction);

  // Port selects
  for (genvar p = 0; p < 5; p++) begin : g_port
    logic [31:0] immediate_word;

    assign immediate_word = (p < 3) ? fma_immediate : mul_immediate;

    always_comb begin
      operand[p] = ({32{port_select[p][SEL_REG]}} & read_data[p]) |
                   ({32{port_select[p][SEL_FMA]}} & fma_result) |
                   ({32{port_select[p][SEL_MUL]}} & mul_result) |
                   ({32{port_select[p][SEL_SCRATCH]}} & scratch_data) |
                   ({32{port_select[p][SEL_SAMPLE]}} & sample_data) |
                   ({32{port_select[p][SEL_IMM]}} & immediate_word) |
                   ({32{port_select[p][SEL_ONE]}} & 32'h3F800000);
    end
  end

  // Operand registers, the negation flips only the sign bit
  always_ff @(posedge clk) begin
    fma_a <= {operand[0][31] ^ fma_negate_a, operand[0][30:0]};
    fma_b <= operand[1];
    fma_c <= {operand[2][31] ^ fma_negate_c, operand[2][30:0]};
    mul_a <= operand[3];
    mul_b <= operand[4];
    mul_op <= mul_seed;
    fma_in_tag <= fma_tag;
    mul_in_tag <= mul_tag;
    rs_gate <= result_gate;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fma_valid <= 1'b0;
      mul_valid <= 1'b0;
      rs_valid <= 1'b0;
    end else begin
      fma_valid <= fma_issue;
      mul_valid <= mul_issue;
      rs_valid <= result_issue;
    end
  end

  assign rs_center = fma_a;
  assign rs_width = fma_b;
  assign rs_amp = fma_c;
  assign rs_wind = mul_a;

endmodule
