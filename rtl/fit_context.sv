// One fit context: the fixed operation sequence of a gate, issued in order, with its scoreboard.
// The sequence is a chain of phases (start, Gauss-Newton passes and solve, width, wind) whose
// pixel loops are software-pipelined. We keep the head, the decoded operation after it and the
// state after that in registers, with every decision assumed to go the way of a valid fit, and
// register the head's readiness a cycle ahead, so the arbiter starts from flops. A decision that
// goes the other way costs two cycles to refill.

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
  output logic        fma_ready,
  output logic        mul_ready,
  output logic        result_ready,
  output logic        waiting_done,
  output logic [SELECTS-1:0] select [5],
  output logic [15:0] read_select [5],
  output logic [15:0] scratch_select,
  output logic [15:0] sample_select,
  output logic        scratch_port,
  output logic        sample_port,
  output tag_t        tag,

  // Status
  output logic        idle,
  output logic        quiet,
  output logic        bulk_next,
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
    logic [2:0] iteration;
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

  // State of the head, of the operation after it and of the one after that
  state_t     state;
  state_t     after;
  state_t     later;
  op_t        following;
  logic       after_enters;
  logic       later_enters;
  logic [1:0] refill;
  logic       invalid;
  logic       stop;
  logic [3:0] peak;
  logic       reference;
  logic [2:0] count [16];
  logic       near [16];
  logic       from_mul [16];
  logic [15:0] pending;
  logic [2:0] checks;

  // Next state, taking every decision the way a valid fit takes it
  typedef struct packed {
    logic   entering;
    state_t state;
  } move_t;

  function automatic move_t follow(input state_t s, input logic gate_reference);
    logic [6:0] mask1_now;
    logic [6:0] mask1_next;
    logic [9:0] mask2_now;
    logic [9:0] mask2_next;

    mask1_now = pass1_mask(s.loop);
    mask1_next = pass1_mask(s.loop + 5'd1);
    mask2_now = pass2_mask(s.loop);
    mask2_next = pass2_mask(s.loop + 5'd1);
    follow.state = s;
    follow.entering = 1'b0;
    case (s.phase)
      PHASE_START: begin
        if (s.step == 6'(START_LAST)) begin
          follow.state.phase = PHASE_DECIDE;
        end else begin
          follow.state.step = s.step + 6'd1;
        end
      end

      PHASE_DECIDE: begin
        follow.state.step = 6'd0;
        follow.state.loop = 5'd0;
        follow.state.set = 3'd0;
        follow.entering = 1'b1;
        if (s.iteration == 3'(ITERATIONS)) begin
          follow.state.phase = PHASE_END;
        end else begin
          follow.state.phase = PHASE_PASS1;
          follow.state.iteration = s.iteration + 3'd1;
        end
      end

      // Next step of a loop: the next step of the body that holds a pixel, else the next body
      PHASE_PASS1: begin
        follow.state.step = 6'd7;
        for (int k = 6; k >= 0; k--) begin
          if ((k > int'(s.step)) && mask1_now[k]) begin
            follow.state.step = 6'(k);
          end
        end
        if (follow.state.step == 6'd7) begin
          follow.state.loop = s.loop + 5'd1;
          follow.state.set = (s.set == 3'd5) ? 3'd0 : s.set + 3'd1;
          for (int k = 6; k >= 0; k--) begin
            if (mask1_next[k]) begin
              follow.state.step = 6'(k);
            end
          end
          if (s.loop == 5'(PASS1_LAST_LOOP)) begin
            follow.state.phase = PHASE_PASS2;
            follow.state.step = 6'd0;
            follow.state.loop = 5'd0;
            follow.entering = 1'b1;
          end
        end
      end

      PHASE_PASS2: begin
        follow.state.step = 6'd10;
        for (int k = 9; k >= 0; k--) begin
          if ((k > int'(s.step)) && mask2_now[k]) begin
            follow.state.step = 6'(k);
          end
        end
        if (follow.state.step == 6'd10) begin
          follow.state.loop = s.loop + 5'd1;
          for (int k = 9; k >= 0; k--) begin
            if (mask2_next[k]) begin
              follow.state.step = 6'(k);
            end
          end
          if (s.loop == 5'(PASS2_LAST_LOOP)) begin
            follow.state.phase = PHASE_SOLVE;
            follow.state.step = 6'd0;
            follow.state.loop = 5'd0;
            follow.entering = 1'b1;
          end
        end
      end

      PHASE_SOLVE: begin
        if (s.step == 6'(SOLVE_LAST)) begin
          follow.state.phase = PHASE_DECIDE;
        end else begin
          follow.state.step = s.step + 6'd1;
        end
      end

      PHASE_END: begin
        if (s.step == 6'(END_LAST)) begin
          follow.state.phase = PHASE_DECIDE_END;
        end else begin
          follow.state.step = s.step + 6'd1;
        end
      end

      PHASE_DECIDE_END: begin
        follow.state.step = 6'd0;
        follow.entering = 1'b1;
        follow.state.phase = gate_reference ? PHASE_BASE : PHASE_REFWAIT;
      end

      PHASE_BASE: begin
        if (s.step == 6'd1) begin
          follow.state.phase = PHASE_REFWAIT;
        end else begin
          follow.state.step = s.step + 6'd1;
        end
      end

      PHASE_REFWAIT: begin
        follow.state.step = 6'd0;
        follow.state.phase = PHASE_WINDPOS;
      end

      PHASE_WINDPOS: begin
        if (s.step == 6'd1) begin
          follow.state.phase = PHASE_WINDWAIT;
        end else begin
          follow.state.step = s.step + 6'd1;
        end
      end

      PHASE_WINDWAIT: begin
        follow.state.step = 6'd0;
        follow.state.phase = PHASE_WINDTABLE;
      end

      PHASE_WINDTABLE: begin
        if (s.step == 6'd2) begin
          follow.state.phase = PHASE_RESULT;
          follow.state.result = RESULT_NORMAL;
        end else begin
          follow.state.step = s.step + 6'd1;
        end
      end

      default: begin
        follow.state.phase = PHASE_IDLE;
        follow.state.step = 6'd0;
      end
    endcase
  endfunction

  // Decisions that leave that path: an invalid fit, an early stop, an invalid reference or a NaN position
  state_t diverted;
  logic   divert;
  logic   divert_enters;

  always_comb begin
    diverted = state;
    diverted.step = 6'd0;
    diverted.loop = 5'd0;
    diverted.set = 3'd0;
    divert = 1'b0;
    divert_enters = 1'b0;
    case (state.phase)
      PHASE_DECIDE: begin
        if (invalid) begin
          divert = 1'b1;
          diverted.phase = PHASE_RESULT;
          diverted.result = RESULT_NAN;
        end else if (stop && (state.iteration != 3'(ITERATIONS))) begin
          divert = 1'b1;
          divert_enters = 1'b1;
          diverted.phase = PHASE_END;
        end
      end
      PHASE_DECIDE_END: begin
        if (invalid) begin
          divert = 1'b1;
          diverted.phase = PHASE_RESULT;
          diverted.result = RESULT_NAN;
        end
      end
      PHASE_REFWAIT: begin
        if (!reference_valid[parity]) begin
          divert = 1'b1;
          diverted.phase = PHASE_RESULT;
          diverted.result = RESULT_WIND_NAN;
        end
      end
      PHASE_WINDWAIT: begin
        if (words_nan) begin
          divert = 1'b1;
          diverted.phase = PHASE_RESULT;
          diverted.result = RESULT_WIND_NAN;
        end
      end
      default: begin
      end
    endcase
  end

  // A gate in error goes straight to its result
  state_t loaded;
  state_t load_after;
  state_t load_later;

  always_comb begin
    loaded = '0;
    loaded.phase = load_error ? PHASE_RESULT : PHASE_START;
    loaded.result = RESULT_NAN;
    load_after = '0;
    load_after.phase = load_error ? PHASE_IDLE : PHASE_START;
    load_after.step = load_error ? 6'd0 : 6'd1;
    load_later = '0;
    load_later.phase = load_error ? PHASE_IDLE : PHASE_START;
    load_later.step = load_error ? 6'd0 : 6'd2;
  end

  // Scratch and sample port use of an operation, kept in flops beside the head for the arbiter
  function automatic logic [1:0] port_use(input op_t op);
    logic unit;

    unit = (op.kind == KIND_FMA) || (op.kind == KIND_MUL);
    port_use[0] = unit && ((op.src_a == SRC_SCRATCH) || (op.src_b == SRC_SCRATCH) || (op.src_c == SRC_SCRATCH));
    port_use[1] = unit && ((op.src_a == SRC_SAMPLE) || (op.src_b == SRC_SAMPLE) || (op.src_c == SRC_SAMPLE));
  endfunction

  logic [1:0] head_ports;

  assign scratch_port = head_ports[0];
  assign sample_port = head_ports[1];

  // The lookahead shifts by one operation on every issue or decision. A diverted decision refills
  // it from the new state over two cycles, one stage each, so no cycle steps and decodes at once.
  logic   shift;
  state_t source;
  move_t  moved;
  op_t    decoded;

  assign shift = issue || (pass && !divert);
  assign source = (refill == 2'd2) ? state : ((refill == 2'd1) ? after : later);
  assign moved = follow(source, reference);
  assign decoded = decode(source, peak);

  // A context entering a phase becomes the youngest in the arbiter's age order
  assign entered = (shift && after_enters) || (pass && divert && divert_enters) || (load && !load_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      after <= '0;
      later <= '0;
      head <= '0;
      head_ports <= 2'd0;
      following <= '0;
      after_enters <= 1'b0;
      later_enters <= 1'b0;
      refill <= 2'd0;
    end else if (shift) begin
      state <= after;
      head <= following;
      head_ports <= port_use(following);
      after <= later;
      after_enters <= later_enters;
      following <= decoded;
      later <= moved.state;
      later_enters <= moved.entering;
    end else if (pass) begin
      state <= diverted;
      head <= pseudo(KIND_NONE);
      head_ports <= 2'd0;
      refill <= 2'd2;
    end else if (load) begin
      state <= loaded;
      head <= decode(loaded, load_peak);
      head_ports <= port_use(decode(loaded, load_peak));
      after <= load_after;
      following <= decode(load_after, load_peak);
      later <= load_later;
      after_enters <= 1'b0;
      later_enters <= 1'b0;
      refill <= 2'd0;
    end else if (refill == 2'd2) begin
      head <= decoded;
      head_ports <= port_use(decoded);
      after <= moved.state;
      after_enters <= moved.entering;
      refill <= 2'd1;
    end else if (refill == 2'd1) begin
      following <= decoded;
      later <= moved.state;
      later_enters <= moved.entering;
      refill <= 2'd0;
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

  // Scoreboard: a register can be read or written once its count is at most one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 16; n++) begin
        count[n] <= 3'd0;
        near[n] <= 1'b0;
        from_mul[n] <= 1'b0;
      end
    end else begin
      for (int n = 0; n < 16; n++) begin
        if (issue && (head.dest == DEST_REG) && (head.dest_reg == 4'(n))) begin
          count[n] <= (head.kind == KIND_FMA) ? 3'd6 : 3'd4;
          near[n] <= 1'b0;
          from_mul[n] <= head.kind == KIND_MUL;
        end else if (count[n] != 3'd0) begin
          count[n] <= count[n] - 3'd1;
          near[n] <= count[n] == 3'd2;
        end
      end
    end
  end

  // Scratch words written by an operation still in a unit
  logic [15:0] written;
  logic [15:0] claimed;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      written[n] = (fma_done && (fma_tag.dest == DEST_SCRATCH) && (fma_tag.index == 4'(n))) ||
                   (mul_done && (mul_tag.dest == DEST_SCRATCH) && (mul_tag.index == 4'(n)));
      claimed[n] = issue && (head.dest == DEST_SCRATCH) && (head.pixel == 4'(n));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 16'd0;
    end else begin
      pending <= claimed | (pending & ~written);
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

  // Readiness one cycle ahead: of the following operation if the head leaves now, else of the
  // head. A register stays busy next cycle while its count is above two, or when the head now
  // issues a write to it.
  function automatic logic clear(input op_t op, input logic [15:0] held, input logic [15:0] words);
    logic a;
    logic b;
    logic c;
    logic wind;
    logic dest;
    logic scratch;

    a = (op.src_a == SRC_REG) && held[op.reg_a];
    b = (op.src_b == SRC_REG) && held[op.reg_b];
    c = (op.src_c == SRC_REG) && held[op.reg_c];
    wind = (op.result == RESULT_NORMAL) && held[R_WIND];
    dest = (op.dest == DEST_REG) && held[op.dest_reg];
    scratch = ((op.src_a == SRC_SCRATCH) || (op.src_b == SRC_SCRATCH) || (op.src_c == SRC_SCRATCH) ||
               (op.dest == DEST_SCRATCH)) && words[op.pixel];
    case (op.kind)
      KIND_FMA:    clear = !a && !b && !c && !dest && !scratch;
      KIND_MUL:    clear = !a && !b && !dest && !scratch;
      KIND_RESULT: clear = !a && !b && !c && !wind;
      default:     clear = 1'b0;
    endcase
  endfunction

  logic [15:0] held;
  logic [15:0] held_after;
  logic [15:0] words;
  logic [15:0] words_after;
  logic        head_clear;
  logic        following_clear;

  // The head's own write is taken as issued here, so the late issue only selects the result
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      held[n] = count[n] > 3'd2;
      held_after[n] = held[n] || ((head.dest == DEST_REG) && (head.dest_reg == 4'(n)));
      words_after[n] = words[n] || ((head.dest == DEST_SCRATCH) && (head.pixel == 4'(n)));
    end
  end

  assign words = pending & ~written;

  assign head_clear = clear(head, held, words);
  assign following_clear = clear(following, held_after, words_after);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fma_ready <= 1'b0;
      mul_ready <= 1'b0;
      result_ready <= 1'b0;
    end else if (shift) begin
      fma_ready <= following_clear && (following.kind == KIND_FMA);
      mul_ready <= following_clear && (following.kind == KIND_MUL);
      result_ready <= following_clear && (following.kind == KIND_RESULT);
    end else if (pass || (refill == 2'd2)) begin
      fma_ready <= 1'b0;
      mul_ready <= 1'b0;
      result_ready <= 1'b0;
    end else if (load) begin
      fma_ready <= 1'b0;
      mul_ready <= !load_error;
      result_ready <= load_error;
    end else begin
      fma_ready <= head_clear && (head.kind == KIND_FMA);
      mul_ready <= head_clear && (head.kind == KIND_MUL);
      result_ready <= head_clear && (head.kind == KIND_RESULT);
    end
  end

  // Decisions wait for their unit results or for wind mapping
  always_comb begin
    case (head.kind)
      KIND_CHECK:    waiting_done = checks == 3'd0;
      KIND_REFWAIT:  waiting_done = reference_done[parity];
      KIND_WINDWAIT: waiting_done = words_ready;
      default:       waiting_done = 1'b0;
    endcase
  end

  // Operand selects for the issue registers: the FMA view on ports 0-2, the multiplier view on 3-4
  logic [3:0] source_reg [5];
  logic       uses_scratch;
  source_t    port_kind [5];
  logic       port_active [5];

  assign source_reg[0] = head.reg_a;
  assign source_reg[1] = head.reg_b;
  assign source_reg[2] = head.reg_c;
  assign source_reg[3] = (head.kind == KIND_RESULT) ? R_WIND : head.reg_a;
  assign source_reg[4] = head.reg_b;
  assign uses_scratch = (head.src_a == SRC_SCRATCH) || (head.src_b == SRC_SCRATCH) || (head.src_c == SRC_SCRATCH);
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
  assign bulk_next = shift ? (after.phase == PHASE_PASS2) : (!pass && !load && (state.phase == PHASE_PASS2));
  assign wants_lock = (head.kind == KIND_REFWAIT) && reference_done[parity] && reference_valid[parity];
  assign releases_lock = (issue && (head.imm == IMM_FRACTION)) || (pass && (head.kind == KIND_WINDWAIT) && words_nan);

endmodule
