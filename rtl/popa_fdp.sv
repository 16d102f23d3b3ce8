// Popa-FDP fringe-imaging Doppler processor.
// The detector stream is accumulated into one of two SRAM buffers while the other buffer is corrected for
// background, fitted gate by gate and mapped to wind. The command link runs on its own clock and reaches the
// configuration registers through a four-phase bridge.

module popa_fdp
  import popa_pkg::*;
#(
  parameter int NUM_CONTEXTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] det_data,
  input  logic        det_valid,
  input  logic        det_last,
  output logic        det_ready,

  output logic [31:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,

  input  logic        cmd_clk,
  input  logic        cmd_rst_n,
  input  logic [15:0] cmd_rx_data,
  input  logic        cmd_rx_first,
  input  logic        cmd_rx_valid,
  output logic        cmd_rx_ready,
  output logic [15:0] cmd_tx_data,
  output logic        cmd_tx_first,
  output logic        cmd_tx_valid,
  input  logic        cmd_tx_ready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // Resets
  logic core_rst_n;
  logic link_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  reset_sync u_link_reset (
    .clk        (cmd_clk),
    .rst_n      (cmd_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (link_rst_n)
  );

  // Command link and crossing
  logic        link_start;
  logic        link_write;
  logic [11:0] link_addr;
  logic [31:0] link_wdata;
  logic        link_done;
  logic [1:0]  link_status;
  logic [31:0] link_rdata;

  cmd_link u_link (
    .cmd_clk      (cmd_clk),
    .cmd_rst_n    (link_rst_n),
    .cmd_rx_data  (cmd_rx_data),
    .cmd_rx_first (cmd_rx_first),
    .cmd_rx_valid (cmd_rx_valid),
    .cmd_rx_ready (cmd_rx_ready),
    .cmd_tx_data  (cmd_tx_data),
    .cmd_tx_first (cmd_tx_first),
    .cmd_tx_valid (cmd_tx_valid),
    .cmd_tx_ready (cmd_tx_ready),
    .link_start   (link_start),
    .link_write   (link_write),
    .link_addr    (link_addr),
    .link_wdata   (link_wdata),
    .link_done    (link_done),
    .link_status  (link_status),
    .link_rdata   (link_rdata)
  );

  logic        acc_req;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [1:0]  acc_status;
  logic [31:0] acc_rdata;

  cmd_bridge u_bridge (
    .cmd_clk     (cmd_clk),
    .cmd_rst_n   (link_rst_n),
    .link_start  (link_start),
    .link_write  (link_write),
    .link_addr   (link_addr),
    .link_wdata  (link_wdata),
    .link_done   (link_done),
    .link_status (link_status),
    .link_rdata  (link_rdata),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .acc_req     (acc_req),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_done    (acc_done),
    .acc_status  (acc_status),
    .acc_rdata   (acc_rdata)
  );

  // Configuration and status
  cfg_t        cfg;
  logic        abort;
  logic        tbl_cmd_req;
  logic        tbl_cmd_write;
  logic [7:0]  tbl_cmd_addr;
  logic [31:0] tbl_cmd_wdata;
  logic        tbl_cmd_done;
  logic [31:0] tbl_cmd_rdata;

  logic        ev_ecc_single;
  logic        ev_ecc_double;
  logic        ev_shot_error;
  logic        ev_stall;
  logic        ev_ref_invalid;
  logic        ev_tbl_clamp;
  logic        ev_fit_invalid;
  logic        ev_meas_done;
  logic        front_active;
  logic        bg_active;
  logic        fit_active;
  logic        res_active;
  logic        active_buffer;
  logic        perf_valid;
  logic [31:0] perf_cycles;
  logic [6:0]  perf_gates;

  cfg_regs u_cfg (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .acc_req        (acc_req),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_status     (acc_status),
    .acc_rdata      (acc_rdata),
    .cfg            (cfg),
    .abort          (abort),
    .tbl_cmd_req    (tbl_cmd_req),
    .tbl_cmd_write  (tbl_cmd_write),
    .tbl_cmd_addr   (tbl_cmd_addr),
    .tbl_cmd_wdata  (tbl_cmd_wdata),
    .tbl_cmd_done   (tbl_cmd_done),
    .tbl_cmd_rdata  (tbl_cmd_rdata),
    .ev_ecc_single  (ev_ecc_single),
    .ev_ecc_double  (ev_ecc_double),
    .ev_shot_error  (ev_shot_error),
    .ev_stall       (ev_stall),
    .ev_ref_invalid (ev_ref_invalid),
    .ev_tbl_clamp   (ev_tbl_clamp),
    .ev_fit_invalid (ev_fit_invalid),
    .ev_meas_done   (ev_meas_done),
    .front_active   (front_active),
    .bg_active      (bg_active),
    .fit_active     (fit_active),
    .res_active     (res_active),
    .active_buffer  (active_buffer),
    .perf_valid     (perf_valid),
    .perf_cycles    (perf_cycles),
    .perf_gates     (perf_gates)
  );

  // Detector intake
  logic [1:0]  beat_valid;
  logic [7:0]  beat_addr;
  logic        beat_odd;
  logic        beat_first;
  logic [31:0] beat_data;
  logic        meas_ready;
  logic        meas_buffer;
  logic [5:0]  meas_shots;
  logic [1:0]  buffer_free;
  logic [1:0]  ecc_single_a;
  logic [1:0]  ecc_double_a;
  logic [1:0]  ecc_single_b;
  logic [1:0]  ecc_double_b;

  accum_front u_front (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg           (cfg),
    .abort         (abort),
    .det_data      (det_data),
    .det_valid     (det_valid),
    .det_last      (det_last),
    .det_ready     (det_ready),
    .beat_valid    (beat_valid),
    .beat_addr     (beat_addr),
    .beat_odd      (beat_odd),
    .beat_first    (beat_first),
    .beat_data     (beat_data),
    .meas_ready    (meas_ready),
    .meas_buffer   (meas_buffer),
    .meas_shots    (meas_shots),
    .buffer_free   (buffer_free),
    .ecc_single_a  (ecc_single_a),
    .ecc_double_a  (ecc_double_a),
    .ecc_single_b  (ecc_single_b),
    .ecc_double_b  (ecc_double_b),
    .ev_ecc_single (ev_ecc_single),
    .ev_ecc_double (ev_ecc_double),
    .ev_shot_error (ev_shot_error),
    .ev_stall      (ev_stall),
    .front_active  (front_active),
    .active_buffer (active_buffer)
  );

  // Accumulator banks, one per buffer
  logic [1:0]  rd_valid;
  logic [8:0]  rd_addr;
  logic        px_valid_a;
  logic [47:0] px_data_a;
  logic        px_error_a;
  logic        px_valid_b;
  logic [47:0] px_data_b;
  logic        px_error_b;

  accum_bank u_bank_a (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cfg        (cfg),
    .beat_valid (beat_valid[0]),
    .beat_addr  (beat_addr),
    .beat_odd   (beat_odd),
    .beat_first (beat_first),
    .beat_data  (beat_data),
    .rd_valid   (rd_valid[0]),
    .rd_addr    (rd_addr),
    .px_valid   (px_valid_a),
    .px_data    (px_data_a),
    .px_error   (px_error_a),
    .ecc_single (ecc_single_a),
    .ecc_double (ecc_double_a)
  );

  accum_bank u_bank_b (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cfg        (cfg),
    .beat_valid (beat_valid[1]),
    .beat_addr  (beat_addr),
    .beat_odd   (beat_odd),
    .beat_first (beat_first),
    .beat_data  (beat_data),
    .rd_valid   (rd_valid[1]),
    .rd_addr    (rd_addr),
    .px_valid   (px_valid_b),
    .px_data    (px_data_b),
    .px_error   (px_error_b),
    .ecc_single (ecc_single_b),
    .ecc_double (ecc_double_b)
  );

  // Background correction and context loading
  logic [NUM_CONTEXTS-1:0] ld_ctx_ready;
  logic                    ld_valid;
  logic [1:0]              ld_ctx;
  logic [3:0]              ld_pixel;
  logic [31:0]             ld_data;
  logic                    ld_start;
  logic [5:0]              ld_gate;
  logic [3:0]              ld_peak;
  logic                    ld_ref;
  logic                    ld_error;
  logic                    meas_start;
  logic [6:0]              meas_gates;

  bg_stage #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_bg (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg          (cfg),
    .meas_ready   (meas_ready),
    .meas_buffer  (meas_buffer),
    .meas_shots   (meas_shots),
    .buffer_free  (buffer_free),
    .rd_valid     (rd_valid),
    .rd_addr      (rd_addr),
    .px_valid_a   (px_valid_a),
    .px_data_a    (px_data_a),
    .px_error_a   (px_error_a),
    .px_valid_b   (px_valid_b),
    .px_data_b    (px_data_b),
    .px_error_b   (px_error_b),
    .ld_ctx_ready (ld_ctx_ready),
    .ld_valid     (ld_valid),
    .ld_ctx       (ld_ctx),
    .ld_pixel     (ld_pixel),
    .ld_data      (ld_data),
    .ld_start     (ld_start),
    .ld_gate      (ld_gate),
    .ld_peak      (ld_peak),
    .ld_ref       (ld_ref),
    .ld_error     (ld_error),
    .meas_start   (meas_start),
    .meas_gates   (meas_gates),
    .bg_active    (bg_active)
  );

  // Fit engine and wind mapping
  logic        rs_valid;
  logic        rs_meas;
  logic [5:0]  rs_gate;
  logic [31:0] rs_wind;
  logic [31:0] rs_center;
  logic [31:0] rs_width;
  logic [31:0] rs_amp;
  logic        rs_ready;
  logic        meas_end;

  fit_engine #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_fit (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .cfg            (cfg),
    .ld_ctx_ready   (ld_ctx_ready),
    .ld_valid       (ld_valid),
    .ld_ctx         (ld_ctx),
    .ld_pixel       (ld_pixel),
    .ld_data        (ld_data),
    .ld_start       (ld_start),
    .ld_gate        (ld_gate),
    .ld_peak        (ld_peak),
    .ld_ref         (ld_ref),
    .ld_error       (ld_error),
    .meas_start     (meas_start),
    .meas_gates     (meas_gates),
    .rs_valid       (rs_valid),
    .rs_meas        (rs_meas),
    .rs_gate        (rs_gate),
    .rs_wind        (rs_wind),
    .rs_center      (rs_center),
    .rs_width       (rs_width),
    .rs_amp         (rs_amp),
    .rs_ready       (rs_ready),
    .meas_end       (meas_end),
    .tbl_cmd_req    (tbl_cmd_req),
    .tbl_cmd_write  (tbl_cmd_write),
    .tbl_cmd_addr   (tbl_cmd_addr),
    .tbl_cmd_wdata  (tbl_cmd_wdata),
    .tbl_cmd_done   (tbl_cmd_done),
    .tbl_cmd_rdata  (tbl_cmd_rdata),
    .ev_ref_invalid (ev_ref_invalid),
    .ev_tbl_clamp   (ev_tbl_clamp),
    .ev_fit_invalid (ev_fit_invalid),
    .fit_active     (fit_active),
    .perf_valid     (perf_valid),
    .perf_cycles    (perf_cycles),
    .perf_gates     (perf_gates)
  );

  // Result buffer and stream
  result_out u_result (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg          (cfg),
    .rs_valid     (rs_valid),
    .rs_meas      (rs_meas),
    .rs_gate      (rs_gate),
    .rs_wind      (rs_wind),
    .rs_center    (rs_center),
    .rs_width     (rs_width),
    .rs_amp       (rs_amp),
    .rs_ready     (rs_ready),
    .meas_end     (meas_end),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_ready    (res_ready),
    .res_active   (res_active),
    .ev_meas_done (ev_meas_done)
  );

endmodule
