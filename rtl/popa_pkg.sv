// Popa-FDP shared types and constants

package popa_pkg;

  // Configuration seen by the datapath units
  typedef struct packed {
    logic             run;
    logic             ecc_inject_en;
    logic [5:0]       ecc_inject_mask;
    logic [5:0]       ecc_inject_gate;
    logic [5:0]       shots;
    logic [6:0]       gates;
    logic [5:0]       ref_gate;
    logic [63:0]      bg_mask;
    logic [23:0]      bg_recip;
    logic [31:0]      fit_threshold;
    logic [31:0]      tbl_scale;
    logic [31:0]      tbl_offset;
    logic [63:0][7:0] gate_len;
    logic [15:0][15:0] dark;
  } cfg_t;

  // Response status codes
  localparam logic [1:0] RESP_OK            = 2'd0;
  localparam logic [1:0] RESP_REFUSED       = 2'd1;
  localparam logic [1:0] RESP_CORE_IN_RESET = 2'd2;
  localparam logic [1:0] RESP_BAD_ADDRESS   = 2'd3;

  // Register addresses
  localparam logic [11:0] ADDR_CTRL            = 12'h000;
  localparam logic [11:0] ADDR_STATUS          = 12'h001;
  localparam logic [11:0] ADDR_SHOTS           = 12'h002;
  localparam logic [11:0] ADDR_GATES           = 12'h003;
  localparam logic [11:0] ADDR_REF_GATE        = 12'h004;
  localparam logic [11:0] ADDR_BG_MASK_LO      = 12'h005;
  localparam logic [11:0] ADDR_BG_MASK_HI      = 12'h006;
  localparam logic [11:0] ADDR_BG_RECIP        = 12'h007;
  localparam logic [11:0] ADDR_FIT_THRESHOLD   = 12'h008;
  localparam logic [11:0] ADDR_TBL_SCALE       = 12'h009;
  localparam logic [11:0] ADDR_TBL_OFFSET      = 12'h00A;
  localparam logic [11:0] ADDR_ECC_INJECT      = 12'h00B;
  localparam logic [11:0] ADDR_CNT_ECC_SINGLE  = 12'h010;
  localparam logic [11:0] ADDR_CNT_ECC_DOUBLE  = 12'h011;
  localparam logic [11:0] ADDR_CNT_SHOT_ERROR  = 12'h012;
  localparam logic [11:0] ADDR_CNT_STALL       = 12'h013;
  localparam logic [11:0] ADDR_CNT_REF_INVALID = 12'h014;
  localparam logic [11:0] ADDR_CNT_TBL_CLAMP   = 12'h015;
  localparam logic [11:0] ADDR_CNT_FIT_INVALID = 12'h016;
  localparam logic [11:0] ADDR_CNT_MEAS_DONE   = 12'h017;
  localparam logic [11:0] ADDR_FIT_CYCLES      = 12'h018;
  localparam logic [11:0] ADDR_FIT_GATES       = 12'h019;
  localparam logic [11:0] ADDR_GATE_LEN_BASE   = 12'h040;
  localparam logic [11:0] ADDR_DARK_BASE       = 12'h080;
  localparam logic [11:0] ADDR_TABLE_BASE      = 12'h100;

  localparam int NUM_COUNTERS = 8;

  // Bits of CTRL and STATUS
  localparam int CTRL_RUN           = 0;
  localparam int CTRL_ABORT         = 1;
  localparam int CTRL_ECC_INJECT_EN = 2;
  localparam int STATUS_BUSY     = 0;
  localparam int STATUS_RUN      = 1;
  localparam int STATUS_BUFFER   = 2;
  localparam int STATUS_FIT_IDLE = 3;

endpackage
