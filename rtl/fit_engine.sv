// Fit engine: fits a Lorentzian to each gate's 16 samples by Gauss-Newton iterations and maps the
// center to wind through the response table. Up to NUM_CONTEXTS gates are in flight, each with its
// own registers, sample buffer and pixel scratch, and they share one fp_fma and one fp_mul through
// the sequencer's arbiter. Every result leaves the unit's output register straight into the
// register file, the scratch or wind mapping, and is bypassed to the operand stage in that cycle.

module fit_engine
  import popa_pkg::*;
  import fit_pkg::*;
#(
  parameter int NUM_CONTEXTS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,
  input  cfg_t                    cfg,

  // Sample load
  output logic [NUM_CONTEXTS-1:0] ld_ctx_ready,
  input  logic                    ld_valid,
  input  logic [1:0]              ld_ctx,
  input  logic [3:0]              ld_pixel,
  input  logic [31:0]             ld_data,
  input  logic                    ld_start,
  input  logic [5:0]              ld_gate,
  input  logic [3:0]              ld_peak,
  input  logic                    ld_ref,
  input  logic                    ld_error,
  input  logic                    meas_start,
  input  logic [6:0]              meas_gates,

  // Results
  output logic                    rs_valid,
  output logic                    rs_meas,
  output logic [5:0]              rs_gate,
  output logic [31:0]             rs_wind,
  output logic [31:0]             rs_center,
  output logic [31:0]             rs_width,
  output logic [31:0]             rs_amp,
  input  logic                    rs_ready,
  output logic                    meas_end,

  // Table access from the command link
  input  logic                    tbl_cmd_req,
  input  logic                    tbl_cmd_write,
  input  logic [7:0]              tbl_cmd_addr,
  input  logic [31:0]             tbl_cmd_wdata,
  output logic                    tbl_cmd_done,
  output logic [31:0]             tbl_cmd_rdata,

  // Events, activity and performance
  output logic                    ev_ref_invalid,
  output logic                    ev_tbl_clamp,
  output logic                    ev_fit_invalid,
  output logic                    fit_active,
  output logic                    perf_valid,
  output logic [31:0]             perf_cycles,
  output logic [6:0]              perf_gates
);

  localparam int N = NUM_CONTEXTS;
  localparam int INDEX_WIDTH = $clog2(16 * N);

  // Issue registers
  logic                    fma_issue;
  logic                    mul_issue;
  logic                    mul_seed;
  logic                    result_issue;
  logic [SELECTS-1:0]      port_select [5];
  logic [16*N-1:0]         read_select [5][4];
  logic [16*N-1:0]         scratch_select;
  logic [16*N-1:0]         sample_select;
  logic                    fma_negate_a;
  logic                    fma_negate_c;
  immediate_t              fma_imm;
  logic signed [4:0]       fma_integer;
  logic                    fma_parity;
  immediate_t              mul_imm;
  logic signed [4:0]       mul_integer;
  logic                    mul_parity;
  tag_t                    fma_tag;
  tag_t                    mul_tag;
  logic [5:0]              result_gate;

  // Operands and unit outputs
  logic [31:0]             read_data [5];
  logic [31:0]             scratch_data;
  logic [31:0]             sample_data;
  logic                    fma_valid;
  logic [31:0]             fma_a;
  logic [31:0]             fma_b;
  logic [31:0]             fma_c;
  tag_t                    fma_in_tag;
  logic                    mul_valid;
  logic                    mul_op;
  logic [31:0]             mul_a;
  logic [31:0]             mul_b;
  tag_t                    mul_in_tag;
  logic                    fma_out_valid;
  tag_t                    fma_out_tag;
  logic [31:0]             fma_result;
  logic                    mul_out_valid;
  tag_t                    mul_out_tag;
  logic [31:0]             mul_result;

  // Wind mapping
  logic [1:0]              reference_done;
  logic [1:0]              reference_valid;
  logic                    words_ready;
  logic                    words_nan;
  logic                    release_words;
  logic                    reference_start;
  logic                    reference_start_parity;
  logic [1:0]              reference_fail;
  logic [N-1:0]            context_parity;
  logic [31:0]             base [2];
  logic [31:0]             t0;
  logic [31:0]             t1;
  logic [31:0]             fraction;

  fit_sequencer #(
    .NUM_CONTEXTS (N)
  ) u_seq (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .threshold              (cfg.fit_threshold),
    .ld_valid               (ld_valid),
    .ld_ctx                 (ld_ctx),
    .ld_start               (ld_start),
    .ld_gate                (ld_gate),
    .ld_peak                (ld_peak),
    .ld_ref                 (ld_ref),
    .ld_error               (ld_error),
    .meas_start             (meas_start),
    .meas_gates             (meas_gates),
    .ld_ctx_ready           (ld_ctx_ready),
    .fma_out_valid          (fma_out_valid),
    .fma_out_tag            (fma_out_tag),
    .fma_result             (fma_result),
    .mul_out_valid          (mul_out_valid),
    .mul_out_tag            (mul_out_tag),
    .mul_result             (mul_result),
    .reference_done         (reference_done),
    .reference_valid        (reference_valid),
    .words_ready            (words_ready),
    .words_nan              (words_nan),
    .release_words          (release_words),
    .reference_start        (reference_start),
    .reference_start_parity (reference_start_parity),
    .reference_fail         (reference_fail),
    .context_parity         (context_parity),
    .fma_issue              (fma_issue),
    .mul_issue              (mul_issue),
    .mul_seed               (mul_seed),
    .result_issue           (result_issue),
    .port_select            (port_select),
    .read_select            (read_select),
    .scratch_select         (scratch_select),
    .sample_select          (sample_select),
    .fma_negate_a           (fma_negate_a),
    .fma_negate_c           (fma_negate_c),
    .fma_imm                (fma_imm),
    .fma_integer            (fma_integer),
    .fma_parity             (fma_parity),
    .mul_imm                (mul_imm),
    .mul_integer            (mul_integer),
    .mul_parity             (mul_parity),
    .fma_tag                (fma_tag),
    .mul_tag                (mul_tag),
    .result_gate            (result_gate),
    .rs_valid               (rs_valid),
    .rs_ready               (rs_ready),
    .rs_meas                (rs_meas),
    .meas_end               (meas_end),
    .perf_valid             (perf_valid),
    .perf_cycles            (perf_cycles),
    .perf_gates             (perf_gates),
    .ev_fit_invalid         (ev_fit_invalid),
    .ev_ref_invalid         (ev_ref_invalid),
    .fit_active             (fit_active)
  );

  // Write-back from the unit output registers
  logic                   fma_reg_write;
  logic                   mul_reg_write;
  logic                   fma_scratch_write;
  logic                   mul_scratch_write;
  logic [INDEX_WIDTH-1:0] fma_index;
  logic [INDEX_WIDTH-1:0] mul_index;
  logic                   base_write;
  logic                   base_parity;

  assign fma_reg_write = fma_out_valid && (fma_out_tag.dest == DEST_REG);
  assign mul_reg_write = mul_out_valid && (mul_out_tag.dest == DEST_REG);
  assign fma_scratch_write = fma_out_valid && (fma_out_tag.dest == DEST_SCRATCH);
  assign mul_scratch_write = mul_out_valid && (mul_out_tag.dest == DEST_SCRATCH);
  assign fma_index = INDEX_WIDTH'({fma_out_tag.context_index, fma_out_tag.index});
  assign mul_index = INDEX_WIDTH'({mul_out_tag.context_index, mul_out_tag.index});
  assign base_write = fma_out_valid && (fma_out_tag.dest == DEST_BASE);
  always_comb begin
    base_parity = 1'b0;
    for (int c = 0; c < N; c++) begin
      if (fma_out_tag.context_index == 2'(c)) begin
        base_parity = context_parity[c];
      end
    end
  end

  fit_regfile #(
    .NUM_CONTEXTS (N)
  ) u_regfile (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .fma_write   (fma_reg_write),
    .fma_index   (fma_index),
    .fma_data    (fma_result),
    .mul_write   (mul_reg_write),
    .mul_index   (mul_index),
    .mul_data    (mul_result),
    .read_select (read_select),
    .read_data   (read_data)
  );

  fit_samples #(
    .NUM_CONTEXTS (N)
  ) u_samples (
    .clk            (clk),
    .scan_mode      (scan_mode),
    .load_valid     (ld_valid),
    .load_context   (ld_ctx),
    .load_pixel     (ld_pixel),
    .load_data      (ld_data),
    .fma_write      (fma_scratch_write),
    .fma_index      (fma_index),
    .fma_data       (fma_result),
    .mul_write      (mul_scratch_write),
    .mul_index      (mul_index),
    .mul_data       (mul_result),
    .sample_select  (sample_select),
    .scratch_select (scratch_select),
    .sample_data    (sample_data),
    .scratch_data   (scratch_data)
  );

  fit_operand u_operand (
    .clk          (clk),
    .rst_n        (rst_n),
    .fma_issue    (fma_issue),
    .mul_issue    (mul_issue),
    .mul_seed     (mul_seed),
    .result_issue (result_issue),
    .port_select  (port_select),
    .fma_negate_a (fma_negate_a),
    .fma_negate_c (fma_negate_c),
    .fma_imm      (fma_imm),
    .fma_integer  (fma_integer),
    .fma_parity   (fma_parity),
    .mul_imm      (mul_imm),
    .mul_integer  (mul_integer),
    .mul_parity   (mul_parity),
    .fma_tag      (fma_tag),
    .mul_tag      (mul_tag),
    .result_gate  (result_gate),
    .read_data    (read_data),
    .scratch_data (scratch_data),
    .sample_data  (sample_data),
    .fma_result   (fma_result),
    .mul_result   (mul_result),
    .scale        (cfg.tbl_scale),
    .offset       (cfg.tbl_offset),
    .base         (base),
    .t0           (t0),
    .t1           (t1),
    .fraction     (fraction),
    .fma_valid    (fma_valid),
    .fma_a        (fma_a),
    .fma_b        (fma_b),
    .fma_c        (fma_c),
    .fma_in_tag   (fma_in_tag),
    .mul_valid    (mul_valid),
    .mul_op       (mul_op),
    .mul_a        (mul_a),
    .mul_b        (mul_b),
    .mul_in_tag   (mul_in_tag),
    .rs_valid     (rs_valid),
    .rs_gate      (rs_gate),
    .rs_wind      (rs_wind),
    .rs_center    (rs_center),
    .rs_width     (rs_width),
    .rs_amp       (rs_amp)
  );

  fp_fma #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_fma (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fma_valid),
    .a         (fma_a),
    .b         (fma_b),
    .c         (fma_c),
    .in_tag    (fma_in_tag),
    .out_valid (fma_out_valid),
    .out_tag   (fma_out_tag),
    .result    (fma_result)
  );

  fp_mul #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (mul_valid),
    .op        (mul_op),
    .a         (mul_a),
    .b         (mul_b),
    .in_tag    (mul_in_tag),
    .out_valid (mul_out_valid),
    .out_tag   (mul_out_tag),
    .result    (mul_result)
  );

  wind_map u_wind (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .result                 (fma_result),
    .capture                (fma_out_valid && fma_out_tag.capture),
    .base_write             (base_write),
    .base_parity            (base_parity),
    .reference_start        (reference_start),
    .reference_start_parity (reference_start_parity),
    .reference_fail         (reference_fail),
    .release_words          (release_words),
    .reference_done         (reference_done),
    .reference_valid        (reference_valid),
    .base                   (base),
    .words_ready            (words_ready),
    .words_nan              (words_nan),
    .t0                     (t0),
    .t1                     (t1),
    .fraction               (fraction),
    .tbl_cmd_req            (tbl_cmd_req),
    .tbl_cmd_write          (tbl_cmd_write),
    .tbl_cmd_addr           (tbl_cmd_addr),
    .tbl_cmd_wdata          (tbl_cmd_wdata),
    .tbl_cmd_done           (tbl_cmd_done),
    .tbl_cmd_rdata          (tbl_cmd_rdata),
    .ev_tbl_clamp           (ev_tbl_clamp)
  );

endmodule
