// fit_engine testbench: loads the gates of one case the way the background stage does, takes the
// results the way result_out does, reads the table from the command side, and compares everything
// bit for bit with the model's expected values.

`timescale 1ns/1ps

module fit_engine_tb;
  import popa_pkg::*;

  parameter int NUM_CONTEXTS = 2;
  localparam int GATE_WORDS = 24;
  localparam int MAX_GATES = 128;
  localparam int MAX_MEAS = 16;
  localparam int LOAD_CYCLES = 39;
  localparam int TIMEOUT = 2000000;

  // Case files
  string       folder;
  logic [31:0] setup [16];
  logic [31:0] table_words [256];
  logic [31:0] gate_words [GATE_WORDS*MAX_GATES];
  int          records;
  int          measurements;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Engine ports
  cfg_t                    cfg;
  logic [NUM_CONTEXTS-1:0] ld_ctx_ready;
  logic                    ld_valid = 1'b0;
  logic [1:0]              ld_ctx = 2'd0;
  logic [3:0]              ld_pixel = 4'd0;
  logic [31:0]             ld_data = 32'd0;
  logic                    ld_start = 1'b0;
  logic [5:0]              ld_gate = 6'd0;
  logic [3:0]              ld_peak = 4'd0;
  logic                    ld_ref = 1'b0;
  logic                    ld_error = 1'b0;
  logic                    meas_start = 1'b0;
  logic [6:0]              meas_gates = 7'd0;
  logic                    rs_valid;
  logic                    rs_meas;
  logic [5:0]              rs_gate;
  logic [31:0]             rs_wind;
  logic [31:0]             rs_center;
  logic [31:0]             rs_width;
  logic [31:0]             rs_amp;
  logic                    rs_ready;
  logic                    meas_end;
  logic                    tbl_cmd_req = 1'b0;
  logic                    tbl_cmd_write = 1'b0;
  logic [7:0]              tbl_cmd_addr = 8'd0;
  logic [31:0]             tbl_cmd_wdata = 32'd0;
  logic                    tbl_cmd_done;
  logic [31:0]             tbl_cmd_rdata;
  logic                    ev_ref_invalid;
  logic                    ev_tbl_clamp;
  logic                    ev_fit_invalid;
  logic                    fit_active;
  logic                    perf_valid;
  logic [31:0]             perf_cycles;
  logic [6:0]              perf_gates;

  fit_engine #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (1'b0),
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

  // Checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Result side, as result_out: a write is taken when the half is free and no write is pending
  logic [1:0] write_pending = 2'd0;
  logic [1:0] full = 2'b00;
  int         drain [2];

  assign rs_ready = (write_pending == 2'd0) && !full[rs_meas];

  // Measurement bookkeeping
  int  gates_of [MAX_MEAS];
  int  received [MAX_MEAS];
  bit  ended [MAX_MEAS];
  int  perf_of [MAX_MEAS];
  int  perf_gates_of [MAX_MEAS];
  int  perf_count = 0;
  int  end_count = 0;
  bit  seen [MAX_GATES];
  int  started = 0;
  int  events [3];
  longint cycle = 0;
  bit  table_loaded = 1'b0;
  int  command_reads = 0;
  bit  run_done = 1'b0;

  function automatic int open_measurement(input logic parity);
    open_measurement = -1;
    for (int m = started - 1; m >= 0; m--) begin
      if (!ended[m] && ((m % 2) == int'(parity))) begin
        open_measurement = m;
      end
    end
  endfunction

  function automatic int find_record(input int m, input int g);
    find_record = -1;
    for (int r = 0; r < records; r++) begin
      if ((int'(gate_words[r*GATE_WORDS][31:24]) == m) && (int'(gate_words[r*GATE_WORDS][23:16]) == g) &&
          !gate_words[r*GATE_WORDS][8]) begin
        find_record = r;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int p = 0; p < 2; p++) begin
      if (full[p] && (drain[p] > 0)) begin
        drain[p] <= drain[p] - 1;
      end else if (full[p]) begin
        full[p] <= 1'b0;
      end
    end
    write_pending <= {write_pending[0], 1'b0};

    if (rs_valid) begin
      int m;
      int r;
      check(rs_ready, "rs_valid while rs_ready is low");
      write_pending <= 2'b01;
      m = open_measurement(rs_meas);
      r = (m >= 0) ? find_record(m, int'(rs_gate)) : -1;
      if (r < 0) begin
        check(1'b0, $sformatf("result for gate %0d parity %0d has no open gate", rs_gate, rs_meas));
      end else begin
        logic [31:0] want [4];
        for (int k = 0; k < 4; k++) begin
          want[k] = gate_words[r*GATE_WORDS + 17 + k];
        end
        check(!seen[r], $sformatf("gate %0d of measurement %0d written twice", rs_gate, m));
        seen[r] = 1'b1;
        received[m]++;
        check((rs_wind == want[0]) && (rs_center == want[1]) && (rs_width == want[2]) && (rs_amp == want[3]),
              $sformatf("measurement %0d gate %0d: got %h %h %h %h, want %h %h %h %h", m, rs_gate, rs_wind, rs_center,
                        rs_width, rs_amp, want[0], want[1], want[2], want[3]));
      end
    end

    if (meas_end) begin
      int m;
      m = open_measurement(rs_meas);
      if (m < 0) begin
        check(1'b0, "meas_end without an open measurement");
      end else begin
        check(received[m] == gates_of[m], $sformatf("meas_end of measurement %0d after %0d of %0d gates", m, received[m], gates_of[m]));
        ended[m] = 1'b1;
        end_count++;
        full[rs_meas] <= 1'b1;
        drain[rs_meas] <= int'(setup[12]);
      end
    end

    if (perf_valid) begin
      if (perf_count < MAX_MEAS) begin
        perf_of[perf_count] = int'(perf_cycles);
        perf_gates_of[perf_count] = int'(perf_gates);
      end
      perf_count++;
    end

    events[0] <= events[0] + int'(ev_fit_invalid);
    events[1] <= events[1] + int'(ev_ref_invalid);
    events[2] <= events[2] + int'(ev_tbl_clamp);
  end

  // Loader, as the background stage: a gate goes into the lowest ready context
  task automatic wait_context(output int context_index);
    context_index = -1;
    while (context_index < 0) begin
      @(negedge clk);
      for (int c = NUM_CONTEXTS - 1; c >= 0; c--) begin
        if (ld_ctx_ready[c]) begin
          context_index = c;
        end
      end
    end
  endtask

  task automatic load_gate(input int r, input int context_index, input bit start_measurement);
    logic [31:0] header;
    int          last;
    header = gate_words[r*GATE_WORDS];
    last = LOAD_CYCLES + ((setup[13] != 0) ? $urandom_range(0, 60) : 0);
    if (start_measurement) begin
      meas_start = 1'b1;
      meas_gates = header[6:0];
    end
    for (int t = 1; t <= last; t++) begin
      @(negedge clk);
      meas_start = 1'b0;
      ld_valid = 1'b0;
      if ((t >= 2) && (t < 34) && (t % 2 == 0)) begin
        ld_valid = 1'b1;
        ld_ctx = 2'(context_index);
        ld_pixel = 4'((t - 2) / 2);
        ld_data = gate_words[r*GATE_WORDS + 1 + (t - 2) / 2];
      end
      if (t == last) begin
        ld_start = 1'b1;
        ld_ctx = 2'(context_index);
        ld_gate = header[21:16];
        ld_peak = header[15:12];
        ld_ref = header[11];
        ld_error = header[10];
      end
    end
    @(negedge clk);
    ld_start = 1'b0;
    ld_valid = 1'b0;
  endtask

  initial begin : loader
    int context_index;
    logic [31:0] header;
    wait (rst_n);
    wait (table_loaded);
    for (int r = 0; r < records; r++) begin
      header = gate_words[r*GATE_WORDS];
      if (header[9] && header[8]) begin
        @(negedge clk);
        meas_start = 1'b1;
        meas_gates = 7'd0;
        gates_of[started] = 0;
        started++;
        @(negedge clk);
        meas_start = 1'b0;
      end else if (header[9] && !header[11]) begin
        @(negedge clk);
        meas_start = 1'b1;
        meas_gates = header[6:0];
        gates_of[started] = int'(header[6:0]);
        started++;
        @(negedge clk);
        meas_start = 1'b0;
        wait_context(context_index);
        load_gate(r, context_index, 1'b0);
      end else begin
        wait_context(context_index);
        if (header[9]) begin
          gates_of[started] = int'(header[6:0]);
          started++;
        end
        load_gate(r, context_index, header[9]);
      end
    end
  end

  // Command side: the table is written while the engine is idle, then read back during the run

  task automatic command(input bit write, input logic [7:0] addr, input logic [31:0] data);
    @(negedge clk);
    tbl_cmd_req = 1'b1;
    tbl_cmd_write = write;
    tbl_cmd_addr = addr;
    tbl_cmd_wdata = data;
    do begin
      @(posedge clk);
    end while (!tbl_cmd_done);
    if (!write) begin
      check(tbl_cmd_rdata == table_words[addr], $sformatf("table read %0d: got %h, want %h", addr, tbl_cmd_rdata,
                                                          table_words[addr]));
      command_reads++;
    end
    @(negedge clk);
    tbl_cmd_req = 1'b0;
  endtask

  initial begin : commands
    int gap;
    wait (rst_n);
    for (int a = 0; a < 256; a++) begin
      command(1'b1, 8'(a), table_words[a]);
    end
    table_loaded = 1'b1;
    if (setup[8] != 0) begin
      while (!run_done) begin
        gap = (setup[8] == 2) ? 0 : $urandom_range(0, 40);
        repeat (gap) @(negedge clk);
        command(1'b0, 8'($urandom_range(0, 255)), 32'd0);
      end
    end
  end

  // Run
  initial begin : run
    int figure;
    bit all_ended;
    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL no +case= given");
      $display("0 passed, 1 failed");
      $finish;
    end
    $readmemh({folder, "/setup.hex"}, setup);
    $readmemh({folder, "/table.hex"}, table_words);
    $readmemh({folder, "/gates.hex"}, gate_words);
    records = int'(setup[3]);
    measurements = int'(setup[4]);
    cfg = '0;
    cfg.fit_threshold = setup[0];
    cfg.tbl_scale = setup[1];
    cfg.tbl_offset = setup[2];
    for (int k = 0; k < 3; k++) begin
      events[k] = 0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    all_ended = 1'b0;
    while (!all_ended && (cycle < TIMEOUT)) begin
      @(negedge clk);
      all_ended = (started == measurements) && (end_count == measurements) && !fit_active;
    end
    run_done = 1'b1;
    repeat (200) @(negedge clk);

    // Totals
    check(all_ended, $sformatf("run ended with %0d of %0d measurements", end_count, measurements));
    for (int r = 0; r < records; r++) begin
      if (!gate_words[r*GATE_WORDS][8]) begin
        check(seen[r], $sformatf("no result for measurement %0d gate %0d", gate_words[r*GATE_WORDS][31:24],
                                 gate_words[r*GATE_WORDS][23:16]));
      end
    end
    check(events[0] == int'(setup[5]), $sformatf("ev_fit_invalid %0d, want %0d", events[0], setup[5]));
    check(events[1] == int'(setup[6]), $sformatf("ev_ref_invalid %0d, want %0d", events[1], setup[6]));
    check(events[2] == int'(setup[7]), $sformatf("ev_tbl_clamp %0d, want %0d", events[2], setup[7]));
    check(perf_count == measurements, $sformatf("perf_valid %0d times, want %0d", perf_count, measurements));
    for (int m = 0; m < measurements && m < perf_count; m++) begin
      check(perf_gates_of[m] == gates_of[m], $sformatf("perf_gates %0d, want %0d", perf_gates_of[m], gates_of[m]));
    end
    check(!fit_active && (ld_ctx_ready == '1), "engine not idle at the end");
    if (setup[8] != 0) begin
      check(command_reads > 0, "no table read completed during the run");
    end

    // Cycles per gate of the second-to-last measurement against the cycle model
    if (setup[9 + NUM_CONTEXTS - 1] != 0) begin
      figure = perf_of[measurements - 2] / perf_gates_of[measurements - 2];
      $display("FIGURE gate_cycles %0d", figure);
      $display("model gate_cycles %0d at %0d contexts", setup[9 + NUM_CONTEXTS - 1], NUM_CONTEXTS);
      check((figure * 100 <= int'(setup[9 + NUM_CONTEXTS - 1]) * 102) && (figure * 100 >= int'(setup[9 + NUM_CONTEXTS - 1]) * 98),
            "cycles per gate more than 2% from the model");
    end

    $display("run of %0d cycles, %0d table reads beside the fits", cycle, command_reads);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
