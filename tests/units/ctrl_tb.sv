// cmd_link, cmd_bridge, cfg_regs and result_out on both clocks at their real periods
`timescale 1ns / 1ps

module ctrl_tb;

  import popa_pkg::*;

  localparam int TIMEOUT_CYCLES = 20000;
  localparam int REPORT_LIMIT = 20;

  int passed = 0;
  int failed = 0;

  // Clocks and resets
  logic clk = 1'b0;
  logic cmd_clk = 1'b0;
  logic rst_raw_n = 1'b0;
  logic cmd_rst_raw_n = 1'b0;
  logic rst_n;
  logic cmd_rst_n;

  always #3.75 clk = ~clk;
  bit   cmd_clock_run = 1'b1;

  always #10 cmd_clk = cmd_clock_run ? ~cmd_clk : 1'b0;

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

  // Command link ports
  logic [15:0] cmd_rx_data = 16'd0;
  logic        cmd_rx_first = 1'b0;
  logic        cmd_rx_valid = 1'b0;
  logic        cmd_rx_ready;
  logic [15:0] cmd_tx_data;
  logic        cmd_tx_first;
  logic        cmd_tx_valid;
  logic        cmd_tx_ready = 1'b1;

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

  // Core side stand-ins
  cfg_t        cfg;
  logic        abort;
  logic        tbl_cmd_req;
  logic        tbl_cmd_write;
  logic [7:0]  tbl_cmd_addr;
  logic [31:0] tbl_cmd_wdata;
  logic        tbl_cmd_done;
  logic [31:0] tbl_cmd_rdata;
  logic [7:0]  events = 8'd0;
  logic        front_active = 1'b0;
  logic        bg_active = 1'b0;
  logic        fit_active = 1'b0;
  logic        active_buffer = 1'b0;
  logic        perf_valid = 1'b0;
  logic [31:0] perf_cycles = 32'd0;
  logic [6:0]  perf_gates = 7'd0;
  logic        res_active;
  logic        ev_meas_done;

  logic        rs_valid = 1'b0;
  logic        rs_meas = 1'b0;
  logic [5:0]  rs_gate = 6'd0;
  logic [31:0] rs_wind = 32'd0;
  logic [31:0] rs_center = 32'd0;
  logic [31:0] rs_width = 32'd0;
  logic [31:0] rs_amp = 32'd0;
  logic        rs_ready;
  logic        meas_end = 1'b0;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic        res_ready = 1'b1;

  // Units under test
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
    .cmd_tx_ready (cmd_tx_ready),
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
    .tbl_cmd_done   (tbl_cmd_done),
    .tbl_cmd_rdata  (tbl_cmd_rdata),
    .ev_ecc_single  (events[0]),
    .ev_ecc_double  (events[1]),
    .ev_shot_error  (events[2]),
    .ev_stall       (events[3]),
    .ev_ref_invalid (events[4]),
    .ev_tbl_clamp   (events[5]),
    .ev_fit_invalid (events[6]),
    .ev_meas_done   (events[7] | ev_meas_done),
    .front_active   (front_active),
    .bg_active      (bg_active),
    .fit_active     (fit_active),
    .res_active     (res_active),
    .active_buffer  (active_buffer),
    .perf_valid     (perf_valid),
    .perf_cycles    (perf_cycles),
    .perf_gates     (perf_gates)
  );

  result_out u_result (
    .clk          (clk),
    .rst_n        (rst_n),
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

  // Wrappers on their own
  logic        gate_enable = 1'b0;
  logic        gate_scan = 1'b0;
  logic        gated_clk;
  int          gated_edges = 0;
  logic        ram_enable = 1'b0;
  logic        ram_write = 1'b0;
  logic [7:0]  ram_addr = 8'd0;
  logic [31:0] ram_wdata = 32'd0;
  logic [31:0] ram_rdata;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_mode (gate_scan),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  sram_256x32 u_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  // Checks
  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("FAIL at %0.1f ns: %s", $realtime, message);
      end
    end
  endtask

  // Table stand-in
  // Answers each table access after a random delay, as wind mapping would when it
  // keeps u_tbl busy, and forgets the access on a core reset.
  logic [31:0] table_mem [256];
  int          table_delay_max = 8;
  int          table_countdown = 0;
  bit          table_serving = 1'b0;
  int          table_writes = 0;
  realtime     table_write_time;
  logic [7:0]  table_write_addr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_serving <= 1'b0;
      tbl_cmd_done <= 1'b0;
    end else begin
      tbl_cmd_done <= 1'b0;
      if (tbl_cmd_req && !table_serving && !tbl_cmd_done) begin
        table_serving <= 1'b1;
        table_countdown <= $urandom_range(table_delay_max, 0);
      end else if (table_serving && table_countdown > 0) begin
        table_countdown <= table_countdown - 1;
      end else if (table_serving) begin
        table_serving <= 1'b0;
        tbl_cmd_done <= 1'b1;
        tbl_cmd_rdata <= table_mem[tbl_cmd_addr];
        if (tbl_cmd_write) begin
          table_mem[tbl_cmd_addr] <= tbl_cmd_wdata;
          table_writes <= table_writes + 1;
          table_write_time <= $realtime;
          table_write_addr <= tbl_cmd_addr;
        end
      end
    end
  end

  // Core-side monitors
  int      abort_pulses = 0;
  int      reg_executes = 0;
  realtime execute_time;
  realtime req_rise_time;
  logic    req_before = 1'b0;

  always @(posedge clk) begin
    if (abort) begin
      abort_pulses <= abort_pulses + 1;
    end
    if (u_cfg.reg_write) begin
      reg_executes <= reg_executes + 1;
      execute_time <= $realtime;
    end
  end

  always @(posedge cmd_clk) begin
    if (u_bridge.req && !req_before) begin
      req_rise_time <= $realtime;
    end
    req_before <= u_bridge.req;
  end

  // Command link driver
  bit          tx_random = 1'b0;
  logic [16:0] responses [$];

  always @(negedge cmd_clk) begin
    cmd_tx_ready <= tx_random ? ($urandom_range(3, 0) != 0) : 1'b1;
  end

  always @(posedge cmd_clk) begin
    if (cmd_tx_valid && cmd_tx_ready) begin
      responses.push_back({cmd_tx_first, cmd_tx_data});
    end
  end

  task automatic send_word(input logic [15:0] data, input bit first);
    bit took;
    @(negedge cmd_clk);
    cmd_rx_data = data;
    cmd_rx_first = first;
    cmd_rx_valid = 1'b1;
    forever begin
      took = cmd_rx_ready;
      @(posedge cmd_clk);
      if (took) begin
        break;
      end
      @(negedge cmd_clk);
    end
  endtask

  task automatic release_rx();
    @(negedge cmd_clk);
    cmd_rx_valid = 1'b0;
  endtask

  task automatic send_packet(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [2:0] spare = 3'd0);
    send_word({write, spare, addr}, 1'b1);
    if (write) begin
      send_word(data[15:0], 1'b0);
      send_word(data[31:16], 1'b0);
    end
    release_rx();
  endtask

  task automatic next_response(output logic [16:0] word, output bit ok);
    int waited = 0;
    while (responses.size() == 0 && waited < TIMEOUT_CYCLES) begin
      @(posedge cmd_clk);
      waited++;
    end
    ok = responses.size() != 0;
    word = ok ? responses.pop_front() : 17'd0;
  endtask

  task automatic get_response(input bit write, input logic [11:0] addr, output logic [1:0] status, output logic [31:0] data);
    logic [16:0] word;
    bit ok;
    next_response(word, ok);
    check(ok, $sformatf("no response for address %03h", addr));
    check(word[16] == 1'b1, $sformatf("response header for %03h not marked first", addr));
    check(word[11:0] == addr && word[13:12] == 2'b00, $sformatf("response header %04h for address %03h", word[15:0], addr));
    status = word[15:14];
    data = 32'd0;
    if (ok && !write && status == RESP_OK) begin
      next_response(word, ok);
      check(ok && !word[16], "read data low word");
      data[15:0] = word[15:0];
      next_response(word, ok);
      check(ok && !word[16], "read data high word");
      data[31:16] = word[15:0];
    end
  endtask

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [1:0] status, output logic [31:0] rdata);
    send_packet(write, addr, wdata);
    get_response(write, addr, status, rdata);
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] status;
    logic [31:0] rdata;
    access(1'b1, addr, data, status, rdata);
    check(status == expected, $sformatf("write %03h status %0d, expected %0d", addr, status, expected));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [1:0] status;
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, status, rdata);
    check(status == RESP_OK, $sformatf("read %03h status %0d", addr, status));
    check(rdata == expected, $sformatf("read %03h gave %08h, expected %08h", addr, rdata, expected));
  endtask

  task automatic read_status_expect(input logic [11:0] addr, input logic [1:0] expected);
    logic [1:0] status;
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, status, rdata);
    check(status == expected, $sformatf("read %03h status %0d, expected %0d", addr, status, expected));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic cmd_cycles(input int count);
    repeat (count) @(posedge cmd_clk);
  endtask

  // Register model
  logic [31:0] model [logic [11:0]];

  function automatic logic [31:0] reset_value(input logic [11:0] addr);
    if (addr == ADDR_SHOTS || addr == ADDR_GATES) begin
      return 32'd1;
    end
    return 32'd0;
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] addr);
    if (addr >= ADDR_GATE_LEN_BASE && addr < ADDR_GATE_LEN_BASE + 64) begin
      return 32'h0000_00FF;
    end
    if (addr >= ADDR_DARK_BASE && addr < ADDR_DARK_BASE + 16) begin
      return 32'h0000_FFFF;
    end
    case (addr)
      ADDR_SHOTS: return 32'h0000_003F;
      ADDR_GATES: return 32'h0000_007F;
      ADDR_REF_GATE: return 32'h0000_003F;
      ADDR_BG_RECIP: return 32'h00FF_FFFF;
      ADDR_ECC_INJECT: return 32'h0000_3F3F;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] stored_value(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] value;
    value = data & field_mask(addr);
    if (addr == ADDR_SHOTS) begin
      value = value == 0 ? 32'd1 : (value > 32 ? 32'd32 : value);
    end
    if (addr == ADDR_GATES) begin
      value = value == 0 ? 32'd1 : (value > 64 ? 32'd64 : value);
    end
    return value;
  endfunction

  logic [11:0] setup_addrs [$];

  function automatic void model_reset();
    model.delete();
    foreach (setup_addrs[i]) begin
      model[setup_addrs[i]] = reset_value(setup_addrs[i]);
    end
    model[ADDR_ECC_INJECT] = 32'd0;
  endfunction

  function automatic bit cfg_matches_model();
    bit ok;
    ok = cfg.shots == model[ADDR_SHOTS][5:0];
    ok &= cfg.gates == model[ADDR_GATES][6:0];
    ok &= cfg.ref_gate == model[ADDR_REF_GATE][5:0];
    ok &= cfg.bg_mask == {model[ADDR_BG_MASK_HI], model[ADDR_BG_MASK_LO]};
    ok &= cfg.bg_recip == model[ADDR_BG_RECIP][23:0];
    ok &= cfg.fit_threshold == model[ADDR_FIT_THRESHOLD];
    ok &= cfg.tbl_scale == model[ADDR_TBL_SCALE];
    ok &= cfg.tbl_offset == model[ADDR_TBL_OFFSET];
    ok &= cfg.ecc_inject_mask == model[ADDR_ECC_INJECT][5:0];
    ok &= cfg.ecc_inject_gate == model[ADDR_ECC_INJECT][13:8];
    for (int g = 0; g < 64; g++) begin
      ok &= cfg.gate_len[g] == model[ADDR_GATE_LEN_BASE + 12'(g)][7:0];
    end
    for (int p = 0; p < 16; p++) begin
      ok &= cfg.dark[p] == model[ADDR_DARK_BASE + 12'(p)][15:0];
    end
    return ok;
  endfunction

  task automatic read_all_setup();
    foreach (setup_addrs[i]) begin
      read_expect(setup_addrs[i], model[setup_addrs[i]]);
    end
    read_expect(ADDR_ECC_INJECT, model[ADDR_ECC_INJECT]);
  endtask

  // Result stream model
  logic [32:0] expected_beats [$];
  int          beats_seen = 0;
  bit          res_random = 1'b0;
  bit          res_hold = 1'b0;
  logic        stalled = 1'b0;
  logic [32:0] stalled_beat;
  int          meas_done_pulses = 0;

  always @(negedge clk) begin
    res_ready <= !res_hold && (res_random ? ($urandom_range(2, 0) != 0) : 1'b1);
  end

  always @(posedge clk) begin
    if (ev_meas_done) begin
      meas_done_pulses <= meas_done_pulses + 1;
    end
    if (stalled && rst_n) begin
      check(res_valid && {res_last, res_data} == stalled_beat, "result beat changed while stalled");
    end
    stalled <= res_valid && !res_ready;
    stalled_beat <= {res_last, res_data};
    if (res_valid && res_ready) begin
      beats_seen <= beats_seen + 1;
      if (expected_beats.size() == 0) begin
        check(1'b0, $sformatf("unexpected result beat %08h", res_data));
      end else begin
        check({res_last, res_data} == expected_beats[0], $sformatf("result beat %0d: %0b %08h, expected %0b %08h", beats_seen, res_last, res_data, expected_beats[0][32], expected_beats[0][31:0]));
        void'(expected_beats.pop_front());
      end
    end
  end

  task automatic send_result(input logic meas, input logic [5:0] gate, input logic [31:0] values [4]);
    bit took;
    @(negedge clk);
    rs_valid = 1'b1;
    rs_meas = meas;
    rs_gate = gate;
    rs_wind = values[0];
    rs_center = values[1];
    rs_width = values[2];
    rs_amp = values[3];
    forever begin
      #0.5;
      took = rs_ready;
      @(posedge clk);
      if (took) begin
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    rs_valid = 1'b0;
  endtask

  task automatic end_measurement(input logic meas);
    @(negedge clk);
    meas_end = 1'b1;
    rs_meas = meas;
    @(negedge clk);
    meas_end = 1'b0;
  endtask

  // Fits one measurement's gates in a random order, the reference first, and queues
  // the beats the stream must give.
  task automatic run_measurement(input logic meas, input logic [6:0] gates, input logic [63:0] bg_mask, input logic [5:0] ref_gate);
    logic [5:0] order [$];
    logic [31:0] values [64][4];
    int last;
    last = -1;
    for (int g = 0; g < gates; g++) begin
      if (!bg_mask[g]) begin
        last = g;
        for (int k = 0; k < 4; k++) begin
          values[g][k] = $urandom;
        end
        if (g != ref_gate) begin
          order.push_back(6'(g));
        end
      end
    end
    order.shuffle();
    if (ref_gate < gates && !bg_mask[ref_gate]) begin
      order.push_front(ref_gate);
    end
    for (int g = 0; g < gates; g++) begin
      if (!bg_mask[g]) begin
        for (int k = 0; k < 4; k++) begin
          expected_beats.push_back({g == last && k == 3, values[g][k]});
        end
      end
    end
    foreach (order[i]) begin
      send_result(meas, order[i], values[order[i]]);
      if ($urandom_range(3, 0) == 0) begin
        core_cycles($urandom_range(20, 1));
      end
    end
    end_measurement(meas);
  endtask

  task automatic wait_stream_empty(input int limit);
    int waited = 0;
    while ((expected_beats.size() != 0 || res_active) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(expected_beats.size() == 0 && !res_active, $sformatf("stream did not drain, %0d beats left", expected_beats.size()));
  endtask

  // Reset helpers
  task automatic core_reset_pulse(input realtime width);
    rst_raw_n = 1'b0;
    #(width);
    rst_raw_n = 1'b1;
  endtask

  task automatic cmd_reset_pulse(input realtime width);
    cmd_rst_raw_n = 1'b0;
    #(width);
    cmd_rst_raw_n = 1'b1;
  endtask

  // Sends a read until the core answers, after a core reset
  task automatic wait_core_ready();
    logic [1:0] status;
    logic [31:0] rdata;
    int tries = 0;
    do begin
      access(1'b0, ADDR_CTRL, 32'd0, status, rdata);
      tries++;
    end while (status == RESP_CORE_IN_RESET && tries < 50);
    check(status == RESP_OK, "core never answered after its reset");
  endtask

  // Tests
  logic [1:0]  status;
  logic [31:0] rdata;
  logic [31:0] value;
  logic [11:0] addr;
  int          sweep_ok;
  int          sweep_refused;
  int          sweep_after;
  int          flight_busy;
  int          executes_before;

  initial begin
    for (int a = ADDR_SHOTS; a <= ADDR_TBL_OFFSET; a++) begin
      setup_addrs.push_back(12'(a));
    end
    for (int g = 0; g < 64; g++) begin
      setup_addrs.push_back(ADDR_GATE_LEN_BASE + 12'(g));
    end
    for (int p = 0; p < 16; p++) begin
      setup_addrs.push_back(ADDR_DARK_BASE + 12'(p));
    end
    for (int i = 0; i < 256; i++) begin
      table_mem[i] = $urandom;
    end
    model_reset();

    #95;
    check(!cmd_rx_ready && !res_valid && !cmd_tx_valid, "ports idle in reset");
    rst_raw_n = 1'b1;
    cmd_rst_raw_n = 1'b1;
    cmd_cycles(4);

    // Clock gate and SRAM wrapper
    for (int k = 0; k < 4; k++) begin
      @(negedge clk);
      gate_enable = k[0];
      gate_scan = k[1];
      gated_edges = 0;
      core_cycles(5);
      @(negedge clk);
      check(gated_edges == (k == 0 ? 0 : 5), $sformatf("clock gate enable %0d scan %0d gave %0d edges", k[0], k[1], gated_edges));
    end
    gate_enable = 1'b0;
    gate_scan = 1'b0;
    for (int a = 0; a < 4; a++) begin
      @(negedge clk);
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_addr = 8'(a * 37);
      ram_wdata = 32'h1000_0000 + 32'(a);
    end
    @(negedge clk);
    ram_write = 1'b0;
    ram_addr = 8'd74;
    @(negedge clk);
    ram_enable = 1'b0;
    check(ram_rdata != 32'h1000_0002, "SRAM read data not early");
    @(negedge clk);
    check(ram_rdata == 32'h1000_0002, "SRAM read data two cycles after the request");
    ram_enable = 1'b1;
    ram_write = 1'b1;
    ram_addr = 8'd37;
    ram_wdata = 32'hFFFF_FFFF;
    @(negedge clk);
    ram_enable = 1'b0;
    core_cycles(3);
    @(negedge clk);
    check(ram_rdata == 32'h1000_0002, "SRAM read data held over a write");

    // Reset values
    wait_core_ready();
    read_expect(ADDR_CTRL, 32'd0);
    read_expect(ADDR_STATUS, 32'h8);
    read_all_setup();
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      read_expect(ADDR_CNT_ECC_SINGLE + 12'(c), 32'd0);
    end
    read_expect(ADDR_FIT_CYCLES, 32'd0);
    read_expect(ADDR_FIT_GATES, 32'd0);
    check(cfg_matches_model() && !cfg.run && !cfg.ecc_inject_en, "cfg at reset values");

    // Write and read back every setup register, with random response back-pressure
    tx_random = 1'b1;
    foreach (setup_addrs[i]) begin
      value = $urandom;
      write_expect(setup_addrs[i], value, RESP_OK);
      model[setup_addrs[i]] = stored_value(setup_addrs[i], value);
    end
    value = $urandom;
    write_expect(ADDR_ECC_INJECT, value, RESP_OK);
    model[ADDR_ECC_INJECT] = stored_value(ADDR_ECC_INJECT, value);
    read_all_setup();
    check(cfg_matches_model(), "cfg follows the registers");

    // Count normalization
    for (int n = 0; n < 128; n += 7) begin
      write_expect(ADDR_SHOTS, 32'(n) | 32'hFFFF_FF00, RESP_OK);
      read_expect(ADDR_SHOTS, stored_value(ADDR_SHOTS, 32'(n)));
      write_expect(ADDR_GATES, 32'(n), RESP_OK);
      read_expect(ADDR_GATES, stored_value(ADDR_GATES, 32'(n)));
    end
    write_expect(ADDR_SHOTS, 32'd0, RESP_OK);
    read_expect(ADDR_SHOTS, 32'd1);
    write_expect(ADDR_SHOTS, 32'd33, RESP_OK);
    read_expect(ADDR_SHOTS, 32'd32);
    write_expect(ADDR_GATES, 32'd65, RESP_OK);
    read_expect(ADDR_GATES, 32'd64);
    write_expect(ADDR_GATES, 32'd64, RESP_OK);
    read_expect(ADDR_GATES, 32'd64);
    write_expect(ADDR_SHOTS, 32'd4, RESP_OK);
    model[ADDR_SHOTS] = 32'd4;
    model[ADDR_GATES] = 32'd64;

    // Bad addresses, reserved header bits and read-only registers
    for (int k = 0; k < 7; k++) begin
      addr = k == 0 ? 12'h00C : k == 1 ? 12'h01A : k == 2 ? 12'h03F : k == 3 ? 12'h090 : k == 4 ? 12'h0FF : k == 5 ? 12'h200 : 12'hFFF;
      read_status_expect(addr, RESP_BAD_ADDRESS);
      write_expect(addr, 32'h1234_5678, RESP_BAD_ADDRESS);
    end
    send_packet(1'b0, ADDR_SHOTS, 32'd0, 3'd4);
    get_response(1'b0, ADDR_SHOTS, status, rdata);
    check(status == RESP_BAD_ADDRESS, "read with reserved header bits");
    send_packet(1'b1, ADDR_SHOTS, 32'd9, 3'd1);
    get_response(1'b1, ADDR_SHOTS, status, rdata);
    check(status == RESP_BAD_ADDRESS, "write with reserved header bits");
    read_expect(ADDR_SHOTS, 32'd4);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, RESP_REFUSED);
    write_expect(ADDR_FIT_CYCLES, 32'hFFFF_FFFF, RESP_REFUSED);
    write_expect(ADDR_FIT_GATES, 32'hFFFF_FFFF, RESP_REFUSED);
    read_expect(ADDR_STATUS, 32'h8);

    // Packet framing: words before a header are dropped, a header cuts a packet short
    send_word(16'h1111, 1'b0);
    send_word(16'h2222, 1'b0);
    send_word({1'b1, 3'd0, ADDR_REF_GATE}, 1'b1);
    send_word(16'h0003, 1'b0);
    send_word({1'b0, 3'd0, ADDR_REF_GATE}, 1'b1);
    release_rx();
    get_response(1'b0, ADDR_REF_GATE, status, rdata);
    check(status == RESP_OK && rdata == model[ADDR_REF_GATE], "a header cuts a packet short");
    cmd_cycles(20);
    check(responses.size() == 0, "one response per packet");

    // Table through the fit engine port, with delayed answers
    table_delay_max = 40;
    for (int i = 0; i < 24; i++) begin
      addr = 12'h100 + 12'($urandom_range(255, 0));
      value = $urandom;
      write_expect(addr, value, RESP_OK);
      check(table_mem[addr[7:0]] == value, $sformatf("table entry %02h written", addr[7:0]));
      read_expect(addr, value);
    end

    // Refusal while running or busy
    for (int cause = 0; cause < 5; cause++) begin
      if (cause == 0) begin
        write_expect(ADDR_CTRL, 32'h1, RESP_OK);
      end
      front_active = cause == 1;
      bg_active = cause == 2;
      fit_active = cause == 3;
      @(negedge clk);
      if (cause == 4) begin
        res_hold = 1'b1;
        end_measurement(1'b1);
      end
      cmd_cycles(2);
      read_expect(ADDR_STATUS, {28'd0, cause != 3, 1'b0, cause == 0, cause != 0});
      write_expect(ADDR_SHOTS, 32'd9, RESP_REFUSED);
      write_expect(ADDR_GATE_LEN_BASE + 12'd5, 32'd77, RESP_REFUSED);
      write_expect(ADDR_DARK_BASE + 12'd3, 32'd77, RESP_REFUSED);
      value = table_mem[8'h37];
      write_expect(12'h137, ~value, RESP_REFUSED);
      check(table_mem[8'h37] == value, "refused table write leaves the entry");
      read_expect(12'h137, value);
      write_expect(ADDR_ECC_INJECT, 32'h0000_0A05, RESP_OK);
      model[ADDR_ECC_INJECT] = 32'h0000_0A05;
      write_expect(ADDR_CNT_STALL, 32'd0, RESP_OK);
      read_all_setup();
      check(cfg_matches_model(), "refused writes leave cfg");
      if (cause == 0) begin
        write_expect(ADDR_CTRL, 32'h0, RESP_OK);
      end
      front_active = 1'b0;
      bg_active = 1'b0;
      fit_active = 1'b0;
      if (cause == 4) begin
        expected_beats.delete();
        write_expect(ADDR_BG_MASK_LO, 32'd0, RESP_REFUSED);
        core_reset_pulse(20);
        res_hold = 1'b0;
        model_reset();
        wait_core_ready();
        read_expect(ADDR_STATUS, 32'h8);
      end
    end
    write_expect(ADDR_SHOTS, 32'd9, RESP_OK);
    model[ADDR_SHOTS] = 32'd9;

    // Status, abort and performance registers
    active_buffer = 1'b1;
    cmd_cycles(2);
    read_expect(ADDR_STATUS, 32'hC);
    active_buffer = 1'b0;
    write_expect(ADDR_CTRL, 32'h5, RESP_OK);
    read_expect(ADDR_CTRL, 32'h5);
    check(cfg.run && cfg.ecc_inject_en && abort_pulses == 0, "CTRL sets RUN and ECC_INJECT_EN");
    write_expect(ADDR_CTRL, 32'h3, RESP_OK);
    read_expect(ADDR_CTRL, 32'h0);
    check(!cfg.run && abort_pulses == 1, "ABORT clears RUN with one pulse");
    write_expect(ADDR_CTRL, 32'h1, RESP_OK);
    write_expect(ADDR_CTRL, 32'h3, RESP_OK);
    check(!cfg.run && abort_pulses == 2, "ABORT wins over RUN");
    @(negedge clk);
    perf_cycles = 32'hDEAD_BEEF;
    perf_gates = 7'd63;
    perf_valid = 1'b1;
    @(negedge clk);
    perf_valid = 1'b0;
    perf_cycles = 32'd1;
    perf_gates = 7'd1;
    read_expect(ADDR_FIT_CYCLES, 32'hDEAD_BEEF);
    read_expect(ADDR_FIT_GATES, 32'd63);

    // Counters
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      write_expect(ADDR_CNT_ECC_SINGLE + 12'(c), 32'd0, RESP_OK);
      for (int k = 0; k < 10 + c; k++) begin
        @(negedge clk);
        events[c] = 1'b1;
        @(negedge clk);
        events[c] = 1'b0;
        core_cycles($urandom_range(2, 0));
      end
    end
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      read_expect(ADDR_CNT_ECC_SINGLE + 12'(c), 32'(10 + c));
      write_expect(ADDR_CNT_ECC_SINGLE + 12'(c), 32'hFFFF_FFFF, RESP_OK);
      read_expect(ADDR_CNT_ECC_SINGLE + 12'(c), 32'd0);
    end
    @(negedge clk);
    events[2] = 1'b1;
    repeat (70000) @(negedge clk);
    events[2] = 1'b0;
    read_expect(ADDR_CNT_SHOT_ERROR, 32'hFFFF);

    // A clear that meets an event leaves one count
    fork
      write_expect(ADDR_CNT_SHOT_ERROR, 32'd0, RESP_OK);
      begin
        @(negedge clk);
        while (!(acc_req && acc_addr == ADDR_CNT_SHOT_ERROR)) begin
          @(negedge clk);
        end
        events[2] = 1'b1;
        @(negedge clk);
        events[2] = 1'b0;
      end
    join
    read_expect(ADDR_CNT_SHOT_ERROR, 32'd1);

    // Command reset in mid-packet
    for (int k = 0; k < 3; k++) begin
      send_word({1'b1, 3'd0, ADDR_REF_GATE}, 1'b1);
      if (k > 0) begin
        send_word(16'h0015, 1'b0);
      end
      fork
        cmd_reset_pulse(k == 2 ? 3 : 45);
        begin
          @(negedge cmd_clk);
          cmd_rx_first = 1'b0;
          cmd_rx_data = 16'h0000;
        end
      join
      responses.delete();
      send_word(16'h0000, 1'b0);
      send_word(16'h0000, 1'b0);
      release_rx();
      read_expect(ADDR_REF_GATE, model[ADDR_REF_GATE]);
    end

    // Access in the first cycle after a command reset
    @(negedge cmd_clk);
    cmd_rst_raw_n = 1'b0;
    cmd_rx_data = {1'b0, 3'd0, ADDR_SHOTS};
    cmd_rx_first = 1'b1;
    cmd_rx_valid = 1'b1;
    cmd_cycles(2);
    @(negedge cmd_clk);
    cmd_rst_raw_n = 1'b1;
    while (!(cmd_rx_ready)) begin
      @(negedge cmd_clk);
    end
    @(posedge cmd_clk);
    release_rx();
    get_response(1'b0, ADDR_SHOTS, status, rdata);
    check(status == RESP_OK && rdata == model[ADDR_SHOTS], "read right after a command reset");

    // Command reset with an access in flight: the access is done or not, and the
    // next access gets its own response
    table_delay_max = 300;
    flight_busy = 0;
    for (int k = 0; k < 12; k++) begin
      value = {16'(k), 16'h5A5A};
      addr = 12'h100 + 12'(k);
      fork
        send_packet(k % 2 == 0, k % 2 == 0 ? ADDR_TBL_SCALE : addr, value);
        begin
          cmd_cycles(2 + k);
          flight_busy += acc_req;
          cmd_reset_pulse(k % 3 == 0 ? 3 : 30);
        end
      join
      release_rx();
      responses.delete();
      cmd_cycles(3);
      read_expect(ADDR_FIT_GATES, 32'd63);
      read_expect(ADDR_REF_GATE, model[ADDR_REF_GATE]);
      if (k % 2 == 0) begin
        access(1'b0, ADDR_TBL_SCALE, 32'd0, status, rdata);
        check(rdata == model[ADDR_TBL_SCALE] || rdata == value, "write cut by a command reset is whole or absent");
        model[ADDR_TBL_SCALE] = rdata;
      end
    end
    check(flight_busy >= 3, $sformatf("command resets met accesses inside the core (%0d)", flight_busy));
    table_delay_max = 8;

    // Long core reset: the link answers CORE_IN_RESET and keeps working
    rst_raw_n = 1'b0;
    model_reset();
    core_cycles(3);
    check(!res_valid && !acc_req && !cfg.run, "core in reset");
    for (int k = 0; k < 3; k++) begin
      access(1'b0, ADDR_CTRL, 32'd0, status, rdata);
      check(status == RESP_CORE_IN_RESET, "read during core reset");
      access(1'b1, ADDR_SHOTS, 32'd5, status, rdata);
      check(status == RESP_CORE_IN_RESET, "write during core reset");
    end
    rst_raw_n = 1'b1;
    wait_core_ready();
    read_all_setup();

    // Core reset around a write: CORE_IN_RESET means it was not carried out after the
    // reset, and the link never hangs. Offsets sweep from well before the packet over the
    // request's whole path.
    sweep_ok = 0;
    sweep_refused = 0;
    sweep_after = 0;
    for (int k = 0; k < 80; k++) begin
      realtime offset;
      realtime width;
      realtime reset_time;
      int executes;
      offset = k < 20 ? 20.0 * k + 0.3 : 2.5 * (k - 20) + 400.3;
      width = k % 2 == 0 ? 3.0 : 40.0;
      executes = reg_executes;
      fork
        begin
          #400;
          send_packet(1'b1, ADDR_GATE_LEN_BASE + 12'd9, 32'h0000_00A5);
        end
        begin
          #(offset);
          reset_time = $realtime;
          core_reset_pulse(width);
        end
      join
      get_response(1'b1, ADDR_GATE_LEN_BASE + 12'd9, status, rdata);
      check(status == RESP_OK || status == RESP_CORE_IN_RESET, "write near a core reset answered");
      sweep_ok += status == RESP_OK;
      sweep_refused += status == RESP_CORE_IN_RESET;
      sweep_after += status == RESP_OK && req_rise_time > reset_time;
      if (status == RESP_CORE_IN_RESET) begin
        check(reg_executes == executes || execute_time < reset_time, $sformatf("write answered CORE_IN_RESET was carried out after the reset (offset %0.1f)", offset));
        check(cfg.gate_len[9] == 8'd0, "refused write left no value");
      end else begin
        check(reg_executes == executes + 1, "write answered OK was carried out once");
        check(execute_time < reset_time || req_rise_time > reset_time, $sformatf("request raised before the reset carried out after it (offset %0.1f)", offset));
      end
      wait_core_ready();
      write_expect(ADDR_GATE_LEN_BASE + 12'd9, 32'd0, RESP_OK);
    end

    $display("core reset sweep: %0d OK (%0d raised after the reset), %0d CORE_IN_RESET", sweep_ok, sweep_after, sweep_refused);
    check(sweep_ok > 0 && sweep_refused > 0 && sweep_after > 0, $sformatf("core reset sweep reached every outcome (%0d %0d %0d)", sweep_ok, sweep_refused, sweep_after));

    // A request pending across a core reset while cmd_clk stands still is dropped,
    // however long the command side takes to see core_ready low
    executes_before = reg_executes;
    fork
      send_packet(1'b1, ADDR_GATE_LEN_BASE + 12'd9, 32'h0000_005A);
      begin
        @(posedge u_bridge.req);
        @(negedge cmd_clk);
        cmd_clock_run = 1'b0;
        check(!acc_req, "request still pending in the bridge");
        core_reset_pulse(3.0);
        #2000;
        cmd_clock_run = 1'b1;
      end
    join
    get_response(1'b1, ADDR_GATE_LEN_BASE + 12'd9, status, rdata);
    check(status == RESP_CORE_IN_RESET && reg_executes == executes_before, "pending request dropped across a slow command side");
    wait_core_ready();
    read_expect(ADDR_GATE_LEN_BASE + 12'd9, 32'd0);

    // Access in the first cycle after a core reset ends
    for (int k = 0; k < 8; k++) begin
      core_reset_pulse(k % 2 == 0 ? 3.0 : 30.0);
      core_cycles(k);
      access(1'b1, ADDR_GATE_LEN_BASE + 12'd2, 32'd3 + 32'(k), status, rdata);
      check(status == RESP_OK || status == RESP_CORE_IN_RESET, "first access after core reset answered");
      if (status == RESP_CORE_IN_RESET) begin
        check(cfg.gate_len[2] == 8'd0, "first access answered CORE_IN_RESET not carried out");
      end else begin
        check(cfg.gate_len[2] == 8'(3 + k), "first access answered OK carried out");
      end
      wait_core_ready();
      read_expect(ADDR_GATE_LEN_BASE + 12'd2, status == RESP_OK ? 32'd3 + 32'(k) : 32'd0);
      write_expect(ADDR_GATE_LEN_BASE + 12'd2, 32'd0, RESP_OK);
    end
    model_reset();

    // Result streaming with random back-pressure
    res_random = 1'b1;
    begin
      logic [63:0] mask;
      logic [6:0] gates;
      int done_before;
      done_before = meas_done_pulses;
      for (int m = 0; m < 6; m++) begin
        // The setup is refused while results are held, so a measurement that
        // follows an undrained one keeps its setup.
        if (m % 3 != 0 || m == 0) begin
          gates = m == 0 ? 7'd64 : m == 1 ? 7'd1 : 7'($urandom_range(64, 2));
          mask = m < 2 ? 64'd0 : {$urandom, $urandom} & {$urandom, $urandom};
          write_expect(ADDR_GATES, 32'(gates), RESP_OK);
          write_expect(ADDR_BG_MASK_LO, mask[31:0], RESP_OK);
          write_expect(ADDR_BG_MASK_HI, mask[63:32], RESP_OK);
        end
        fit_active = 1'b1;
        run_measurement(1'(m), gates, mask, 6'($urandom_range(63, 0)));
        fit_active = 1'b0;
        if (m % 3 == 2) begin
          continue;
        end
        wait_stream_empty(40000);
      end
      wait_stream_empty(40000);
      core_cycles(2);
      check(meas_done_pulses == done_before + 6, $sformatf("one ev_meas_done per measurement (%0d)", meas_done_pulses - done_before));
      read_expect(ADDR_CNT_MEAS_DONE, 32'd6);
    end

    // Overrun: a third measurement waits for a free half
    begin
      int done_before;
      done_before = meas_done_pulses;
      write_expect(ADDR_GATES, 32'd8, RESP_OK);
      write_expect(ADDR_BG_MASK_LO, 32'd0, RESP_OK);
      write_expect(ADDR_BG_MASK_HI, 32'd0, RESP_OK);
      res_hold = 1'b1;
      run_measurement(1'b0, 7'd8, 64'd0, 6'd3);
      run_measurement(1'b1, 7'd8, 64'd0, 6'd3);
      core_cycles(50);
      rs_meas = 1'b0;
      #0.5;
      check(!rs_ready && res_active, "both halves held");
      fork
        run_measurement(1'b0, 7'd8, 64'd0, 6'd3);
        begin
          core_cycles(200);
          check(meas_done_pulses == done_before && expected_beats.size() == 96, "third measurement waits for a free half");
          res_hold = 1'b0;
        end
      join
      wait_stream_empty(40000);
      core_cycles(2);
      check(meas_done_pulses == done_before + 3, $sformatf("all three measurements left (%0d)", meas_done_pulses - done_before));
    end

    // Background mask covering every gate: nothing is sent and the measurement counts
    begin
      int done_before;
      done_before = meas_done_pulses;
      write_expect(ADDR_GATES, 32'd4, RESP_OK);
      write_expect(ADDR_BG_MASK_LO, 32'h0000_000F, RESP_OK);
      end_measurement(1'b1);
      core_cycles(10);
      check(meas_done_pulses == done_before + 1 && !res_active, $sformatf("measurement without fitted gates (%0d %0b)", meas_done_pulses - done_before, res_active));
    end

    // Core reset while streaming stops the stream at once
    write_expect(ADDR_GATES, 32'd64, RESP_OK);
    write_expect(ADDR_BG_MASK_LO, 32'd0, RESP_OK);
    res_random = 1'b0;
    fork
      run_measurement(1'b0, 7'd64, 64'd0, 6'd0);
      begin
        @(posedge res_valid);
        core_cycles(40);
        @(negedge clk);
        core_reset_pulse(3.0);
        check(!res_valid, "res_valid low at once in a core reset");
        expected_beats.delete();
      end
    join
    core_cycles(200);
    check(!res_valid && !res_active, "stream gone after a core reset");
    wait_core_ready();
    read_expect(ADDR_GATES, 32'd1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
