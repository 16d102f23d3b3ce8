// Front-end unit testbench: accum_front, both banks and bg_stage against the model vectors
module front_tb;
  import popa_pkg::*;

  localparam int NUM_CONTEXTS = 2;
  localparam int TIMEOUT = 400000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  cfg_t        cfg;
  logic        abort = 1'b0;

  logic [31:0] det_data = 32'd0;
  logic        det_valid = 1'b0;
  logic        det_last = 1'b0;
  logic        det_ready;

  logic [1:0]  beat_valid;
  logic [7:0]  beat_addr;
  logic        beat_odd;
  logic        beat_first;
  logic [31:0] beat_data;
  logic        meas_ready;
  logic        meas_buffer;
  logic [5:0]  meas_shots;
  logic [1:0]  buffer_free;
  logic [1:0]  rd_valid;
  logic [8:0]  rd_addr;
  logic        px_valid_a;
  logic [47:0] px_data_a;
  logic        px_error_a;
  logic        px_valid_b;
  logic [47:0] px_data_b;
  logic        px_error_b;
  logic [1:0]  ecc_single_a;
  logic [1:0]  ecc_double_a;
  logic [1:0]  ecc_single_b;
  logic [1:0]  ecc_double_b;
  logic        ev_ecc_single;
  logic        ev_ecc_double;
  logic        ev_shot_error;
  logic        ev_stall;
  logic        front_active;
  logic        active_buffer;

  logic [NUM_CONTEXTS-1:0] ld_ctx_ready;
  logic        ld_valid;
  logic [1:0]  ld_ctx;
  logic [3:0]  ld_pixel;
  logic [31:0] ld_data;
  logic        ld_start;
  logic [5:0]  ld_gate;
  logic [3:0]  ld_peak;
  logic        ld_ref;
  logic        ld_error;
  logic        meas_start;
  logic [6:0]  meas_gates;
  logic        bg_active;

  always #4 clk = !clk;

  accum_front u_front (
    .clk           (clk),
    .rst_n         (rst_n),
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

  accum_bank u_bank_a (
    .clk        (clk),
    .rst_n      (rst_n),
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
    .rst_n      (rst_n),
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

  bg_stage #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_bg (
    .clk          (clk),
    .rst_n        (rst_n),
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

  // Checks
  int passed = 0;
  int failed = 0;
  string case_name;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s", case_name, what);
    end
  endfunction

  // Records: kind 0 = meas_start, 1 = gate load
  typedef struct {
    int          kind;
    int          gates;
    int          gate;
    int          ref_flag;
    int          error;
    int          peak;
    logic [31:0] samples [16];
  } record_t;

  record_t expected [$];
  record_t got [$];

  // Fit-engine stand-in: a context is loaded, then busy for a random time
  logic [NUM_CONTEXTS-1:0] ctx_ready;
  int                      ctx_busy [NUM_CONTEXTS];
  bit                      sink_hold = 1'b0;
  int                      next_pixel [NUM_CONTEXTS];
  logic [31:0]             loading [NUM_CONTEXTS][16];
  int                      freed = 0;
  int                      count_single = 0;
  int                      count_double = 0;
  int                      count_shot = 0;
  int                      count_stall = 0;
  int                      protocol_errors = 0;
  int                      accepted = 0;
  int                      slot_waits = 0;
  int                      rmw_reads = 0;
  int                      case_cycles = 0;

  assign ld_ctx_ready = sink_hold ? '0 : ctx_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      ctx_ready <= '1;
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        ctx_busy[c] <= 0;
        next_pixel[c] <= 0;
      end
    end else begin
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (ctx_busy[c] > 1) begin
          ctx_busy[c] <= ctx_busy[c] - 1;
        end else if (ctx_busy[c] == 1) begin
          ctx_busy[c] <= 0;
          ctx_ready[c] <= 1'b1;
        end
      end

      if (ld_valid) begin
        int c;
        c = int'(ld_ctx);
        if ((c >= NUM_CONTEXTS) || !ld_ctx_ready[c] || (int'(ld_pixel) != next_pixel[c])) begin
          protocol_errors++;
          $display("FAIL %s: sample %0d to context %0d out of order or not ready", case_name, ld_pixel, c);
        end else begin
          loading[c][ld_pixel] = ld_data;
          next_pixel[c] <= next_pixel[c] + 1;
        end
      end

      if (ld_start) begin
        record_t r;
        int c;
        c = int'(ld_ctx);
        if ((c >= NUM_CONTEXTS) || (next_pixel[c] != 16)) begin
          protocol_errors++;
          $display("FAIL %s: ld_start without 16 samples", case_name);
        end else begin
          r.kind = 1;
          r.gates = 0;
          r.gate = int'(ld_gate);
          r.ref_flag = int'(ld_ref);
          r.error = int'(ld_error);
          r.peak = int'(ld_peak);
          r.samples = loading[c];
          got.push_back(r);
          next_pixel[c] <= 0;
          ctx_ready[c] <= 1'b0;
          ctx_busy[c] <= 5 + int'($urandom % 300);
        end
      end

      if (meas_start) begin
        record_t r;
        r.kind = 0;
        r.gates = int'(meas_gates);
        got.push_back(r);
      end

      case_cycles <= case_cycles + 1;
      if (det_valid && det_ready) begin
        accepted <= accepted + 1;
      end
      if (u_front.hold_valid && !u_front.hold_leave) begin
        slot_waits <= slot_waits + 1;
      end
      if ((beat_valid != 2'b00) && !beat_first) begin
        rmw_reads <= rmw_reads + 1;
      end

      if (buffer_free != 2'b00) begin
        freed <= freed + 1;
      end
      if (ev_ecc_single) begin
        count_single <= count_single + 1;
      end
      if (ev_ecc_double) begin
        count_double <= count_double + 1;
      end
      if (ev_shot_error) begin
        count_shot <= count_shot + 1;
      end
      if (ev_stall) begin
        count_stall <= count_stall + 1;
      end
    end
  end

  // Stream source
  int gap_mode;
  int beat_count;

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic gap_before_beat();
    int n;
    n = 0;
    if (gap_mode == 1) begin
      if (($urandom % 100) < 3) begin
        n = 10 + ($urandom % 40);
      end else if (($urandom % 2) == 1) begin
        n = 1 + ($urandom % 3);
      end
    end else if (gap_mode == 2) begin
      n = ((beat_count % 3) == 2) ? 1 : 0;
    end
    if (n > 0) begin
      det_valid = 1'b0;
      cycles(n);
    end
  endtask

  task automatic send(logic [31:0] data, logic last);
    int waited;
    gap_before_beat();
    det_valid = 1'b1;
    det_data = data;
    det_last = last;
    waited = 0;
    while (!det_ready && (waited < TIMEOUT)) begin
      cycles(1);
      waited++;
    end
    if (waited >= TIMEOUT) begin
      check(1'b0, "det_ready never rose");
    end
    cycles(1);
    beat_count++;
  endtask

  task automatic quiet(int n);
    det_valid = 1'b0;
    cycles(n);
  endtask

  task automatic wait_freed(int target);
    int waited;
    det_valid = 1'b0;
    waited = 0;
    while ((freed < target) && (waited < TIMEOUT)) begin
      cycles(1);
      waited++;
    end
    check(freed >= target, $sformatf("buffer %0d freed", target));
  endtask

  task automatic core_reset();
    bit ready_seen;
    det_valid = 1'b1;
    det_data = 32'hdead0000;
    det_last = 1'b0;
    ready_seen = 1'b0;
    rst_n = 1'b0;
    cfg.run = 1'b0;
    for (int i = 0; i < 4; i++) begin
      cycles(1);
      ready_seen = ready_seen || det_ready;
    end
    check(!ready_seen, "det_ready low in reset");
    check(!front_active && !bg_active, "activity low in reset");
    rst_n = 1'b1;
    while (!det_ready) begin
      cycles(1);
    end
    cycles(1);
  endtask

  task automatic stall_check(int span, int stalls);
    bit ready_seen;
    quiet(3);
    ready_seen = 1'b0;
    for (int i = 0; i < span; i++) begin
      cycles(1);
      ready_seen = ready_seen || det_ready;
    end
    check(!ready_seen, "det_ready low while both buffers are taken");
    check(count_stall == stalls, $sformatf("stall counted %0d, expected %0d", count_stall, stalls));
    check(front_active, "front_active while stalled");
  endtask

  task automatic finish_case(int single, int double, int shot, int stall);
    int waited;
    quiet(1);
    waited = 0;
    while ((front_active || bg_active || ld_valid || ld_start) && (waited < TIMEOUT)) begin
      cycles(1);
      waited++;
    end
    check(!front_active && !bg_active, "front end and background stage idle at the end");
    quiet(600);

    check(got.size() == expected.size(), $sformatf("%0d records, expected %0d", got.size(), expected.size()));
    for (int i = 0; (i < got.size()) && (i < expected.size()); i++) begin
      if (expected[i].kind == 0) begin
        check((got[i].kind == 0) && (got[i].gates == expected[i].gates),
              $sformatf("record %0d: meas_start with %0d gates, expected %0d", i, got[i].gates, expected[i].gates));
      end else begin
        bit same;
        same = (got[i].kind == 1) && (got[i].gate == expected[i].gate) && (got[i].ref_flag == expected[i].ref_flag)
               && (got[i].error == expected[i].error) && (got[i].peak == expected[i].peak);
        for (int p = 0; p < 16; p++) begin
          if (got[i].samples[p] !== expected[i].samples[p]) begin
            same = 1'b0;
          end
        end
        check(same, $sformatf("record %0d: gate %0d ref %0d error %0d peak %0d sample0 %08x, expected gate %0d ref %0d error %0d peak %0d sample0 %08x",
              i, got[i].gate, got[i].ref_flag, got[i].error, got[i].peak, got[i].samples[0],
              expected[i].gate, expected[i].ref_flag, expected[i].error, expected[i].peak, expected[i].samples[0]));
      end
    end
    check(count_single == single, $sformatf("ecc single %0d, expected %0d", count_single, single));
    check(count_double == double, $sformatf("ecc double %0d, expected %0d", count_double, double));
    check(count_shot == shot, $sformatf("shot errors %0d, expected %0d", count_shot, shot));
    check(count_stall == stall, $sformatf("stalls %0d, expected %0d", count_stall, stall));
    check(protocol_errors == 0, "load protocol");
  endtask

  // Vector file
  initial begin
    int          fd;
    string       path;
    string       keyword;
    int          code;
    int          gates;
    int          shots;
    int          ref_gate;
    logic [63:0] mask;
    int          recip;
    int          inject_en;
    int          inject_mask;
    int          inject_gate;
    int          seed;
    int          count;
    int          value;
    logic [31:0] data;
    int          single;
    int          double;
    int          shot;
    int          stall;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "front_vectors.txt";
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end

    cfg = '0;
    while ($fscanf(fd, " %s", keyword) == 1) begin
      if (keyword != "case") begin
        $display("FAIL vector file: expected case, found %s", keyword);
        failed++;
        break;
      end
      code = $fscanf(fd, " %s", case_name);
      code = $fscanf(fd, " cfg %d %d %d %h %d %d %d %d %d %d", gates, shots, ref_gate, mask, recip, inject_en,
                     inject_mask, inject_gate, gap_mode, seed);
      rst_n = 1'b0;
      cfg = '0;
      cfg.gates = 7'(gates);
      cfg.shots = 6'(shots);
      cfg.ref_gate = 6'(ref_gate);
      cfg.bg_mask = mask;
      cfg.bg_recip = 24'(recip);
      cfg.ecc_inject_en = inject_en[0];
      cfg.ecc_inject_mask = 6'(inject_mask);
      cfg.ecc_inject_gate = 6'(inject_gate);
      code = $fscanf(fd, " len");
      for (int g = 0; g < 64; g++) begin
        code = $fscanf(fd, " %d", value);
        cfg.gate_len[g] = 8'(value);
      end
      code = $fscanf(fd, " dark");
      for (int p = 0; p < 16; p++) begin
        code = $fscanf(fd, " %d", value);
        cfg.dark[p] = 16'(value);
      end
      expected.delete();
      code = $fscanf(fd, " expect %d", count);
      for (int i = 0; i < count; i++) begin
        record_t r;
        code = $fscanf(fd, " %s", keyword);
        if (keyword == "M") begin
          r.kind = 0;
          code = $fscanf(fd, " %d", r.gates);
        end else begin
          r.kind = 1;
          code = $fscanf(fd, " %d %d %d %d", r.gate, r.ref_flag, r.error, r.peak);
          for (int p = 0; p < 16; p++) begin
            code = $fscanf(fd, " %h", r.samples[p]);
          end
        end
        expected.push_back(r);
      end
      code = $fscanf(fd, " counts %d %d %d %d", single, double, shot, stall);
      code = $fscanf(fd, " events %d", count);

      // Fresh start for every case
      void'($urandom(seed));
      got.delete();
      det_valid = 1'b0;
      abort = 1'b0;
      sink_hold = 1'b0;
      beat_count = 0;
      cycles(3);
      freed = 0;
      accepted = 0;
      slot_waits = 0;
      rmw_reads = 0;
      case_cycles = 0;
      count_single = 0;
      count_double = 0;
      count_shot = 0;
      count_stall = 0;
      protocol_errors = 0;
      rst_n = 1'b1;
      cycles(2);

      for (int e = 0; e < count; e++) begin
        code = $fscanf(fd, " %s", keyword);
        case (keyword)
          "B": begin
            code = $fscanf(fd, " %h %d", data, value);
            send(data, value[0]);
          end
          "R": begin
            code = $fscanf(fd, " %d", value);
            quiet(2);
            cfg.run = value[0];
            quiet(2);
          end
          "A": begin
            quiet(2);
            abort = 1'b1;
            cfg.run = 1'b0;
            cycles(1);
            abort = 1'b0;
            quiet(3);
            check(!front_active, "front_active clears after abort");
          end
          "X": begin
            core_reset();
          end
          "I": begin
            code = $fscanf(fd, " %d %d %d", inject_en, inject_mask, inject_gate);
            quiet(20);
            cfg.ecc_inject_en = inject_en[0];
            cfg.ecc_inject_mask = 6'(inject_mask);
            cfg.ecc_inject_gate = 6'(inject_gate);
            quiet(2);
          end
          "H": begin
            code = $fscanf(fd, " %d", value);
            sink_hold = value[0];
          end
          "W": begin
            code = $fscanf(fd, " %d", value);
            wait_freed(value);
          end
          "S": begin
            code = $fscanf(fd, " %d %d", value, shots);
            stall_check(value, shots);
          end
          "E": begin
            finish_case(single, double, shot, stall);
          end
          default: begin
            $display("FAIL vector file: unknown event %s", keyword);
            failed++;
          end
        endcase
      end
      $display("case %s: %0d cycles, %0d beats taken, %0d slot waits, %0d accumulating reads, %0d loads",
               case_name, case_cycles, accepted, slot_waits, rmw_reads, got.size());
    end
    $fclose(fd);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
