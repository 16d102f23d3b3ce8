// Fit engine operation encodings

package fit_pkg;

  // Head of a context's sequence
  typedef enum logic [2:0] {
    KIND_NONE     = 3'd0,
    KIND_FMA      = 3'd1,
    KIND_MUL      = 3'd2,
    KIND_CHECK    = 3'd3,
    KIND_REFWAIT  = 3'd4,
    KIND_WINDWAIT = 3'd5,
    KIND_RESULT   = 3'd6
  } kind_t;

  // Operand sources as named in the sequence
  typedef enum logic [2:0] {
    SRC_ZERO    = 3'd0,
    SRC_REG     = 3'd1,
    SRC_SCRATCH = 3'd2,
    SRC_SAMPLE  = 3'd3,
    SRC_IMM     = 3'd4,
    SRC_ONE     = 3'd5
  } source_t;

  // Operand select after the scoreboard, one-hot into the operand stage
  localparam int SEL_REG     = 0;
  localparam int SEL_FMA     = 1;
  localparam int SEL_MUL     = 2;
  localparam int SEL_SCRATCH = 3;
  localparam int SEL_SAMPLE  = 4;
  localparam int SEL_IMM     = 5;
  localparam int SEL_ONE     = 6;
  localparam int SELECTS     = 7;

  // Immediate values, resolved in the operand stage
  typedef enum logic [3:0] {
    IMM_INTEGER        = 4'd0,
    IMM_HALF           = 4'd1,
    IMM_MINUS_QUARTER  = 4'd2,
    IMM_MINUS_TWO      = 4'd3,
    IMM_TWO            = 4'd4,
    IMM_QUARTER        = 4'd5,
    IMM_MINUS_HALF     = 4'd6,
    IMM_THREE_HALVES   = 4'd7,
    IMM_SCALE          = 4'd8,
    IMM_OFFSET         = 4'd9,
    IMM_BASE           = 4'd10,
    IMM_T0             = 4'd11,
    IMM_T1             = 4'd12,
    IMM_FRACTION       = 4'd13,
    IMM_NAN            = 4'd14
  } immediate_t;

  typedef enum logic [1:0] {
    DEST_NONE    = 2'd0,
    DEST_REG     = 2'd1,
    DEST_SCRATCH = 2'd2,
    DEST_BASE    = 2'd3
  } dest_t;

  typedef enum logic [2:0] {
    CHECK_NONE     = 3'd0,
    CHECK_NEGATIVE = 3'd1,
    CHECK_POSITIVE = 3'd2,
    CHECK_FINITE   = 3'd3,
    CHECK_CENTER   = 3'd4,
    CHECK_STEP     = 3'd5
  } check_t;

  // Result write: all four NaN, wind NaN only, or all from registers
  typedef enum logic [1:0] {
    RESULT_NAN      = 2'd0,
    RESULT_WIND_NAN = 2'd1,
    RESULT_NORMAL   = 2'd2
  } result_t;

  typedef struct packed {
    kind_t             kind;
    logic              seed;
    source_t           src_a;
    source_t           src_b;
    source_t           src_c;
    logic [3:0]        reg_a;
    logic [3:0]        reg_b;
    logic [3:0]        reg_c;
    logic              neg_a;
    logic              neg_c;
    logic [3:0]        pixel;
    immediate_t        imm;
    logic signed [4:0] imm_integer;
    dest_t             dest;
    logic [3:0]        dest_reg;
    check_t            check;
    logic              capture;
    result_t           result;
  } op_t;

  // Carried through the units beside each operation
  typedef struct packed {
    logic [1:0] context_index;
    dest_t      dest;
    logic [3:0] index;
    check_t     check;
    logic       capture;
  } tag_t;

  localparam int TAG_WIDTH = $bits(tag_t);

  // Register roles
  localparam logic [3:0] R_OFFSET = 4'd0;
  localparam logic [3:0] R_K      = 4'd1;
  localparam logic [3:0] R_AMP    = 4'd2;
  localparam logic [3:0] R_SHIFT  = 4'd3;
  localparam logic [3:0] R_WIDTH  = 4'd4;
  localparam logic [3:0] R_WIND   = 4'd8;

endpackage
