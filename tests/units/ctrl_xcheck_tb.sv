// Four-state check of the control units: no control output is unknown from reset on
`timescale 1ns / 1ps

module ctrl_xcheck_tb;

  import popa_pkg::*;

  int passed = 0;
  int failed = 0;

  logic clk = 1'b0;
  logic cmd_clk = 1'b0;
  logic rst_raw_n = 1'b0;
  logic cmd_rst_raw_n = 1'b0;
  logic rst_n;
  logic cmd_rst_n;

  always #3.75 clk = ~clk;
  always #10 cmd_clk = ~cmd_clk;

  logic [15:0] cmd_rx_data = 16'd0;
  logic        cmd_rx_first = 1'b0;
  logic        cmd_rx_valid = 1'b0;
  logic        cmd_rx_ready;
  logic [15:0] cmd_tx_data;
  logic        cmd_tx_first;
  logic        cmd_tx_valid;
  logic        link_start;
  logic        link_write;
  logic [11:0] link_addr;
  logic [31:0] link_wdata;
  logic        link_done;
  logic [1:0]  link_status;
  logic [31:0] link_rdata;
  logic        acc_req;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [1:0]  acc_status;
  logic [31:0] acc_rdata;
  cfg_t        cfg;
  logic        abort;
  logic        tbl_cmd_req;
  logic        tbl_cmd_write;
  logic [7:0]  tbl_cmd_addr;
  logic [31:0] tbl_cmd_wdata;
  logic        rs_valid = 1'b0;
  logic        rs_ready;
  logic        meas_end = 1'b0;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic        res_active;
  logic        ev_meas_done;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_raw_n),
    .scan_mode  (1'b0),
    .sync_rst_n (rst_n)
  );

  reset_sync u_cmd_reset (
    .clk        (cmd_clk),
    .rst_n      (cmd_rst_raw_n),
    .scan_mode  (1'b0),
    .sync_rst_n (cmd_rst_n)
  );

  cmd_link u_link (
    .cmd_clk      (cmd_clk),
    .cmd_rst_n    (cmd_rst_n),
    .cmd_rx_data  (cmd_rx_data),
    .cmd_rx_first (cmd_rx_first),
    .cmd_rx_valid (cmd_rx_valid),
    .cmd_rx_ready (cmd_rx_ready),
    .cmd_tx_data  (cmd_tx_data),
    .cmd_tx_first (cmd_tx_first),
    .cmd_tx_valid (cmd_tx_valid),
    .cmd_tx_ready (1'b1),
    .link_start   (link_start),
    .link_write   (link_write),
    .link_addr    (link_addr),
    .link_wdata   (link_wdata),
    .link_done    (link_done),
    .link_status  (link_status),
    .link_rdata   (link_rdata)
  );

  cmd_bridge u_bridge (
    .cmd_clk     (cmd_clk),
    .cmd_rst_n   (cmd_rst_n),
    .link_start  (link_start),
    .link_write  (link_write),
    .link_addr   (link_addr),
    .link_wdata  (link_wdata),
    .link_done   (link_done),
    .link_status (link_status),
    .link_rdata  (link_rdata),
    .clk         (clk),
    .rst_n       (rst_n),
    .acc_req     (acc_req),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_done    (acc_done),
    .acc_status  (acc_status),
    .acc_rdata   (acc_rdata)
  );

  cfg_regs u_cfg (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .tbl_cmd_done   (tbl_cmd_req),
    .tbl_cmd_rdata  (32'd0),
    .ev_ecc_single  (1'b0),
    .ev_ecc_double  (1'b0),
    .ev_shot_error  (1'b0),
    .ev_stall       (1'b0),
    .ev_ref_invalid (1'b0),
    .ev_tbl_clamp   (1'b0),
    .ev_fit_invalid (1'b0),
    .ev_meas_done   (ev_meas_done),
    .front_active   (1'b0),
    .bg_active      (1'b0),
    .fit_active     (1'b0),
    .res_active     (res_active),
    .active_buffer  (1'b0),
    .perf_valid     (1'b0),
    .perf_cycles    (32'd0),
    .perf_gates     (7'd0)
  );

  result_out u_result (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg          (cfg),
    .rs_valid     (rs_valid),
    .rs_meas      (1'b0),
    .rs_gate      (6'd0),
    .rs_wind      (32'h1),
    .rs_center    (32'h2),
    .rs_width     (32'h3),
    .rs_amp       (32'h4),
    .rs_ready     (rs_ready),
    .meas_end     (meas_end),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_ready    (1'b1),
    .res_active   (res_active),
    .ev_meas_done (ev_meas_done)
  );

  // Every control output, sampled on both clocks once the resets have been applied
  logic [13:0] core_controls;
  logic [4:0]  link_controls;
  bit          armed = 1'b0;

  assign core_controls = {acc_req, acc_done, abort, tbl_cmd_req, rs_ready, res_valid, res_last, res_active, ev_meas_done,
                          cfg.run, cfg.ecc_inject_en, cfg.shots[0], cfg.gates[0], u_bridge.ack};
  assign link_controls = {cmd_rx_ready, cmd_tx_valid, cmd_tx_first, link_start, link_done};

  always @(posedge clk) begin
    if (armed) begin
      if ($isunknown(core_controls)) begin
        failed++;
        $display("FAIL at %0.1f ns: core control unknown %b", $realtime, core_controls);
      end else begin
        passed++;
      end
    end
  end

  int tx_words = 0;
  int beats = 0;

  always @(posedge clk) begin
    beats <= beats + (res_valid === 1'b1);
  end

  always @(posedge cmd_clk) begin
    tx_words <= tx_words + (cmd_tx_valid === 1'b1);
    if (armed) begin
      if ($isunknown(link_controls)) begin
        failed++;
        $display("FAIL at %0.1f ns: link control unknown %b", $realtime, link_controls);
      end else begin
        passed++;
      end
    end
  end

  task automatic send_word(input logic [15:0] data, input bit first);
    @(negedge cmd_clk);
    cmd_rx_data = data;
    cmd_rx_first = first;
    cmd_rx_valid = 1'b1;
    @(posedge cmd_clk);
    while (!cmd_rx_ready) begin
      @(posedge cmd_clk);
    end
    @(negedge cmd_clk);
    cmd_rx_valid = 1'b0;
  endtask

  task automatic wait_response();
    @(posedge cmd_clk);
    while (!cmd_tx_valid) begin
      @(posedge cmd_clk);
    end
    while (cmd_tx_valid) begin
      @(posedge cmd_clk);
    end
  endtask

  initial begin
    #40;
    armed = 1'b1;
    #200;
    rst_raw_n = 1'b1;
    cmd_rst_raw_n = 1'b1;
    #400;

    send_word({1'b1, 3'd0, ADDR_GATES}, 1'b1);
    send_word(16'd2, 1'b0);
    send_word(16'd0, 1'b0);
    wait_response();
    send_word({1'b0, 3'd0, ADDR_STATUS}, 1'b1);
    wait_response();
    send_word({1'b0, 3'd0, 12'h123}, 1'b1);
    wait_response();

    @(negedge clk);
    rs_valid = 1'b1;
    @(negedge clk);
    rs_valid = 1'b0;
    meas_end = 1'b1;
    @(negedge clk);
    meas_end = 1'b0;
    #300;

    rst_raw_n = 1'b0;
    #100;
    rst_raw_n = 1'b1;
    cmd_rst_raw_n = 1'b0;
    #100;
    cmd_rst_raw_n = 1'b1;
    #500;

    if (tx_words != 7 || beats != 8) begin
      failed++;
      $display("FAIL: %0d response words and %0d result beats, expected 7 and 8", tx_words, beats);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
