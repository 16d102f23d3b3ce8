// One fit context: the fixed operation sequence of a gate, issued in order, with its scoreboard.
// The sequence is a chain of phases (start, Gauss-Newton passes and solve, width, wind) whose
// pixel loops are software-pipelined, and the head operation is decoded one cycle ahead from the
// state it will have. A head is ready when its sources and destination have no write pending
// later than the bypass, and the sequencer's arbiter decides whether it issues.

module fit_context
  import fit_pkg::*;
#(
  parameter logic [1:0] INDEX = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Gate load
  input  logic        load,
  input  logic [5:0]  load_gate,
  input  logic [3:0]  load_peak,
  input  logic        load_reference,
  input  logic        load_error,
  input  logic        load_parity,

  // Head completion
  input  logic        issue,
  input  logic        pass,

  // Unit results for this context
  input  logic        fma_done,
  input  tag_t        fma_tag,
  input  logic        fma_invalid,
  input  logic        fma_stop,
  input  logic        mul_done,
  input  tag_t        mul_tag,
  input  logic        mul_invalid,
  input  logic        mul_stop,

  // Wind mapping state
  input  logic [1:0]  reference_done,
  input  logic [1:0]  reference_valid,
  input  logic        words_ready,
  input  logic        words_nan,

  // Head and its operand selects
  output op_t         head,
  output logic        ready,
  output logic [SELECTS-1:0] select [5],
  output logic [15:0] read_select [5],
  output logic [15:0] scratch_select,
  output logic [15:0] sample_select,
  output tag_t        tag,

  // Status
  output logic        idle,
  output logic        quiet,
  output logic        bulk,
  output logic        entered,
  output logic        wants_lock,
  output logic        releases_lock,
  output logic [5:0]  gate,
  output logic        parity,
  output logic        fit_invalid,
  output logic        reference_fail
);

  typedef enum logic [3:0] {
    PHASE_IDLE       = 4'd0,
    PHASE_START      = 4'd1,
    PHASE_DECIDE     = 4'd2,
    PHASE_PASS1      = 4'd3,
    PHASE_PASS2      = 4'd4,
    PHASE_SOLVE      = 4'd5,
    PHASE_END        = 4'd6,
    PHASE_DECIDE_END = 4'd7,
    PHASE_BASE       = 4'd8,
    PHASE_REFWAIT    = 4'd9,
    PHASE_WINDPOS    = 4'd10,
    PHASE_WINDWAIT   = 4'd11,
    PHASE_WINDTABLE  = 4'd12,
    PHASE_RESULT     = 4'd13
  } phase_t;

  typedef struct packed {
    phase_t     phase;
    logic [5:0] step;
    logic [4:0] loop;
    logic [2:0] set;
    result_t    result;
  } state_t;

  typedef struct packed {
    source_t    kind;
    logic [3:0] index;
    logic       negate;
  } operand_t;

  localparam int START_LAST = 25;
  localparam int SOLVE_LAST = 51;
  localparam int END_LAST = 5;
  localparam int PASS1_LAST_LOOP = 20;
  localparam int PASS2_LAST_LOOP = 16;
  localparam int ITERATIONS = 6;

  // Operand helpers
  function automatic operand_t r(input int n);
    r = '{kind: SRC_REG, index: 4'(n), negate: 1'b0};
  endfunction

  function automatic operand_t nr(input int n);
    nr = '{kind: SRC_REG, index: 4'(n), negate: 1'b1};
  endfunction

  function automatic operand_t imm();
    imm = '{kind: SRC_IMM, index: 4'd0, negate: 1'b0};
  endfunction

  function automatic operand_t one();
    one = '{kind: SRC_ONE, index: 4'd0, negate: 1'b0};
  endfunction

  function automatic operand_t neg_one();
    neg_one = '{kind: SRC_ONE, index: 4'd0, negate: 1'b1};
  endfunction

  function automatic operand_t zero();
    zero = '{kind: SRC_ZERO, index: 4'd0, negate: 1'b0};
  endfunction

  function automatic operand_t scr();
    scr = '{kind: SRC_SCRATCH, index: 4'd0, negate: 1'b0};
  endfunction

  function automatic operand_t neg_scr();
    neg_scr = '{kind: SRC_SCRATCH, index: 4'd0, negate: 1'b1};
  endfunction

  function automatic operand_t smp();
    smp = '{kind: SRC_SAMPLE, index: 4'd0, negate: 1'b0};
  endfunction

  function automatic operand_t neg_smp();
    neg_smp = '{kind: SRC_SAMPLE, index: 4'd0, negate: 1'b1};
  endfunction

  // Operation builders, operand b is never negated
  function automatic op_t fma(input operand_t a, input operand_t b, input operand_t c, input dest_t dest,
                              input int dest_reg, input check_t check, input immediate_t value);
    fma = '0;
    fma.kind = KIND_FMA;
    fma.src_a = a.kind;
    fma.src_b = b.kind;
    fma.src_c = c.kind;
    fma.reg_a = a.index;
    fma.reg_b = b.index;
    fma.reg_c = c.index;
    fma.neg_a = a.negate;
    fma.neg_c = c.negate;
    fma.dest = dest;
    fma.dest_reg = 4'(dest_reg);
    fma.check = check;
    fma.imm = value;
  endfunction

  function automatic op_t mul(input operand_t a, input operand_t b, input dest_t dest, input int dest_reg,
                              input check_t check, input immediate_t value);
    mul = '0;
    mul.kind = KIND_MUL;
    mul.src_a = a.kind;
    mul.src_b = b.kind;
    mul.reg_a = a.index;
    mul.reg_b = b.index;
    mul.dest = dest;
    mul.dest_reg = 4'(dest_reg);
    mul.check = check;
    mul.imm = value;
  endfunction

  function automatic op_t seed(input operand_t a, input dest_t dest, input int dest_reg);
    seed = mul(a, zero(), dest, dest_reg, CHECK_NONE, IMM_INTEGER);
    seed.seed = 1'b1;
  endfunction

  function automatic op_t pseudo(input kind_t kind);
    pseudo = '0;
    pseudo.kind = kind;
  endfunction

  // Parabola start and the first width estimate
  function automatic op_t start_op(input logic [5:0] step, input logic [3:0] peak);
    case (step)
      6'd0:  start_op = mul(smp(), one(), DEST_REG, 4, CHECK_NONE, IMM_INTEGER);
      6'd1:  start_op = fma(r(4), one(), neg_smp(), DEST_REG, 5, CHECK_NONE, IMM_INTEGER);
      6'd2:  start_op = fma(r(4), one(), smp(), DEST_REG, 6, CHECK_NONE, IMM_INTEGER);
      6'd3:  start_op = mul(r(5), imm(), DEST_REG, 9, CHECK_NONE, IMM_HALF);
      6'd4:  start_op = fma(smp(), imm(), r(6), DEST_REG, 6, CHECK_NEGATIVE, IMM_MINUS_TWO);
      6'd5:  start_op = mul(r(5), imm(), DEST_REG, 5, CHECK_NONE, IMM_MINUS_QUARTER);
      6'd6:  start_op = seed(r(6), DEST_REG, 7);
      6'd7:  start_op = fma(nr(6), r(7), imm(), DEST_REG, 8, CHECK_NONE, IMM_TWO);
      6'd8:  start_op = mul(r(7), r(8), DEST_REG, 7, CHECK_NONE, IMM_INTEGER);
      6'd9:  start_op = fma(nr(6), r(7), imm(), DEST_REG, 8, CHECK_NONE, IMM_TWO);
      6'd10: start_op = mul(r(7), r(8), DEST_REG, 7, CHECK_NONE, IMM_INTEGER);
      6'd11: start_op = mul(r(9), r(7), DEST_REG, 0, CHECK_FINITE, IMM_INTEGER);
      6'd12: start_op = mul(r(7), imm(), DEST_REG, 7, CHECK_NONE, IMM_MINUS_TWO);
      6'd13: start_op = fma(r(0), r(5), smp(), DEST_REG, 2, CHECK_POSITIVE, IMM_INTEGER);
      6'd14: start_op = fma(r(2), r(7), neg_one(), DEST_REG, 6, CHECK_POSITIVE, IMM_INTEGER);
      6'd15: start_op = fma(r(6), imm(), one(), DEST_REG, 8, CHECK_NONE, IMM_QUARTER);
      6'd16: start_op = mul(r(6), imm(), DEST_REG, 6, CHECK_NONE, IMM_MINUS_HALF);
      6'd17: start_op = seed(r(8), DEST_REG, 9);
      6'd18: start_op = fma(nr(8), r(9), imm(), DEST_REG, 10, CHECK_NONE, IMM_TWO);
      6'd19: start_op = mul(r(9), r(10), DEST_REG, 9, CHECK_NONE, IMM_INTEGER);
      6'd20: start_op = fma(nr(8), r(9), imm(), DEST_REG, 10, CHECK_NONE, IMM_TWO);
      6'd21: start_op = mul(r(9), r(10), DEST_REG, 9, CHECK_NONE, IMM_INTEGER);
      6'd22: start_op = mul(r(9), r(9), DEST_REG, 10, CHECK_NONE, IMM_INTEGER);
      6'd23: start_op = fma(r(6), r(10), imm(), DEST_REG, 10, CHECK_NONE, IMM_THREE_HALVES);
      6'd24: start_op = mul(r(9), r(10), DEST_REG, 1, CHECK_POSITIVE, IMM_INTEGER);
      default: start_op = mul(r(1), r(0), DEST_REG, 3, CHECK_NONE, IMM_INTEGER);
    endcase

    // Samples beside the peak: p-1 first, p+1 for the sums, p for the curvature and amplitude
    case (step)
      6'd0:    start_op.pixel = peak - 4'd1;
      6'd1:    start_op.pixel = peak + 4'd1;
      6'd2:    start_op.pixel = peak + 4'd1;
      default: start_op.pixel = peak;
    endcase
  endfunction

  // Pass 1: reciprocal chains, q kept in the scratch, six register pairs in turn
  function automatic logic [2:0] pass1_stage(input logic [5:0] step);
    case (step)
      6'd0:    pass1_stage = 3'd0;
      6'd1:    pass1_stage = 3'd1;
      6'd2:    pass1_stage = 3'd2;
      6'd3:    pass1_stage = 3'd4;
      6'd4:    pass1_stage = 3'd5;
      6'd5:    pass1_stage = 3'd3;
      default: pass1_stage = 3'd2;
    endcase
  endfunction

  function automatic op_t pass1_op(input logic [5:0] step, input logic [4:0] loop, input logic [2:0] set,
                                   input logic [3:0] peak);
    logic [2:0] stage;
    logic [2:0] pair;
    logic [3:0] pixel;
    int         h;
    int         b;

    stage = pass1_stage(step);
    pair = (set >= stage) ? (set - stage) : (set + 3'd6 - stage);
    pixel = 4'(loop - {2'd0, stage});
    h = 4 + 2 * int'(pair);
    b = h + 1;
    case (step)
      6'd0:    pass1_op = fma(imm(), r(1), nr(3), DEST_REG, h, CHECK_NONE, IMM_INTEGER);
      6'd1:    pass1_op = fma(r(h), r(h), one(), DEST_SCRATCH, 0, CHECK_NONE, IMM_INTEGER);
      6'd2:    pass1_op = seed(scr(), DEST_REG, b);
      6'd3:    pass1_op = fma(neg_scr(), r(b), imm(), DEST_REG, h, CHECK_NONE, IMM_TWO);
      6'd4:    pass1_op = mul(r(b), r(h), DEST_SCRATCH, 0, CHECK_NONE, IMM_INTEGER);
      6'd5:    pass1_op = mul(r(b), r(h), DEST_REG, b, CHECK_NONE, IMM_INTEGER);
      default: pass1_op = fma(neg_scr(), r(b), imm(), DEST_REG, h, CHECK_NONE, IMM_TWO);
    endcase
    pass1_op.pixel = pixel;
    pass1_op.imm_integer = 5'(signed'({1'b0, pixel}) - signed'({1'b0, peak}));
  endfunction

  // Pass 2: eight sums, t and u alternate between two registers each
  function automatic logic pass2_stage(input logic [5:0] step);
    pass2_stage = (step != 6'd0) && (step != 6'd4);
  endfunction

  function automatic op_t pass2_op(input logic [5:0] step, input logic [4:0] loop, input logic [3:0] peak);
    logic [3:0] pixel;
    logic       first;
    int         t;
    int         u;

    pixel = 4'(loop - {4'd0, pass2_stage(step)});
    first = pixel == 4'd0;
    t = 12 + int'(pixel[0]);
    u = 14 + int'(pixel[0]);
    case (step)
      6'd0:    pass2_op = mul(scr(), scr(), DEST_REG, t, CHECK_NONE, IMM_INTEGER);
      6'd1:    pass2_op = fma(scr(), scr(), first ? zero() : r(4), DEST_REG, 4, CHECK_NONE, IMM_INTEGER);
      6'd2:    pass2_op = fma(scr(), r(t), first ? zero() : r(5), DEST_REG, 5, CHECK_NONE, IMM_INTEGER);
      6'd3:    pass2_op = fma(r(t), r(t), first ? zero() : r(7), DEST_REG, 7, CHECK_NONE, IMM_INTEGER);
      6'd4:    pass2_op = mul(r(t), imm(), DEST_REG, u, CHECK_NONE, IMM_INTEGER);
      6'd5:    pass2_op = fma(scr(), smp(), first ? zero() : r(9), DEST_REG, 9, CHECK_NONE, IMM_INTEGER);
      6'd6:    pass2_op = fma(r(t), smp(), first ? zero() : r(10), DEST_REG, 10, CHECK_NONE, IMM_INTEGER);
      6'd7:    pass2_op = fma(scr(), r(u), first ? zero() : r(6), DEST_REG, 6, CHECK_NONE, IMM_INTEGER);
      6'd8:    pass2_op = fma(r(t), r(u), first ? zero() : r(8), DEST_REG, 8, CHECK_NONE, IMM_INTEGER);
      default: pass2_op = fma(r(u), smp(), first ? zero() : r(11), DEST_REG, 11, CHECK_NONE, IMM_INTEGER);
    endcase
    pass2_op.pixel = pixel;
    pass2_op.imm_integer = 5'(signed'({1'b0, pixel}) - signed'({1'b0, peak}));
  endfunction

  // Odd sums about the center, Cramer solve and the update
  function automatic op_t solve_op(input logic [5:0] step);
    case (step)
      6'd0:  solve_op = mul(r(1), r(6), DEST_REG, 6, CHECK_NONE, IMM_INTEGER);
      6'd1:  solve_op = mul(r(1), r(8), DEST_REG, 8, CHECK_NONE, IMM_INTEGER);
      6'd2:  solve_op = mul(r(1), r(11), DEST_REG, 11, CHECK_NONE, IMM_INTEGER);
      6'd3:  solve_op = mul(r(5), r(5), DEST_REG, 14, CHECK_NONE, IMM_INTEGER);
      6'd4:  solve_op = fma(nr(3), r(5), r(6), DEST_REG, 6, CHECK_NONE, IMM_INTEGER);
      6'd5:  solve_op = fma(nr(3), r(7), r(8), DEST_REG, 8, CHECK_NONE, IMM_INTEGER);
      6'd6:  solve_op = fma(nr(3), r(10), r(11), DEST_REG, 11, CHECK_NONE, IMM_INTEGER);
      6'd7:  solve_op = fma(nr(7), one(), r(5), DEST_REG, 3, CHECK_NONE, IMM_INTEGER);
      6'd8:  solve_op = fma(r(4), r(7), nr(14), DEST_REG, 14, CHECK_NONE, IMM_INTEGER);
      6'd9:  solve_op = fma(nr(2), r(4), r(9), DEST_REG, 9, CHECK_NONE, IMM_INTEGER);
      6'd10: solve_op = mul(r(6), r(7), DEST_REG, 12, CHECK_NONE, IMM_INTEGER);
      6'd11: solve_op = mul(r(4), r(8), DEST_REG, 13, CHECK_NONE, IMM_INTEGER);
      6'd12: solve_op = fma(nr(2), r(5), r(10), DEST_REG, 10, CHECK_NONE, IMM_INTEGER);
      6'd13: solve_op = mul(r(7), r(3), DEST_REG, 7, CHECK_NONE, IMM_INTEGER);
      6'd14: solve_op = fma(r(5), r(8), nr(12), DEST_REG, 12, CHECK_NONE, IMM_INTEGER);
      6'd15: solve_op = fma(r(5), r(6), nr(13), DEST_REG, 13, CHECK_NONE, IMM_INTEGER);
      6'd16: solve_op = mul(r(5), r(3), DEST_REG, 5, CHECK_NONE, IMM_INTEGER);
      6'd17: solve_op = mul(r(6), r(12), DEST_REG, 15, CHECK_NONE, IMM_INTEGER);
      6'd18: solve_op = mul(r(4), r(3), DEST_REG, 4, CHECK_NONE, IMM_INTEGER);
      6'd19: solve_op = fma(nr(2), r(6), r(11), DEST_REG, 11, CHECK_NONE, IMM_INTEGER);
      6'd20: solve_op = fma(nr(8), r(8), r(7), DEST_REG, 7, CHECK_NONE, IMM_INTEGER);
      6'd21: solve_op = fma(r(8), r(13), r(15), DEST_REG, 15, CHECK_NONE, IMM_INTEGER);
      6'd22: solve_op = fma(r(6), r(8), nr(5), DEST_REG, 5, CHECK_NONE, IMM_INTEGER);
      6'd23: solve_op = fma(nr(6), r(6), r(4), DEST_REG, 4, CHECK_NONE, IMM_INTEGER);
      6'd24: solve_op = mul(r(2), r(1), DEST_REG, 8, CHECK_NONE, IMM_INTEGER);
      6'd25: solve_op = fma(r(3), r(14), r(15), DEST_REG, 3, CHECK_POSITIVE, IMM_INTEGER);
      6'd26: solve_op = mul(r(7), r(9), DEST_REG, 7, CHECK_NONE, IMM_INTEGER);
      6'd27: solve_op = mul(r(8), r(3), DEST_REG, 3, CHECK_NONE, IMM_INTEGER);
      6'd28: solve_op = fma(r(5), r(10), r(7), DEST_REG, 7, CHECK_NONE, IMM_INTEGER);
      6'd29: solve_op = mul(r(5), r(9), DEST_REG, 5, CHECK_NONE, IMM_INTEGER);
      6'd30: solve_op = mul(r(12), r(9), DEST_REG, 9, CHECK_NONE, IMM_INTEGER);
      6'd31: solve_op = seed(r(3), DEST_REG, 15);
      6'd32: solve_op = fma(r(4), r(10), r(5), DEST_REG, 5, CHECK_NONE, IMM_INTEGER);
      6'd33: solve_op = fma(r(13), r(10), r(9), DEST_REG, 9, CHECK_NONE, IMM_INTEGER);
      6'd34: solve_op = fma(nr(3), r(15), imm(), DEST_REG, 6, CHECK_NONE, IMM_TWO);
      6'd35: solve_op = fma(r(12), r(11), r(7), DEST_REG, 7, CHECK_NONE, IMM_INTEGER);
      6'd36: solve_op = fma(r(13), r(11), r(5), DEST_REG, 5, CHECK_NONE, IMM_INTEGER);
      6'd37: solve_op = mul(r(15), r(6), DEST_REG, 15, CHECK_NONE, IMM_INTEGER);
      6'd38: solve_op = fma(r(14), r(11), r(9), DEST_REG, 9, CHECK_NONE, IMM_INTEGER);
      6'd39: solve_op = mul(r(1), r(1), DEST_REG, 4, CHECK_NONE, IMM_INTEGER);
      6'd40: solve_op = fma(nr(3), r(15), imm(), DEST_REG, 6, CHECK_NONE, IMM_TWO);
      6'd41: solve_op = mul(r(9), imm(), DEST_REG, 9, CHECK_NONE, IMM_HALF);
      6'd42: solve_op = mul(r(15), r(6), DEST_REG, 15, CHECK_NONE, IMM_INTEGER);
      6'd43: solve_op = mul(r(5), r(4), DEST_REG, 4, CHECK_NONE, IMM_INTEGER);
      6'd44: solve_op = fma(r(7), one(), r(5), DEST_REG, 7, CHECK_NONE, IMM_INTEGER);
      6'd45: solve_op = mul(r(4), imm(), DEST_REG, 4, CHECK_NONE, IMM_HALF);
      6'd46: solve_op = fma(r(9), r(15), r(0), DEST_REG, 0, CHECK_FINITE, IMM_INTEGER);
      6'd47: solve_op = mul(r(9), r(15), DEST_REG, 9, CHECK_STEP, IMM_INTEGER);
      6'd48: solve_op = fma(r(4), r(15), r(1), DEST_REG, 1, CHECK_POSITIVE, IMM_INTEGER);
      6'd49: solve_op = mul(r(8), r(15), DEST_REG, 8, CHECK_NONE, IMM_INTEGER);
      6'd50: solve_op = fma(r(7), r(8), r(2), DEST_REG, 2, CHECK_POSITIVE, IMM_INTEGER);
      default: solve_op = mul(r(1), r(0), DEST_REG, 3, CHECK_NONE, IMM_INTEGER);
    endcase
  endfunction

  // Width as 1/k and the absolute center
  function automatic op_t end_op(input logic [5:0] step, input logic [3:0] peak);
    case (step)
      6'd0:    end_op = seed(r(1), DEST_REG, 4);
      6'd1:    end_op = fma(nr(1), r(4), imm(), DEST_REG, 5, CHECK_NONE, IMM_TWO);
      6'd2:    end_op = mul(r(4), r(5), DEST_REG, 4, CHECK_NONE, IMM_INTEGER);
      6'd3:    end_op = fma(nr(1), r(4), imm(), DEST_REG, 5, CHECK_NONE, IMM_TWO);
      6'd4:    end_op = mul(r(4), r(5), DEST_REG, 4, CHECK_NONE, IMM_INTEGER);
      default: end_op = fma(imm(), one(), r(0), DEST_REG, 0, CHECK_CENTER, IMM_INTEGER);
    endcase
    end_op.imm_integer = 5'(peak);
  endfunction

  // Table base from the reference center, and the wind interpolation
  function automatic op_t base_op(input logic [5:0] step);
    if (step == 6'd0) begin
      base_op = mul(imm(), one(), DEST_REG, 6, CHECK_NONE, IMM_OFFSET);
    end else begin
      base_op = fma(nr(0), imm(), r(6), DEST_BASE, 0, CHECK_NONE, IMM_SCALE);
    end
  endfunction

  function automatic op_t wind_position_op(input logic [5:0] step);
    if (step == 6'd0) begin
      wind_position_op = mul(imm(), one(), DEST_REG, 5, CHECK_NONE, IMM_BASE);
    end else begin
      wind_position_op = fma(r(0), imm(), r(5), DEST_REG, 5, CHECK_NONE, IMM_SCALE);
      wind_position_op.capture = 1'b1;
    end
  endfunction

  function automatic op_t wind_table_op(input logic [5:0] step);
    case (step)
      6'd0:    wind_table_op = mul(imm(), one(), DEST_REG, 6, CHECK_NONE, IMM_T0);
      6'd1:    wind_table_op = fma(nr(6), one(), imm(), DEST_REG, 7, CHECK_NONE, IMM_T1);
      default: wind_table_op = fma(imm(), r(7), r(6), DEST_REG, 8, CHECK_NONE, IMM_FRACTION);
    endcase
  endfunction

  // Result write: center, width and amplitude on the FMA ports, wind on the multiplier port
  function automatic op_t result_op(input result_t mode);
    if (mode == RESULT_NAN) begin
      result_op = fma(imm(), imm(), imm(), DEST_NONE, 0, CHECK_NONE, IMM_NAN);
    end else begin
      result_op = fma(r(int'(R_OFFSET)), r(int'(R_WIDTH)), r(int'(R_AMP)), DEST_NONE, 0, CHECK_NONE, IMM_NAN);
    end
    result_op.kind = KIND_RESULT;
    result_op.result = mode;
  endfunction

  function automatic op_t decode(input state_t s, input logic [3:0] peak);
    case (s.phase)
      PHASE_START:      decode = start_op(s.step, peak);
      PHASE_DECIDE:     decode = pseudo(KIND_CHECK);
      PHASE_PASS1:      decode = pass1_op(s.step, s.loop, s.set, peak);
      PHASE_PASS2:      decode = pass2_op(s.step, s.loop, peak);
      PHASE_SOLVE:      decode = solve_op(s.step);
      PHASE_END:        decode = end_op(s.step, peak);
      PHASE_DECIDE_END: decode = pseudo(KIND_CHECK);
      PHASE_BASE:       decode = base_op(s.step);
      PHASE_REFWAIT:    decode = pseudo(KIND_REFWAIT);
      PHASE_WINDPOS:    decode = wind_position_op(s.step);
      PHASE_WINDWAIT:   decode = pseudo(KIND_WINDWAIT);
      PHASE_WINDTABLE:  decode = wind_table_op(s.step);
      PHASE_RESULT:     decode = result_op(s.result);
      default:          decode = pseudo(KIND_NONE);
    endcase
  endfunction

  // Pipelined loop steps that hold a pixel of 0..15
  function automatic logic [6:0] pass1_mask(input logic [4:0] loop);
    for (int k = 0; k < 7; k++) begin
      pass1_mask[k] = ({2'd0, pass1_stage(6'(k))} <= loop) && (loop <= 5'd15 + {2'd0, pass1_stage(6'(k))});
    end
  endfunction

  function automatic logic [9:0] pass2_mask(input logic [4:0] loop);
    for (int k = 0; k < 10; k++) begin
      pass2_mask[k] = ({4'd0, pass2_stage(6'(k))} <= loop) && (loop <= 5'd15 + {4'd0, pass2_stage(6'(k))});
    end
  endfunction

  // State
  state_t     state;
  state_t     advanced;
  state_t     loaded;
  op_t        head_next;
  logic [2:0] iteration;
  logic       invalid;
  logic       stop;
  logic [3:0] peak;
  logic       reference;
  logic [2:0] count [16];
  logic       busy [16];
  logic       near [16];
  logic       from_mul [16];
  logic [15:0] pending;
  logic [2:0] checks;
  logic       advance;
  logic       entering;

  assign advance = issue || pass;

  // Next step of each loop: the next step of the body that holds a pixel, else the next body
  logic [6:0] mask1_now;
  logic [6:0] mask1_next;
  logic [9:0] mask2_now;
  logic [9:0] mask2_next;
  logic [2:0] next_set;

  assign mask1_now = pass1_mask(state.loop);
  assign mask1_next = pass1_mask(state.loop + 5'd1);
  assign mask2_now = pass2_mask(state.loop);
  assign mask2_next = pass2_mask(state.loop + 5'd1);
  assign next_set = (state.set == 3'd5) ? 3'd0 : state.set + 3'd1;

  always_comb begin
    advanced = state;
    entering = 1'b0;
    case (state.phase)
      PHASE_START: begin
        if (state.step == 6'(START_LAST)) begin
          advanced.phase = PHASE_DECIDE;
        end else begin
          advanced.step = state.step + 6'd1;
        end
      end

      PHASE_DECIDE: begin
        advanced.step = 6'd0;
        advanced.loop = 5'd0;
        advanced.set = 3'd0;
        entering = 1'b1;
        if (invalid) begin
          advanced.phase = PHASE_RESULT;
          advanced.result = RESULT_NAN;
          entering = 1'b0;
        end else if ((iteration == 3'(ITERATIONS)) || stop) begin
          advanced.phase = PHASE_END;
        end else begin
          advanced.phase = PHASE_PASS1;
        end
      end

      PHASE_PASS1: begin
        advanced.step = 6'd7;
        for (int k = 6; k >= 0; k--) begin
          if ((k > int'(state.step)) && mask1_now[k]) begin
            advanced.step = 6'(k);
          end
        end
        if (advanced.step == 6'd7) begin
          advanced.loop = state.loop + 5'd1;
          advanced.set = next_set;
          for (int k = 6; k >= 0; k--) begin
            if (mask1_next[k]) begin
              advanced.step = 6'(k);
            end
          end
          if (state.loop == 5'(PASS1_LAST_LOOP)) begin
            advanced.phase = PHASE_PASS2;
            advanced.step = 6'd0;
            advanced.loop = 5'd0;
            entering = 1'b1;
          end
        end
      end

      PHASE_PASS2: begin
        advanced.step = 6'd10;
        for (int k = 9; k >= 0; k--) begin
          if ((k > int'(state.step)) && mask2_now[k]) begin
            advanced.step = 6'(k);
          end
        end
        if (advanced.step == 6'd10) begin
          advanced.loop = state.loop + 5'd1;
          for (int k = 9; k >= 0; k--) begin
            if (mask2_next[k]) begin
              advanced.step = 6'(k);
            end
          end
          if (state.loop == 5'(PASS2_LAST_LOOP)) begin
            advanced.phase = PHASE_SOLVE;
            advanced.step = 6'd0;
            advanced.loop = 5'd0;
            entering = 1'b1;
          end
        end
      end

      PHASE_SOLVE: begin
        if (state.step == 6'(SOLVE_LAST)) begin
          advanced.phase = PHASE_DECIDE;
        end else begin
          advanced.step = state.step + 6'd1;
        end
      end

      PHASE_END: begin
        if (state.step == 6'(END_LAST)) begin
          advanced.phase = PHASE_DECIDE_END;
        end else begin
          advanced.step = state.step + 6'd1;
        end
      end

      PHASE_DECIDE_END: begin
        advanced.step = 6'd0;
        entering = !invalid;
        if (invalid) begin
          advanced.phase = PHASE_RESULT;
          advanced.result = RESULT_NAN;
        end else if (reference) begin
          advanced.phase = PHASE_BASE;
        end else begin
          advanced.phase = PHASE_REFWAIT;
        end
      end

      PHASE_BASE: begin
        if (state.step == 6'd1) begin
          advanced.phase = PHASE_REFWAIT;
        end else begin
          advanced.step = state.step + 6'd1;
        end
      end

      PHASE_REFWAIT: begin
        advanced.step = 6'd0;
        if (reference_valid[parity]) begin
          advanced.phase = PHASE_WINDPOS;
        end else begin
          advanced.phase = PHASE_RESULT;
          advanced.result = RESULT_WIND_NAN;
        end
      end

      PHASE_WINDPOS: begin
        if (state.step == 6'd1) begin
          advanced.phase = PHASE_WINDWAIT;
        end else begin
          advanced.step = state.step + 6'd1;
        end
      end

      PHASE_WINDWAIT: begin
        advanced.step = 6'd0;
        if (words_nan) begin
          advanced.phase = PHASE_RESULT;
          advanced.result = RESULT_WIND_NAN;
        end else begin
          advanced.phase = PHASE_WINDTABLE;
        end
      end

      PHASE_WINDTABLE: begin
        if (state.step == 6'd2) begin
          advanced.phase = PHASE_RESULT;
          advanced.result = RESULT_NORMAL;
        end else begin
          advanced.step = state.step + 6'd1;
        end
      end

      default: begin
        advanced.phase = PHASE_IDLE;
        advanced.step = 6'd0;
      end
    endcase
  end

  // A gate in error goes straight to its result
  always_comb begin
    loaded = '0;
    loaded.phase = load_error ? PHASE_RESULT : PHASE_START;
    loaded.result = RESULT_NAN;
  end

  always_comb begin
    if (advance) begin
      head_next = decode(advanced, peak);
    end else if (load) begin
      head_next = decode(loaded, load_peak);
    end else begin
      head_next = head;
    end
  end

  // A context entering a phase becomes the youngest in the arbiter's age order
  assign entered = (advance && entering) || (load && !load_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      head <= '0;
      iteration <= 3'd0;
    end else begin
      if (advance) begin
        state <= advanced;
        if ((state.phase == PHASE_DECIDE) && (advanced.phase == PHASE_PASS1)) begin
          iteration <= iteration + 3'd1;
        end
      end else if (load) begin
        state <= loaded;
        iteration <= 3'd0;
      end
      head <= head_next;
    end
  end

  // Gate
  always_ff @(posedge clk) begin
    if (load) begin
      gate <= load_gate;
      peak <= load_peak;
      reference <= load_reference;
      parity <= load_parity;
    end
  end

  // Events when a fit ends invalid. A reference ending so releases the gates waiting for it, and a
  // reference loaded in error is reported by the sequencer.
  assign fit_invalid = pass && ((state.phase == PHASE_DECIDE) || (state.phase == PHASE_DECIDE_END)) && invalid;
  assign reference_fail = fit_invalid && reference;

  // Scoreboard: a register can be read or written once its count is at most one. The compares are
  // kept in flops beside the count to shorten the readiness path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 16; n++) begin
        count[n] <= 3'd0;
        busy[n] <= 1'b0;
        near[n] <= 1'b0;
        from_mul[n] <= 1'b0;
      end
    end else begin
      for (int n = 0; n < 16; n++) begin
        if (issue && (head.dest == DEST_REG) && (head.dest_reg == 4'(n))) begin
          count[n] <= (head.kind == KIND_FMA) ? 3'd6 : 3'd4;
          busy[n] <= 1'b1;
          near[n] <= 1'b0;
          from_mul[n] <= head.kind == KIND_MUL;
        end else if (count[n] != 3'd0) begin
          count[n] <= count[n] - 3'd1;
          busy[n] <= count[n] > 3'd2;
          near[n] <= count[n] == 3'd2;
        end
      end
    end
  end

  // Scratch words written by an operation still in a unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 16'd0;
    end else begin
      for (int n = 0; n < 16; n++) begin
        if (issue && (head.dest == DEST_SCRATCH) && (head.pixel == 4'(n))) begin
          pending[n] <= 1'b1;
        end else if ((fma_done && (fma_tag.dest == DEST_SCRATCH) && (fma_tag.index == 4'(n))) ||
                     (mul_done && (mul_tag.dest == DEST_SCRATCH) && (mul_tag.index == 4'(n)))) begin
          pending[n] <= 1'b0;
        end
      end
    end
  end

  // Checked results still in a unit, and the fit flags they set
  logic [1:0] checks_done;

  assign checks_done = {1'b0, fma_done && (fma_tag.check != CHECK_NONE)} + {1'b0, mul_done && (mul_tag.check != CHECK_NONE)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks <= 3'd0;
      invalid <= 1'b0;
      stop <= 1'b0;
    end else begin
      checks <= checks + {2'd0, issue && (head.check != CHECK_NONE)} - {1'b0, checks_done};
      if (load) begin
        invalid <= 1'b0;
        stop <= 1'b0;
      end else begin
        invalid <= invalid || (fma_done && fma_invalid) || (mul_done && mul_invalid);
        if (mul_done && (mul_tag.check == CHECK_STEP)) begin
          stop <= mul_stop;
        end
        if (fma_done && (fma_tag.check == CHECK_STEP)) begin
          stop <= fma_stop;
        end
      end
    end
  end

  // Readiness of the head
  logic [3:0] result_regs [4];
  logic       source_busy [5];
  logic [3:0] source_reg [5];
  logic       source_is_reg [5];
  logic       dest_busy;
  logic       scratch_busy;
  logic       uses_scratch;

  assign source_reg[0] = head.reg_a;
  assign source_reg[1] = head.reg_b;
  assign source_reg[2] = head.reg_c;
  assign source_reg[3] = (head.kind == KIND_RESULT) ? R_WIND : head.reg_a;
  assign source_reg[4] = head.reg_b;
  assign source_is_reg[0] = head.src_a == SRC_REG;
  assign source_is_reg[1] = head.src_b == SRC_REG;
  assign source_is_reg[2] = head.src_c == SRC_REG;
  assign source_is_reg[3] = (head.kind == KIND_RESULT) ? (head.result == RESULT_NORMAL) : (head.src_a == SRC_REG);
  assign source_is_reg[4] = head.src_b == SRC_REG;

  for (genvar p = 0; p < 5; p++) begin : g_source
    assign source_busy[p] = source_is_reg[p] && busy[source_reg[p]];
  end

  assign dest_busy = (head.dest == DEST_REG) && busy[head.dest_reg];
  assign uses_scratch = (head.src_a == SRC_SCRATCH) || (head.src_b == SRC_SCRATCH) || (head.src_c == SRC_SCRATCH);
  assign scratch_busy = (uses_scratch || (head.dest == DEST_SCRATCH)) && pending[head.pixel];

  always_comb begin
    case (head.kind)
      KIND_FMA:      ready = !source_busy[0] && !source_busy[1] && !source_busy[2] && !dest_busy && !scratch_busy;
      KIND_MUL:      ready = !source_busy[3] && !source_busy[4] && !dest_busy && !scratch_busy;
      KIND_CHECK:    ready = checks == 3'd0;
      KIND_REFWAIT:  ready = reference_done[parity];
      KIND_WINDWAIT: ready = words_ready;
      KIND_RESULT:   ready = !source_busy[0] && !source_busy[1] && !source_busy[2] && !source_busy[3];
      default:       ready = 1'b0;
    endcase
  end

  // Operand selects for the issue registers: the FMA view on ports 0-2, the multiplier view on 3-4
  source_t    port_kind [5];
  logic       port_active [5];

  assign port_active[0] = (head.kind == KIND_FMA) || (head.kind == KIND_RESULT);
  assign port_active[1] = port_active[0];
  assign port_active[2] = port_active[0];
  assign port_active[3] = (head.kind == KIND_MUL) || (head.kind == KIND_RESULT);
  assign port_active[4] = head.kind == KIND_MUL;
  assign port_kind[0] = head.src_a;
  assign port_kind[1] = head.src_b;
  assign port_kind[2] = head.src_c;
  assign port_kind[3] = (head.kind == KIND_RESULT) ? ((head.result == RESULT_NORMAL) ? SRC_REG : SRC_IMM) : head.src_a;
  assign port_kind[4] = head.src_b;

  for (genvar p = 0; p < 5; p++) begin : g_select
    logic bypass;

    assign bypass = near[source_reg[p]];

    always_comb begin
      select[p] = '0;
      read_select[p] = 16'd0;
      if (port_active[p]) begin
        case (port_kind[p])
          SRC_REG: begin
            if (bypass) begin
              select[p][from_mul[source_reg[p]] ? SEL_MUL : SEL_FMA] = 1'b1;
            end else begin
              select[p][SEL_REG] = 1'b1;
              read_select[p][source_reg[p]] = 1'b1;
            end
          end
          SRC_SCRATCH: select[p][SEL_SCRATCH] = 1'b1;
          SRC_SAMPLE:  select[p][SEL_SAMPLE] = 1'b1;
          SRC_IMM:     select[p][SEL_IMM] = 1'b1;
          SRC_ONE:     select[p][SEL_ONE] = 1'b1;
          default:     select[p] = '0;
        endcase
      end
    end
  end

  always_comb begin
    scratch_select = 16'd0;
    sample_select = 16'd0;
    if ((head.kind == KIND_FMA) || (head.kind == KIND_MUL)) begin
      scratch_select[head.pixel] = uses_scratch;
      sample_select[head.pixel] = (head.src_a == SRC_SAMPLE) || (head.src_b == SRC_SAMPLE) || (head.src_c == SRC_SAMPLE);
    end
  end

  assign tag.context_index = INDEX;
  assign tag.dest = head.dest;
  assign tag.index = (head.dest == DEST_SCRATCH) ? head.pixel : head.dest_reg;
  assign tag.check = head.check;
  assign tag.capture = head.capture;

  // Status
  logic busy_count;

  always_comb begin
    busy_count = 1'b0;
    for (int n = 0; n < 16; n++) begin
      busy_count = busy_count || (count[n] != 3'd0);
    end
  end

  assign idle = state.phase == PHASE_IDLE;
  assign quiet = !busy_count && (pending == 16'd0) && (checks == 3'd0);
  assign bulk = state.phase == PHASE_PASS2;
  assign wants_lock = (head.kind == KIND_REFWAIT) && reference_done[parity] && reference_valid[parity];
  assign releases_lock = (issue && (head.imm == IMM_FRACTION)) || (pass && (head.kind == KIND_WINDWAIT) && words_nan);

endmodule
