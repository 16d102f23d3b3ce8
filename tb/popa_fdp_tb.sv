// Self-checking top-level testbench for popa_fdp

`timescale 1ns/1ps

// Requests to invert bits of the words stored in the accumulation SRAMs. The ECC queue run adds
// tb/accum_faults.sv, which binds a probe into each SRAM model to carry them out.
package accum_faults;
  int probes = 0;
  int request = 0;
  int applied = 0;
  int buffer = 0;
  int kind = 0;

  // One bit in each codeword of the word for kind 1, two in each for kind 2
  function automatic logic [63:0] pattern(input int kind, input int odd, input int address);
    int low;
    int high;
    logic [63:0] bits;
    low = (7 * address + 3 * odd) % 30;
    high = (11 * address + 5 * odd + 4) % 30;
    bits = (64'd1 << low) | (64'd1 << (30 + high));
    if (kind == 2) begin
      bits |= (64'd1 << ((low + 13) % 30)) | (64'd1 << (30 + (high + 17) % 30));
    end
    return bits;
  endfunction
endpackage

module popa_fdp_tb;

  localparam int CFG_DEPTH = 4096;
  localparam int DET_DEPTH = 32768;
  localparam int EXP_DEPTH = 8192;
  localparam int IDX_DEPTH = 1024;
  localparam int PHASE_WORDS = 16;
  localparam logic [31:0] IDX_MAGIC = 32'h504F5041;
  localparam longint RESULT_LIMIT_NS = 3_000_000;
  localparam longint IDLE_LIMIT_NS = 1_000_000;
  // Cycle model figure of two contexts plus 1 %, in hundredths of a cycle per gate
  localparam longint GATE_CYCLES_BOUND = 1580 * 101;
  localparam int REGISTER_RESPONSE_CYCLES = 11;
  localparam int TABLE_RESPONSE_CYCLES = 13;

  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] REFUSED = 2'd1;
  localparam logic [1:0] CORE_IN_RESET = 2'd2;
  localparam logic [1:0] BAD_ADDRESS = 2'd3;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] SHOTS = 12'h002;
  localparam logic [11:0] GATES = 12'h003;
  localparam logic [11:0] REF_GATE = 12'h004;
  localparam logic [11:0] BG_MASK_LO = 12'h005;
  localparam logic [11:0] BG_MASK_HI = 12'h006;
  localparam logic [11:0] BG_RECIP = 12'h007;
  localparam logic [11:0] FIT_THRESHOLD = 12'h008;
  localparam logic [11:0] TBL_SCALE = 12'h009;
  localparam logic [11:0] TBL_OFFSET = 12'h00A;
  localparam logic [11:0] ECC_INJECT = 12'h00B;
  localparam logic [11:0] COUNTER_BASE = 12'h010;
  localparam logic [11:0] FIT_CYCLES = 12'h018;
  localparam logic [11:0] FIT_GATES = 12'h019;
  localparam logic [11:0] GATE_LEN_BASE = 12'h040;
  localparam logic [11:0] DARK_BASE = 12'h080;
  localparam logic [11:0] TABLE_BASE = 12'h100;

  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;
  localparam logic [31:0] ECC_INJECT_EN = 32'h4;

  // Clocks and run selection
  real clk_period = 7.5;
  real cmd_period = 20.0;
  string test = "workload";
  bit verbose = 1'b0;
  longint timeout_ns = 0;
  logic clk = 1'b0;
  logic cmd_clk = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", clk_period));
    verbose = $test$plusargs("verbose");
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The command clock starts at an odd offset so that its edges walk across the core clock edges.
  initial begin
    #3.1;
    forever #(cmd_period / 2.0) cmd_clk = ~cmd_clk;
  end

  // Design under test
  logic rst_n = 1'b1;
  logic cmd_rst_n = 1'b1;
  logic [31:0] det_data = '0;
  logic det_valid = 1'b0;
  logic det_last = 1'b0;
  logic det_ready;
  logic [31:0] res_data;
  logic res_valid;
  logic res_last;
  logic res_ready = 1'b0;
  logic [15:0] cmd_rx_data = '0;
  logic cmd_rx_first = 1'b0;
  logic cmd_rx_valid = 1'b0;
  logic cmd_rx_ready;
  logic [15:0] cmd_tx_data;
  logic cmd_tx_first;
  logic cmd_tx_valid;
  logic cmd_tx_ready = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_out;

  popa_fdp dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .det_data     (det_data),
    .det_valid    (det_valid),
    .det_last     (det_last),
    .det_ready    (det_ready),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_ready    (res_ready),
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
    .scan_en      (1'b0),
    .scan_mode    (scan_mode),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // Error reporting
  int errors = 0;
  string step = "start";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR [%s] %0.1f ns: %s", step, $realtime, message);
    end
  endfunction

  task automatic finish_run();
    $display("%s: %0d result beats checked, %0d detector beats sent, %0d stalled cycles, %0.0f us simulated", test,
             result_beats, det_accepted, det_stalled, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
    end
    $finish(0);
  endtask

  task automatic abandon(input string message);
    fail(message);
    $display("BENCH FAIL %s: %s", test, message);
    $finish;
  endtask

  initial begin
    #1;
    if (!$value$plusargs("timeout_ns=%d", timeout_ns)) begin
      timeout_ns = 4_000_000;
    end
    #(timeout_ns * 1.0);
    abandon($sformatf("watchdog after %0d ns", timeout_ns));
  end

  // Case data
  logic [43:0] cfg_mem [CFG_DEPTH];
  logic [43:0] det_mem [DET_DEPTH];
  logic [55:0] exp_mem [EXP_DEPTH];
  logic [31:0] idx_mem [IDX_DEPTH];
  int phases = 0;

  task automatic load_case();
    string base;
    base = {"tests/cases/", test};
    for (int i = 0; i < IDX_DEPTH; i++) begin
      idx_mem[i] = '0;
    end
    $readmemh({base, "_cfg.hex"}, cfg_mem);
    $readmemh({base, "_det.hex"}, det_mem);
    $readmemh({base, "_exp.hex"}, exp_mem);
    $readmemh({base, "_idx.hex"}, idx_mem);
    if (idx_mem[0] != IDX_MAGIC) begin
      abandon({"no case data for test ", test});
    end
    phases = idx_mem[1];
    if (phases < 1 || phases > IDX_DEPTH / PHASE_WORDS - 1) begin
      abandon($sformatf("case data of test %s holds %0d phases", test, phases));
    end
  endtask

  task automatic need_phases(input int count);
    if (phases != count) begin
      abandon($sformatf("test %s needs %0d phases, the case data holds %0d", test, count, phases));
    end
  endtask

  function automatic int phase_word(input int phase, input int index);
    return idx_mem[PHASE_WORDS * (phase + 1) + index];
  endfunction

  function automatic int cfg_start(input int phase);
    return phase_word(phase, 0);
  endfunction

  function automatic int cfg_count(input int phase);
    return phase_word(phase, 1);
  endfunction

  function automatic int det_start(input int phase);
    return phase_word(phase, 2);
  endfunction

  function automatic int det_count(input int phase);
    return phase_word(phase, 3);
  endfunction

  function automatic int exp_start(input int phase);
    return phase_word(phase, 4);
  endfunction

  function automatic int exp_count(input int phase);
    return phase_word(phase, 5);
  endfunction

  function automatic int counter_expected(input int phase, input int counter);
    return phase_word(phase, 6 + counter);
  endfunction

  function automatic int counter_mask(input int phase);
    return phase_word(phase, 14);
  endfunction

  function automatic int phase_param(input int phase);
    return phase_word(phase, 15);
  endfunction

  function automatic string field_name(input int field);
    case (field)
      0: return "wind";
      1: return "center";
      2: return "width";
      3: return "amplitude";
      default: return "?";
    endcase
  endfunction

  // Reset monitors, armed once the power-on reset has acted
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (armed && !rst_n && det_ready) begin
      fail("det_ready high during core reset");
    end
    if (armed && !rst_n && res_valid) begin
      fail("res_valid high during core reset");
    end
  end

  always @(posedge cmd_clk) begin
    if (armed && !cmd_rst_n && cmd_rx_ready) begin
      fail("cmd_rx_ready high during command-link reset");
    end
    if (armed && !cmd_rst_n && cmd_tx_valid) begin
      fail("cmd_tx_valid high during command-link reset");
    end
  end

  // Result stream
  int exp_pointer = 0;
  int exp_limit = 0;
  longint result_beats = 0;
  int res_ready_mode = 0;
  realtime last_result_time = 0.0;
  // Result words below this index are compared only in res_last
  int data_unchecked_until = 0;
  logic res_holding = 1'b0;
  logic [32:0] res_held;

  always @(negedge clk) begin
    case (res_ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= ($urandom_range(0, 99) < 70);
      2: begin
        if (res_ready && $urandom_range(0, 99) < 2) begin
          res_ready <= 1'b0;
        end else if (!res_ready && $urandom_range(0, 399) == 0) begin
          res_ready <= 1'b1;
        end
      end
      4: res_ready <= ($urandom_range(0, 99) < 10);
      default: res_ready <= 1'b0;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_holding <= 1'b0;
    end else begin
      if (res_holding && (!res_valid || {res_last, res_data} != res_held)) begin
        fail("result beat withdrawn or changed before its transfer");
      end
      res_holding <= res_valid && !res_ready;
      res_held <= {res_last, res_data};
    end
  end

  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      check_result({res_last, res_data});
    end
  end

  function automatic void check_result(input logic [32:0] beat);
    logic [55:0] expected;
    result_beats++;
    if (verbose) begin
      $display("%0.1f ns: result %0d = %08h%s", $realtime, exp_pointer, beat[31:0], beat[32] ? " last" : "");
    end
    if (exp_pointer >= exp_limit) begin
      fail($sformatf("unexpected result beat %08h (last %0d)", beat[31:0], beat[32]));
      return;
    end
    expected = exp_mem[exp_pointer];
    if ((exp_pointer >= data_unchecked_until && beat[31:0] !== expected[31:0]) || beat[32] !== expected[40]) begin
      fail($sformatf("measurement %0d gate %0d %s: expected %08h got %08h, res_last expected %0d got %0d",
                     expected[55:48], expected[39:32], field_name(int'(expected[47:44])), expected[31:0],
                     beat[31:0], expected[40], beat[32]));
    end
    exp_pointer++;
    if (exp_pointer == exp_limit) begin
      last_result_time = $realtime;
    end
  endfunction

  // Detector stream
  longint det_accepted = 0;
  longint det_stalled = 0;
  logic det_run = 1'b0;
  int stall_run = 0;
  int longest_hold = 0;
  longint clk_cycles = 0;
  longint accept_cycle = 0;
  realtime accept_time = 0.0;

  always @(posedge clk) begin
    clk_cycles++;
    if (rst_n && det_valid && !det_ready) begin
      stall_run++;
      if (stall_run > longest_hold) begin
        longest_hold = stall_run;
      end
    end else begin
      if (verbose && stall_run > 1) begin
        $display("%0.1f ns: detector held %0d cycles before beat %0d", $realtime, stall_run, det_accepted);
      end
      stall_run = 0;
    end
    if (rst_n && det_valid && det_ready) begin
      det_accepted++;
      accept_cycle = clk_cycles;
      accept_time = $realtime;
    end
    if (rst_n && det_valid && !det_ready && det_run) begin
      det_stalled++;
    end
  end

  task automatic send_beats(input int first, input int count);
    int waited;
    for (int i = first; i < first + count; i++) begin
      for (int gap = 0; gap < int'(det_mem[i][43:36]); gap++) begin
        @(negedge clk);
        det_valid = 1'b0;
        det_data = 32'hDEAD0000 | i;
        det_last = 1'b0;
      end
      @(negedge clk);
      det_valid = 1'b1;
      det_data = det_mem[i][31:0];
      det_last = det_mem[i][32];
      waited = 0;
      @(posedge clk);
      while (!(det_ready && rst_n)) begin
        waited++;
        if (waited > 400_000) begin
          abandon($sformatf("detector beat %0d never accepted", i));
        end
        @(posedge clk);
      end
    end
    @(negedge clk);
    det_valid = 1'b0;
    det_last = 1'b0;
  endtask

  // The detector stream has its own server process for the same reason.
  logic beats_request = 1'b0;
  int beats_first;
  int beats_count;
  int beats_repeat;

  initial begin
    forever begin
      wait (beats_request);
      for (int i = 0; i < beats_repeat; i++) begin
        send_beats(beats_first, beats_count);
      end
      beats_request = 1'b0;
    end
  end

  task automatic send_phase(input int phase);
    send_phase_repeated(phase, 1);
  endtask

  task automatic send_phase_repeated(input int phase, input int times);
    beats_first = det_start(phase);
    beats_count = det_count(phase);
    beats_repeat = times;
    beats_request = 1'b1;
    wait (!beats_request);
  endtask

  task automatic expect_phase(input int phase);
    if (exp_pointer != exp_start(phase)) begin
      fail($sformatf("result pointer at %0d when phase %0d opens at %0d", exp_pointer, phase, exp_start(phase)));
      exp_pointer = exp_start(phase);
    end
    exp_limit = exp_start(phase) + exp_count(phase);
  endtask

  task automatic wait_results(input longint limit_ns);
    longint start;
    start = longint'($realtime);
    while (exp_pointer < exp_limit) begin
      if (longint'($realtime) - start > limit_ns) begin
        abandon($sformatf("results stopped at beat %0d of %0d", exp_pointer, exp_limit));
      end
      @(posedge clk);
    end
  endtask

  // Command link
  logic [16:0] link_queue [$];
  logic tx_holding = 1'b0;
  logic [16:0] tx_held;
  int tx_ready_mode = 0;
  int link_timeout_cycles = 4000;

  always @(negedge cmd_clk) begin
    case (tx_ready_mode)
      0: cmd_tx_ready <= 1'b1;
      1: cmd_tx_ready <= ($urandom_range(0, 99) < 50);
      default: cmd_tx_ready <= 1'b0;
    endcase
  end

  always @(posedge cmd_clk or negedge cmd_rst_n) begin
    if (!cmd_rst_n) begin
      tx_holding <= 1'b0;
    end else begin
      if (tx_holding && (!cmd_tx_valid || {cmd_tx_first, cmd_tx_data} != tx_held)) begin
        fail("response word withdrawn or changed before its transfer");
      end
      tx_holding <= cmd_tx_valid && !cmd_tx_ready;
      tx_held <= {cmd_tx_first, cmd_tx_data};
    end
  end

  // The link takes no word between the end of a packet and the last word of its response.
  logic response_pending = 1'b0;
  int response_words = 0;
  realtime word_time = 0.0;
  realtime header_time = 0.0;
  longint cmd_edges = 0;

  always @(posedge cmd_clk) begin
    cmd_edges++;
  end

  always @(posedge cmd_clk or negedge cmd_rst_n) begin
    if (!cmd_rst_n) begin
      response_pending = 1'b0;
    end else begin
      if (response_pending && cmd_rx_ready) begin
        fail($sformatf("cmd_rx_ready high while the response to %03h is due", server_address));
      end
      if (cmd_tx_valid && cmd_tx_ready) begin
        link_queue.push_back({cmd_tx_first, cmd_tx_data});
        if (cmd_tx_first) begin
          header_time = $realtime;
        end
        if (response_pending && cmd_tx_first) begin
          response_words = (!server_write && cmd_tx_data[15:14] == OK) ? 2 : 0;
        end else if (response_pending) begin
          response_words--;
        end
        response_pending = response_pending && response_words > 0;
      end
    end
  end

  logic word_request = 1'b0;
  logic word_first;
  logic [15:0] word_data;

  initial begin
    forever begin
      wait (word_request);
      put_word(word_first, word_data);
      word_request = 1'b0;
    end
  end

  task automatic link_put(input logic first, input logic [15:0] data);
    word_first = first;
    word_data = data;
    word_request = 1'b1;
    wait (!word_request);
  endtask

  task automatic put_word(input logic first, input logic [15:0] data);
    int waited;
    @(negedge cmd_clk);
    cmd_rx_valid = 1'b1;
    cmd_rx_first = first;
    cmd_rx_data = data;
    waited = 0;
    @(posedge cmd_clk);
    while (!cmd_rx_ready) begin
      waited++;
      if (waited > link_timeout_cycles) begin
        abandon($sformatf("command word %04h never accepted", data));
      end
      @(posedge cmd_clk);
    end
    word_time = $realtime;
  endtask

  task automatic link_idle();
    @(negedge cmd_clk);
    cmd_rx_valid = 1'b0;
    cmd_rx_first = 1'b0;
    cmd_rx_data = 16'hA5C3;
  endtask

  task automatic link_get(output logic [16:0] word, output bit received);
    int waited;
    waited = 0;
    while (link_queue.size() == 0) begin
      if (waited > link_timeout_cycles) begin
        received = 1'b0;
        word = '0;
        return;
      end
      @(posedge cmd_clk);
      waited++;
    end
    word = link_queue.pop_front();
    received = 1'b1;
  endtask

  task automatic link_response(input logic write, input logic [11:0] address, output logic [1:0] status,
                               output logic [31:0] data);
    logic [16:0] word;
    bit received;
    data = '0;
    status = BAD_ADDRESS;
    link_get(word, received);
    if (!received) begin
      abandon($sformatf("no response to %s of %03h", write ? "write" : "read", address));
    end
    if (!word[16] || word[13:12] != 2'b00 || word[11:0] != address) begin
      fail($sformatf("bad response header %05h to %s of %03h", word, write ? "write" : "read", address));
    end
    status = word[15:14];
    if (!write && status == OK) begin
      for (int half = 0; half < 2; half++) begin
        link_get(word, received);
        if (!received) begin
          abandon($sformatf("read of %03h lost its data words", address));
        end
        if (word[16]) begin
          fail($sformatf("read data word of %03h marked first", address));
        end
        data[16 * half +: 16] = word[15:0];
      end
    end
  endtask

  // Accesses, setup, counter checks and BUSY polls run in one server process, so their code is compiled once
  // and not at every call site, which would make the compiled testbench many times larger.
  typedef enum int {
    OP_ACCESS,
    OP_CONFIGURE,
    OP_COUNTERS,
    OP_IDLE
  } operation_t;

  logic server_request = 1'b0;
  operation_t server_operation;
  longint server_argument;
  logic server_write;
  logic [11:0] server_address;
  logic [31:0] server_wdata;
  logic server_check_status;
  logic [1:0] server_expected_status;
  logic server_check_data;
  logic [31:0] server_expected_data;
  logic [31:0] server_mask;
  logic [1:0] server_status;
  logic [31:0] server_rdata;
  logic [31:0] table_shadow [256];

  initial begin
    forever begin
      wait (server_request);
      case (server_operation)
        OP_ACCESS: perform_access();
        OP_CONFIGURE: configure_now(int'(server_argument));
        OP_COUNTERS: check_counters_now(int'(server_argument));
        default: wait_idle_now(server_argument);
      endcase
      server_request = 1'b0;
    end
  end

  task automatic request(input operation_t operation, input longint argument);
    server_operation = operation;
    server_argument = argument;
    server_request = 1'b1;
    wait (!server_request);
  endtask

  task automatic perform_access();
    link_transfer(server_write, server_address, server_wdata, server_status, server_rdata);
    if (server_check_status && server_status != server_expected_status) begin
      fail($sformatf("%s of %03h answered %s, expected %s", server_write ? "write" : "read", server_address,
                     status_name(server_status), status_name(server_expected_status)));
    end
    if (server_check_data && server_status == OK &&
        (server_rdata & server_mask) != (server_expected_data & server_mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", server_address, server_rdata,
                     server_expected_data, server_mask));
    end
    if (server_write && server_status == OK && server_address >= TABLE_BASE && server_address < TABLE_BASE + 256)
    begin
      table_shadow[server_address - TABLE_BASE] = server_wdata;
    end
  endtask

  function automatic void set_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                     input logic check_status, input logic [1:0] expected_status,
                                     input logic check_data, input logic [31:0] expected_data,
                                     input logic [31:0] mask);
    server_write = write;
    server_address = address;
    server_wdata = wdata;
    server_check_status = check_status;
    server_expected_status = expected_status;
    server_check_data = check_data;
    server_expected_data = expected_data;
    server_mask = mask;
  endfunction

  task automatic serve(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                       input logic check_status, input logic [1:0] expected_status, input logic check_data,
                       input logic [31:0] expected_data, input logic [31:0] mask);
    set_access(write, address, wdata, check_status, expected_status, check_data, expected_data, mask);
    request(OP_ACCESS, 0);
  endtask

  task automatic link_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                             output logic [1:0] status, output logic [31:0] rdata);
    serve(write, address, wdata, 1'b0, OK, 1'b0, '0, '0);
    status = server_status;
    rdata = server_rdata;
  endtask

  task automatic link_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                               output logic [1:0] status, output logic [31:0] rdata);
    if (link_queue.size() != 0) begin
      fail($sformatf("%0d stray response words before an access to %03h", link_queue.size(), address));
      link_queue.delete();
    end
    link_put(1'b1, {write, 3'b000, address});
    if (write) begin
      link_put(1'b0, wdata[15:0]);
      link_put(1'b0, wdata[31:16]);
    end
    link_idle();
    response_pending = 1'b1;
    link_response(write, address, status, rdata);
    if (latency_check) begin
      check_latency(address);
    end
  endtask

  // Response time from the last packet word to the response header, with cmd_tx_ready high
  bit latency_check = 1'b0;
  int latency_max [2] = '{0, 0};

  function automatic void check_latency(input logic [11:0] address);
    int cycles;
    int kind;
    kind = (address[11:8] == 4'h1) ? 1 : 0;
    cycles = int'((header_time - word_time) / cmd_period);
    if (cycles > latency_max[kind]) begin
      latency_max[kind] = cycles;
    end
    if (cycles > (kind == 1 ? TABLE_RESPONSE_CYCLES : REGISTER_RESPONSE_CYCLES)) begin
      fail($sformatf("response to %03h came %0d cmd_clk cycles after the last packet word", address, cycles));
    end
  endfunction

  function automatic string status_name(input logic [1:0] status);
    case (status)
      OK: return "OK";
      REFUSED: return "REFUSED";
      CORE_IN_RESET: return "CORE_IN_RESET";
      default: return "BAD_ADDRESS";
    endcase
  endfunction

  // Register accesses

  task automatic write_status(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    serve(1'b1, address, data, 1'b1, expected, 1'b0, '0, '0);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    serve(1'b1, address, data, 1'b1, OK, 1'b0, '0, '0);
  endtask

  task automatic read_status(input logic [11:0] address, input logic [1:0] expected, output logic [31:0] data);
    serve(1'b0, address, '0, 1'b1, expected, 1'b0, '0, '0);
    data = server_rdata;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    serve(1'b0, address, '0, 1'b1, OK, 1'b0, '0, '0);
    data = server_rdata;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    serve(1'b0, address, '0, 1'b1, OK, 1'b1, expected, mask);
  endtask

  task automatic configure(input int phase);
    request(OP_CONFIGURE, phase);
  endtask

  task automatic check_counters(input int phase);
    request(OP_COUNTERS, phase);
  endtask

  task automatic wait_idle(input longint limit_ns);
    request(OP_IDLE, limit_ns);
  endtask

  task automatic configure_now(input int phase);
    int first;
    int last;
    first = cfg_start(phase);
    last = first + cfg_count(phase);
    for (int i = first; i < last; i++) begin
      set_access(1'b1, cfg_mem[i][43:32], cfg_mem[i][31:0], 1'b1, OK, 1'b0, '0, '0);
      perform_access();
    end
  endtask

  task automatic check_counters_now(input int phase);
    int mask;
    mask = counter_mask(phase);
    for (int counter = 0; counter < 8; counter++) begin
      if (mask[counter]) begin
        set_access(1'b0, COUNTER_BASE + counter, '0, 1'b1, OK, 1'b1, counter_expected(phase, counter), 32'hFFFF);
        perform_access();
      end
    end
    for (int counter = 0; counter < 8 && mask[8]; counter++) begin
      set_access(1'b1, COUNTER_BASE + counter, '0, 1'b1, OK, 1'b0, '0, '0);
      perform_access();
    end
  endtask

  // Polls until BUSY clears. Every idle read is also a check that no result of the window is still due.
  task automatic wait_idle_now(input longint limit_ns);
    longint start;
    start = longint'($realtime);
    forever begin
      set_access(1'b0, STATUS, '0, 1'b1, OK, 1'b0, '0, '0);
      perform_access();
      if (!server_rdata[0]) begin
        if (exp_pointer != exp_limit) begin
          fail($sformatf("BUSY clear with %0d result beats still due", exp_limit - exp_pointer));
        end
        return;
      end
      if (longint'($realtime) - start > limit_ns) begin
        abandon("BUSY never cleared");
      end
      #1000;
    end
  endtask

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask);
    check_register(STATUS, expected, mask);
  endtask

  task automatic start_run();
    write_register(CTRL, RUN);
    det_run = 1'b1;
  endtask

  task automatic stop_run();
    write_register(CTRL, 32'h0);
    det_run = 1'b0;
  endtask

  // One measurement group: setup, RUN, stream, results, idle, counters
  task automatic measure(input int phase);
    step = $sformatf("phase %0d", phase);
    configure(phase);
    expect_phase(phase);
    start_run();
    send_phase(phase);
    wait_results(RESULT_LIMIT_NS);
    stop_run();
    wait_idle(IDLE_LIMIT_NS);
    check_counters(phase);
  endtask

  // Resets
  task automatic core_reset_pulse(input real width_ns);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
  endtask

  task automatic link_reset_pulse(input real width_ns);
    cmd_rst_n = 1'b0;
    #(width_ns);
    cmd_rst_n = 1'b1;
  endtask

  task automatic power_on();
    #1.0;
    rst_n = 1'b0;
    cmd_rst_n = 1'b0;
    repeat (2) @(posedge cmd_clk);
    armed = 1'b1;
    repeat (2) @(posedge cmd_clk);
    #1.3;
    rst_n = 1'b1;
    cmd_rst_n = 1'b1;
    repeat (4) @(posedge cmd_clk);
    wait_core_ready();
  endtask

  // The link answers CORE_IN_RESET until the core side is seen out of reset.
  task automatic wait_core_ready();
    logic [1:0] status;
    logic [31:0] data;
    for (int attempt = 0; attempt < 20; attempt++) begin
      link_access(1'b0, STATUS, '0, status, data);
      if (status == OK) begin
        return;
      end
      if (status != CORE_IN_RESET) begin
        fail($sformatf("STATUS read after a reset answered %s", status_name(status)));
      end
    end
    abandon("core never left reset");
  endtask

  // Sustained workload, with the window of measurement activity printed for the power analysis
  task automatic test_workload();
    logic [31:0] cycles;
    logic [31:0] gates;

    need_phases(1);
    step = "workload";
    configure(0);
    expect_phase(0);
    start_run();
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    send_phase(0);
    wait_results(RESULT_LIMIT_NS);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    stop_run();
    wait_idle(IDLE_LIMIT_NS);
    check_counters(0);
    read_register(FIT_CYCLES, cycles);
    read_register(FIT_GATES, gates);
    if (gates != phase_param(0)) begin
      fail($sformatf("FIT_GATES reads %0d, expected %0d", gates, phase_param(0)));
    end
    if (gates == 0) begin
      abandon("no gate_cycles figure without fitted gates");
    end
    $display("FIGURE gate_cycles %0d", cycles / gates);
    if (cycles * 100 > gates * GATE_CYCLES_BOUND) begin
      fail($sformatf("FIT_CYCLES %0d for %0d gates exceeds %0d.%02d cycles per gate", cycles, gates,
                     GATE_CYCLES_BOUND / 100, GATE_CYCLES_BOUND % 100));
    end
    check_status(32'h8, 32'hB);
  endtask

  // Detector gaps and one-gate shots
  task automatic test_gaps();
    for (int phase = 0; phase < phases; phase++) begin
      measure(phase);
    end
  endtask

  // Invalid reference fits
  task automatic test_reference();
    for (int phase = 0; phase < phases; phase++) begin
      measure(phase);
    end
  endtask

  // Refused writes while busy, RUN cleared, ABORT
  task automatic test_busy();
    logic [31:0] shots_value;
    logic [31:0] gates_value;
    logic [31:0] dark_value;
    logic [31:0] threshold_value;
    int entry;

    need_phases(6);
    step = "busy: RUN cleared and set again in mid-measurement";
    configure(0);
    entry = phase_param(0);
    read_register(SHOTS, shots_value);
    read_register(GATES, gates_value);
    read_register(DARK_BASE + 3, dark_value);
    read_register(FIT_THRESHOLD, threshold_value);
    expect_phase(0);
    exp_limit = exp_start(2) + exp_count(2);
    start_run();
    send_phase(0);
    stop_run();
    start_run();

    step = "busy: setup writes while running";
    send_phase(1);
    write_status(SHOTS, shots_value + 1, REFUSED);
    write_status(GATES, gates_value + 1, REFUSED);
    write_status(DARK_BASE + 3, dark_value + 7, REFUSED);
    write_status(FIT_THRESHOLD, 32'h3F800000, REFUSED);
    write_status(TABLE_BASE + entry, 32'h42C80000, REFUSED);
    write_status(TABLE_BASE + entry + 1, 32'hC2C80000, REFUSED);
    check_register(TABLE_BASE + entry, table_shadow[entry], 32'hFFFFFFFF);

    step = "busy: RUN cleared mid-measurement";
    stop_run();
    check_status(32'h1, 32'h3);
    send_phase(2);
    check_status(32'h1, 32'h3);
    write_status(SHOTS, shots_value + 2, REFUSED);
    write_status(TABLE_BASE + entry, 32'h42C80000, REFUSED);
    write_status(BG_MASK_LO, 32'h1, REFUSED);
    wait_results(RESULT_LIMIT_NS);
    wait_idle(IDLE_LIMIT_NS);
    check_register(SHOTS, shots_value, 32'hFFFFFFFF);
    check_register(GATES, gates_value, 32'hFFFFFFFF);
    check_register(DARK_BASE + 3, dark_value, 32'hFFFFFFFF);
    check_register(FIT_THRESHOLD, threshold_value, 32'hFFFFFFFF);
    check_register(TABLE_BASE + entry, table_shadow[entry], 32'hFFFFFFFF);
    check_counters(2);

    step = "busy: RUN set and cleared without a beat";
    start_run();
    stop_run();
    wait_idle(IDLE_LIMIT_NS);
    check_status(32'h8, 32'hB);

    step = "busy: ABORT with wrong gate count";
    expect_phase(3);
    start_run();
    send_phase(3);
    check_status(32'h2, 32'h2);
    write_register(CTRL, ABORT);
    det_run = 1'b0;
    check_register(CTRL, 32'h0, 32'h3);
    wait_idle(IDLE_LIMIT_NS);
    check_counters(3);

    step = "busy: ABORT with a stopped detector";
    expect_phase(4);
    start_run();
    send_phase(4);
    write_register(CTRL, ABORT);
    det_run = 1'b0;
    wait_results(RESULT_LIMIT_NS);
    wait_idle(IDLE_LIMIT_NS);
    check_counters(4);

    step = "busy: reconfigured";
    measure(5);
  endtask

  // Core reset in mid-shot, short and long shots
  task automatic test_shots();
    need_phases(6);
    step = "shots: first measurement";
    configure(0);
    expect_phase(0);
    start_run();
    send_phase(0);
    wait_results(RESULT_LIMIT_NS);

    step = "shots: core reset in mid-shot";
    send_phase(1);
    #(17.3);
    core_reset_pulse(150.0);
    det_run = 1'b0;
    repeat (4) @(posedge cmd_clk);
    check_register_after_reset(SHOTS, 32'h1);
    check_register(GATES, 32'h1, 32'hFFFFFFFF);
    check_register(CTRL, 32'h0, 32'hFFFFFFFF);
    check_status(32'h0, 32'h3);
    check_counters(1);

    step = "shots: after the reset";
    configure(2);
    expect_phase(2);
    start_run();
    send_phase(2);
    wait_results(RESULT_LIMIT_NS);
    check_counters(2);

    step = "shots: short and long shots";
    expect_phase(3);
    send_phase(3);
    wait_results(RESULT_LIMIT_NS);
    check_counters(3);

    step = "shots: RUN cleared while a long shot is skipped";
    expect_phase(4);
    send_phase(4);
    stop_run();
    send_phase(5);
    wait_idle(IDLE_LIMIT_NS);
    check_counters(5);
  endtask

  task automatic check_register_after_reset(input logic [11:0] address, input logic [31:0] expected);
    logic [1:0] status;
    logic [31:0] data;
    for (int attempt = 0; attempt < 20; attempt++) begin
      link_access(1'b0, address, '0, status, data);
      if (status != CORE_IN_RESET) begin
        break;
      end
    end
    if (status != OK) begin
      fail($sformatf("read of %03h after a core reset answered %s", address, status_name(status)));
    end else if (data != expected) begin
      fail($sformatf("register %03h reads %08h after a core reset, expected %08h", address, data, expected));
    end
  endtask

  // Resets of either domain alone
  task automatic send_write_packet(input logic [11:0] address, input logic [31:0] data);
    link_put(1'b1, {1'b1, 3'b000, address});
    link_put(1'b0, data[15:0]);
    link_put(1'b0, data[31:16]);
  endtask

  task automatic expect_response(input logic write, input logic [11:0] address, input logic [1:0] expected);
    logic [1:0] status;
    logic [31:0] data;
    link_response(write, address, status, data);
    if (status != expected) begin
      fail($sformatf("%s of %03h answered %s, expected %s", write ? "write" : "read", address, status_name(status),
                     status_name(expected)));
    end
  endtask

  // A TABLE write is the one access whose trace outlives a core reset, so the reset is moved across it in
  // steps of 3.1 ns. OK means it was carried out, CORE_IN_RESET that it may or may not have been.
  task automatic sweep_core_reset();
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] saved [6];
    logic [31:0] written;
    int entry;
    int done_count;
    int refused_count;
    done_count = 0;
    refused_count = 0;
    for (int i = 0; i < 6; i++) begin
      saved[i] = table_shadow[250 + i];
    end
    for (int offset = 0; offset < 64; offset++) begin
      entry = 250 + offset % 6;
      written = table_shadow[entry] ^ (32'h00FF_FF00 + offset);
      send_write_packet(TABLE_BASE + entry, written);
      fork
        link_idle();
        begin
          #(0.5 + 3.1 * offset);
          core_reset_pulse(20.0);
        end
      join
      link_response(1'b1, TABLE_BASE + entry, status, data);
      wait_core_ready();
      read_register(TABLE_BASE + entry, data);
      if (status == OK) begin
        done_count++;
        if (data != written) begin
          fail($sformatf("TABLE[%0d] write answered OK before a core reset but reads %08h", entry, data));
        end
      end else if (status == CORE_IN_RESET) begin
        refused_count++;
        if (data != written && data != table_shadow[entry]) begin
          fail($sformatf("TABLE[%0d] reads %08h after a cut write, neither old nor new", entry, data));
        end
      end else begin
        fail($sformatf("table write cut by a core reset answered %s", status_name(status)));
      end
      table_shadow[entry] = data;
    end
    $display("core reset sweep: %0d writes answered OK, %0d CORE_IN_RESET", done_count, refused_count);
    for (int i = 0; i < 6; i++) begin
      write_register(TABLE_BASE + 250 + i, saved[i]);
    end
  endtask

  // The link reset is moved across a write in steps of 9.1 ns. The write is done whole or not at all.
  task automatic sweep_link_reset();
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] data;
    int done_count;
    done_count = 0;
    read_register(TBL_SCALE, previous);
    for (int offset = 0; offset < 20; offset++) begin
      written = previous ^ (32'h5A5A_A5A5 + offset);
      send_write_packet(TBL_SCALE, written);
      fork
        link_idle();
        begin
          #(0.5 + 9.1 * offset);
          link_reset_pulse(25.0);
        end
      join
      repeat (40) @(posedge cmd_clk);
      link_queue.delete();
      read_register(TBL_SCALE, data);
      if (data == written) begin
        done_count++;
      end else if (data != previous) begin
        fail($sformatf("write cut by a link reset left %08h, neither old %08h nor new %08h", data, previous, written));
      end
      previous = data;
    end
    $display("link reset sweep: %0d of 20 writes carried out", done_count);
  endtask

  // Released 1 ns after a falling edge, the ready output is first sampled at the next falling edge. It rises
  // on the third rising edge through the synchronizers and on the first while scan_mode bypasses them.
  task automatic check_core_release(input int rising);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    #1.0;
    rst_n = 1'b1;
    for (int count = 1; count <= 3; count++) begin
      @(negedge clk);
      if (det_ready !== (count >= rising)) begin
        fail($sformatf("det_ready is %b after rising edge %0d of clk since the core reset ended", det_ready, count));
      end
    end
  endtask

  task automatic check_link_release(input int rising);
    @(negedge cmd_clk);
    cmd_rst_n = 1'b0;
    repeat (2) @(negedge cmd_clk);
    #1.0;
    cmd_rst_n = 1'b1;
    for (int count = 1; count <= 3; count++) begin
      @(negedge cmd_clk);
      if (cmd_rx_ready !== (count >= rising)) begin
        fail($sformatf("cmd_rx_ready is %b after rising edge %0d of cmd_clk since the link reset ended", cmd_rx_ready,
                       count));
      end
    end
  endtask

  task automatic test_resets();
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] scale_value;
    logic [31:0] offset_value;
    int waited;

    need_phases(3);
    step = "resets: release in scan mode";
    scan_mode = 1'b1;
    check_core_release(1);
    check_link_release(1);

    // Both synchronizers hold ones by now, so leaving scan mode does not touch either reset.
    scan_mode = 1'b0;
    step = "resets: release through the synchronizers";
    check_core_release(3);
    check_link_release(3);
    wait_core_ready();

    step = "resets: setup";
    configure(0);
    read_register(TBL_SCALE, scale_value);
    read_register(TBL_OFFSET, offset_value);

    step = "resets: core reset during a write";
    send_write_packet(SHOTS, 32'h7);
    #2.0;
    rst_n = 1'b0;
    link_idle();
    expect_response(1'b1, SHOTS, CORE_IN_RESET);
    read_status(SHOTS, CORE_IN_RESET, data);
    @(negedge clk);
    det_valid = 1'b1;
    det_last = 1'b1;
    det_data = 32'h00010001;
    @(posedge cmd_clk);
    #2.0;
    rst_n = 1'b1;
    write_status(GATES, 32'h5, CORE_IN_RESET);
    check_register_after_reset(GATES, 32'h1);
    check_register(SHOTS, 32'h1, 32'hFFFFFFFF);
    while (!det_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    det_valid = 1'b0;
    det_last = 1'b0;

    step = "resets: 3 ns core reset during a write";
    send_write_packet(SHOTS, 32'h9);
    #4.1;
    core_reset_pulse(3.0);
    link_idle();
    expect_response(1'b1, SHOTS, CORE_IN_RESET);
    check_register_after_reset(SHOTS, 32'h1);

    step = "resets: core reset during a read";
    link_put(1'b1, {1'b0, 3'b000, GATES});
    #1.0;
    core_reset_pulse(40.0);
    link_idle();
    expect_response(1'b0, GATES, CORE_IN_RESET);
    check_register_after_reset(GATES, 32'h1);
    configure(0);

    step = "resets: link reset in mid-packet";
    link_put(1'b1, {1'b1, 3'b000, TBL_SCALE});
    link_put(1'b0, 16'h0FDB);
    #2.0;
    cmd_rst_n = 1'b0;
    link_idle();
    repeat (3) @(posedge cmd_clk);
    #2.0;
    cmd_rst_n = 1'b1;
    link_put(1'b0, 16'h4049);
    link_idle();
    repeat (20) @(posedge cmd_clk);
    if (link_queue.size() != 0) begin
      fail("response to a packet cut by a link reset");
      link_queue.delete();
    end
    check_register(TBL_SCALE, scale_value, 32'hFFFFFFFF);

    step = "resets: header in the first cycle after a link reset";
    link_put(1'b1, {1'b1, 3'b000, TBL_OFFSET});
    #2.0;
    cmd_rst_n = 1'b0;
    link_idle();
    repeat (2) @(posedge cmd_clk);
    #2.0;
    cmd_rst_n = 1'b1;
    fork
      begin
        waited = 0;
        @(posedge cmd_clk);
        while (!cmd_rx_ready && waited < 10) begin
          waited++;
          @(posedge cmd_clk);
        end
        if (waited > 3) begin
          fail($sformatf("cmd_rx_ready rose %0d cycles after a link reset", waited));
        end
      end
    join_none
    link_access(1'b0, TBL_OFFSET, '0, status, data);
    if (status != OK || data != offset_value) begin
      fail($sformatf("first read after a link reset answered %s with %08h, expected OK with %08h",
                     status_name(status), data, offset_value));
    end

    step = "resets: link reset during a write";
    send_write_packet(TBL_SCALE, 32'h40490FDB);
    #2.0;
    cmd_rst_n = 1'b0;
    link_idle();
    repeat (3) @(posedge cmd_clk);
    #2.0;
    cmd_rst_n = 1'b1;
    repeat (40) @(posedge cmd_clk);
    link_queue.delete();
    read_register(TBL_SCALE, data);
    if (data != scale_value && data != 32'h40490FDB) begin
      fail($sformatf("write cut by a link reset left %08h, neither old %08h nor new 40490fdb", data, scale_value));
    end
    write_register(TBL_SCALE, scale_value);

    step = "resets: link reset during a read";
    link_put(1'b1, {1'b0, 3'b000, TBL_OFFSET});
    link_idle();
    @(posedge cmd_clk);
    #2.0;
    cmd_rst_n = 1'b0;
    repeat (2) @(posedge cmd_clk);
    #2.0;
    cmd_rst_n = 1'b1;
    repeat (40) @(posedge cmd_clk);
    link_queue.delete();
    check_register(TBL_OFFSET, offset_value, 32'hFFFFFFFF);

    step = "resets: core reset swept across a table write";
    sweep_core_reset();

    step = "resets: link reset swept across a write";
    sweep_link_reset();

    step = "resets: core reset while results wait";
    configure(1);
    expect_phase(1);
    res_ready_mode = 3;
    start_run();
    send_phase(1);
    waited = 0;
    while (!res_valid && waited < 400_000) begin
      waited++;
      @(posedge clk);
    end
    repeat (5) @(posedge clk);
    #1.7;
    core_reset_pulse(60.0);
    det_run = 1'b0;
    exp_pointer = exp_limit;
    res_ready_mode = 0;
    repeat (200) @(posedge clk);
    wait_core_ready();
    check_status(32'h8, 32'hB);
    check_counters(1);

    step = "resets: link reset during a measurement";
    configure(2);
    expect_phase(2);
    start_run();
    send_phase(2);
    link_reset_pulse(100.0);
    repeat (2) @(posedge cmd_clk);
    wait_results(RESULT_LIMIT_NS);
    stop_run();
    wait_idle(IDLE_LIMIT_NS);
    check_counters(2);
  endtask

  // Back-pressure on both streams
  task automatic test_backpressure();
    need_phases(4);
    step = "backpressure: results held, detector flooding";
    configure(0);
    expect_phase(0);
    res_ready_mode = 3;
    start_run();
    fork
      begin
        #80_000;
        res_ready_mode = 2;
      end
    join_none
    send_phase(0);
    wait_results(RESULT_LIMIT_NS);
    stop_run();
    wait_idle(IDLE_LIMIT_NS);
    check_counters(0);
    if (det_stalled == 0) begin
      fail("det_ready never held the detector");
    end

    step = "backpressure: RUN set again while both buffers are taken";
    configure(1);
    expect_phase(1);
    exp_limit = exp_start(2) + exp_count(2);
    start_run();
    send_phase(1);
    stop_run();
    start_run();
    send_phase(2);
    wait_results(RESULT_LIMIT_NS);
    stop_run();
    wait_idle(IDLE_LIMIT_NS);
    check_counters(2);

    res_ready_mode = 1;
    measure(3);
  endtask

  // SEC-DED error injection
  task automatic test_ecc();
    step = "ecc: setup";
    configure(0);
    det_run = 1'b1;
    for (int phase = 1; phase < phases; phase++) begin
      step = $sformatf("ecc: phase %0d", phase);
      if ((phase_param(phase) & 1) != 0) begin
        stop_run();
        wait_idle(IDLE_LIMIT_NS);
        det_run = 1'b1;
      end
      configure(phase);
      expect_phase(phase);
      send_phase(phase);
      wait_results(RESULT_LIMIT_NS);
      check_counters(phase);
    end
    stop_run();
    wait_idle(IDLE_LIMIT_NS);
  endtask

  // Limits of the setup
  task automatic test_limits();
    for (int phase = 0; phase < phases; phase++) begin
      measure(phase);
    end
  endtask

  // Command table reads against wind-step table reads
  int table_reads = 0;

  task automatic read_table_until_done();
    logic [31:0] data;
    int entry;
    int low;
    int high;
    low = phase_param(0) & 255;
    high = (phase_param(0) >> 8) & 255;
    while (exp_pointer < exp_limit) begin
      if (table_reads % 2 == 0) begin
        entry = $urandom_range(low, high);
      end else begin
        entry = $urandom_range(0, 255);
      end
      read_register(TABLE_BASE + entry, data);
      if (data != table_shadow[entry]) begin
        fail($sformatf("TABLE[%0d] reads %08h during a run, expected %08h", entry, data, table_shadow[entry]));
      end
      table_reads++;
    end
  endtask

  task automatic test_table();
    need_phases(1);
    step = "table: reads during a run";
    configure(0);
    expect_phase(0);
    start_run();
    fork
      send_phase(0);
      read_table_until_done();
    join
    wait_results(RESULT_LIMIT_NS);
    stop_run();
    wait_idle(IDLE_LIMIT_NS);
    check_counters(0);
    $display("table reads during the run: %0d", table_reads);
    if (table_reads < 100) begin
      fail($sformatf("only %0d table reads during the run", table_reads));
    end
  endtask

  // Register map and link framing
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] status;
    logic [31:0] pattern;

    need_phases(4);
    step = "registers: reset values";
    tx_ready_mode = 1;
    check_register(CTRL, 32'h0, 32'hFFFFFFFF);
    check_status(32'hC, 32'hFFFFFFFF);
    check_register(SHOTS, 32'h1, 32'hFFFFFFFF);
    check_register(GATES, 32'h1, 32'hFFFFFFFF);
    for (int address = REF_GATE; address <= ECC_INJECT; address++) begin
      check_register(address, 32'h0, 32'hFFFFFFFF);
    end
    for (int counter = 0; counter < 8; counter++) begin
      check_register(COUNTER_BASE + counter, 32'h0, 32'hFFFFFFFF);
    end
    for (int gate = 0; gate < 64; gate++) begin
      check_register(GATE_LEN_BASE + gate, 32'h0, 32'hFFFFFFFF);
    end
    for (int pixel = 0; pixel < 16; pixel++) begin
      check_register(DARK_BASE + pixel, 32'h0, 32'hFFFFFFFF);
    end

    step = "registers: counts as stored";
    write_register(SHOTS, 32'h41);
    check_register(SHOTS, 32'h1, 32'hFFFFFFFF);
    write_register(SHOTS, 32'd40);
    check_register(SHOTS, 32'd32, 32'hFFFFFFFF);
    write_register(SHOTS, 32'h0);
    check_register(SHOTS, 32'h1, 32'hFFFFFFFF);
    write_register(GATES, 32'h0);
    check_register(GATES, 32'h1, 32'hFFFFFFFF);
    write_register(GATES, 32'h7F);
    check_register(GATES, 32'd64, 32'hFFFFFFFF);
    write_register(GATES, 32'h85);
    check_register(GATES, 32'h5, 32'hFFFFFFFF);

    step = "registers: read-only";
    write_status(STATUS, 32'h0, REFUSED);
    write_status(FIT_CYCLES, 32'h1234, REFUSED);
    write_status(FIT_GATES, 32'h1, REFUSED);
    check_register(FIT_CYCLES, 32'h0, 32'hFFFFFFFF);
    check_register(FIT_GATES, 32'h0, 32'hFFFFFFFF);

    step = "registers: setup read-back";
    write_register(SHOTS, 32'h15);
    check_register(SHOTS, 32'h15, 32'h3F);
    write_register(GATES, 32'h2A);
    check_register(GATES, 32'h2A, 32'h7F);
    write_register(REF_GATE, 32'hFFFFFFFF);
    check_register(REF_GATE, 32'h3F, 32'hFFFFFFFF);
    write_register(BG_MASK_LO, 32'hA5C3_0F96);
    check_register(BG_MASK_LO, 32'hA5C3_0F96, 32'hFFFFFFFF);
    write_register(BG_MASK_HI, 32'h5A3C_F069);
    check_register(BG_MASK_HI, 32'h5A3C_F069, 32'hFFFFFFFF);
    write_register(BG_RECIP, 32'hFFFFFFFF);
    check_register(BG_RECIP, 32'h00FF_FFFF, 32'hFFFFFFFF);
    write_register(FIT_THRESHOLD, 32'h3A83126F);
    check_register(FIT_THRESHOLD, 32'h3A83126F, 32'hFFFFFFFF);
    write_register(TBL_SCALE, 32'hC1200000);
    check_register(TBL_SCALE, 32'hC1200000, 32'hFFFFFFFF);
    write_register(TBL_OFFSET, 32'h43000000);
    check_register(TBL_OFFSET, 32'h43000000, 32'hFFFFFFFF);
    write_register(ECC_INJECT, 32'hFFFFFFFF);
    check_register(ECC_INJECT, 32'h0000_3F3F, 32'hFFFFFFFF);
    write_register(ECC_INJECT, 32'h0);
    for (int gate = 0; gate < 64; gate++) begin
      write_register(GATE_LEN_BASE + gate, 32'hFFFF_FF00 | (gate * 37 + 11));
    end
    for (int pixel = 0; pixel < 16; pixel++) begin
      write_register(DARK_BASE + pixel, 32'hFFFF_0000 | (pixel * 4099 + 257));
    end
    for (int entry = 0; entry < 256; entry++) begin
      write_register(TABLE_BASE + entry, {entry[7:0], ~entry[7:0], 16'h0} ^ (entry * 32'h9E3779B9));
    end
    for (int gate = 0; gate < 64; gate++) begin
      check_register(GATE_LEN_BASE + gate, (gate * 37 + 11) & 255, 32'hFFFFFFFF);
    end
    for (int pixel = 0; pixel < 16; pixel++) begin
      check_register(DARK_BASE + pixel, (pixel * 4099 + 257) & 16'hFFFF, 32'hFFFFFFFF);
    end
    for (int entry = 0; entry < 256; entry++) begin
      check_register(TABLE_BASE + entry, table_shadow[entry], 32'hFFFFFFFF);
    end

    // Every stored bit is also seen as the other value
    write_register(SHOTS, 32'h0A);
    check_register(SHOTS, 32'h0A, 32'hFFFFFFFF);
    write_register(SHOTS, 32'h15);
    write_register(GATES, 32'h15);
    check_register(GATES, 32'h15, 32'hFFFFFFFF);
    write_register(GATES, 32'h2A);
    write_register(BG_MASK_LO, 32'h5A3C_F069);
    check_register(BG_MASK_LO, 32'h5A3C_F069, 32'hFFFFFFFF);
    write_register(BG_MASK_HI, 32'hA5C3_0F96);
    check_register(BG_MASK_HI, 32'hA5C3_0F96, 32'hFFFFFFFF);
    write_register(FIT_THRESHOLD, 32'hC57C_ED90);
    check_register(FIT_THRESHOLD, 32'hC57C_ED90, 32'hFFFFFFFF);
    write_register(TBL_SCALE, 32'h3EDF_FFFF);
    check_register(TBL_SCALE, 32'h3EDF_FFFF, 32'hFFFFFFFF);
    write_register(TBL_OFFSET, 32'hBCFF_FFFF);
    check_register(TBL_OFFSET, 32'hBCFF_FFFF, 32'hFFFFFFFF);
    for (int gate = 0; gate < 64; gate++) begin
      write_register(GATE_LEN_BASE + gate, ~(gate * 37 + 11));
    end
    for (int pixel = 0; pixel < 16; pixel++) begin
      write_register(DARK_BASE + pixel, ~(pixel * 4099 + 257));
    end
    for (int gate = 0; gate < 64; gate++) begin
      check_register(GATE_LEN_BASE + gate, ~(gate * 37 + 11) & 255, 32'hFFFFFFFF);
    end
    for (int pixel = 0; pixel < 16; pixel++) begin
      check_register(DARK_BASE + pixel, ~(pixel * 4099 + 257) & 16'hFFFF, 32'hFFFFFFFF);
    end

    step = "registers: bad addresses";
    foreach (bad_addresses[i]) begin
      read_status(bad_addresses[i], BAD_ADDRESS, data);
      write_status(bad_addresses[i], 32'h1, BAD_ADDRESS);
    end
    link_put(1'b1, 16'h4002);
    link_idle();
    expect_response(1'b0, SHOTS, BAD_ADDRESS);
    link_put(1'b1, 16'hA003);
    link_put(1'b0, 16'h0007);
    link_put(1'b0, 16'h0000);
    link_idle();
    expect_response(1'b1, GATES, BAD_ADDRESS);
    check_register(GATES, 32'h2A, 32'hFFFFFFFF);

    step = "registers: framing";
    link_put(1'b0, 16'h8002);
    link_put(1'b0, 16'h0009);
    link_idle();
    repeat (20) @(posedge cmd_clk);
    if (link_queue.size() != 0) begin
      fail("response to words without a header");
      link_queue.delete();
    end
    link_put(1'b1, {1'b1, 3'b000, SHOTS});
    link_put(1'b0, 16'h0003);
    link_put(1'b1, {1'b0, 3'b000, SHOTS});
    link_idle();
    link_response(1'b0, SHOTS, status, data);
    if (status != OK || data != 32'h15) begin
      fail($sformatf("read after a cut packet answered %s with %08h", status_name(status), data));
    end
    repeat (20) @(posedge cmd_clk);
    if (link_queue.size() != 0) begin
      fail("response to a cut packet");
      link_queue.delete();
    end

    step = "registers: control";
    write_register(CTRL, ABORT | ECC_INJECT_EN);
    check_register(CTRL, ECC_INJECT_EN, 32'hFFFFFFFF);
    write_register(CTRL, RUN | ABORT);
    check_register(CTRL, 32'h0, 32'hFFFFFFFF);
    check_status(32'hC, 32'hFFFFFFFF);

    step = "registers: counter clear";
    configure(0);
    expect_phase(0);
    start_run();
    send_phase(0);
    check_counters(0);
    write_register(CTRL, ABORT);
    det_run = 1'b0;
    wait_idle(IDLE_LIMIT_NS);
    check_counters(1);
    tx_ready_mode = 0;

    step = "registers: counter saturation";
    configure(2);
    expect_phase(2);
    start_run();
    send_phase(2);
    send_phase_repeated(3, phase_param(3));
    write_register(CTRL, ABORT);
    det_run = 1'b0;
    wait_idle(IDLE_LIMIT_NS);
    check_counters(3);
  endtask

  // TABLE reads back to back until the results of the measurement are ready
  task automatic read_table_while_fitting();
    logic [31:0] data;
    int entry;
    while (!res_valid) begin
      entry = $urandom_range(0, 255);
      read_register(TABLE_BASE + entry, data);
      if (data != table_shadow[entry]) begin
        fail($sformatf("TABLE[%0d] reads %08h during a fit, expected %08h", entry, data, table_shadow[entry]));
      end
      table_reads++;
    end
  endtask

  // Setup writes while the last results leave. A write answered before the last beat must be refused and one
  // sent after it carried out, and the answer must agree with the value read back.
  int refused_writes = 0;

  task automatic write_while_draining();
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] stored;
    logic [31:0] value;
    int refused;
    refused = 0;
    read_register(GATE_LEN_BASE + 63, stored);
    for (int attempt = 1; attempt <= 40; attempt++) begin
      value = {24'd0, stored[7:0] ^ 8'(attempt)};
      link_access(1'b1, GATE_LEN_BASE + 63, value, status, data);
      if (status == REFUSED && exp_pointer == exp_limit && last_result_time < word_time) begin
        fail("setup write sent after the last result beat was refused");
      end
      if (status == OK && (exp_pointer != exp_limit || last_result_time > header_time)) begin
        fail("setup write answered OK before the last result beat left");
      end
      if (status != OK && status != REFUSED) begin
        fail($sformatf("setup write while results leave answered %s", status_name(status)));
      end
      read_register(GATE_LEN_BASE + 63, data);
      if (status == OK) begin
        if (data != value) begin
          fail($sformatf("setup write answered OK left %08h, expected %08h", data, value));
        end
        refused_writes += refused;
        return;
      end
      if (data != stored) begin
        fail($sformatf("refused setup write changed GATE_LEN[63] to %08h", data));
      end
      refused++;
    end
    fail("setup writes refused long after the last result beat");
  endtask

  // The core's ready level rises on the 34th rising clk edge after rst_n rises (32nd in test mode). An access
  // whose last word is transferred after the first rising cmd_clk edge that follows is carried out.
  realtime release_time;
  realtime decision_edge;

  task automatic watch_release(input int edges);
    repeat (edges) @(posedge clk);
    @(posedge cmd_clk);
    decision_edge = $realtime;
  endtask

  task automatic sweep_core_window(input bit test_mode, input int count);
    logic [1:0] status;
    logic [31:0] data;
    logic [1:0] expected;
    longint base;
    int target;
    bit write;
    int carried;
    carried = 0;
    scan_mode = test_mode;
    for (int i = 0; i < count; i++) begin
      target = 10 + i % 8;
      write = ((i / 8) % 2) == 1;
      decision_edge = 0.0;
      @(negedge cmd_clk);
      #(1.0 + 1.7 * (i % 11));
      rst_n = 1'b0;
      if (i % 3 == 1) begin
        cmd_rst_n = 1'b0;
      end
      #(30.0);
      if (i % 3 == 1) begin
        cmd_rst_n = 1'b1;
      end
      #(10.0);
      if (i % 3 == 2) begin
        cmd_rst_n = 1'b0;
      end
      rst_n = 1'b1;
      release_time = $realtime;
      base = cmd_edges;
      fork
        watch_release(test_mode ? 32 : 34);
      join_none
      if (i % 3 == 2) begin
        #(45.0);
        cmd_rst_n = 1'b1;
      end
      wait (cmd_edges == base + target - (write ? 3 : 1));
      link_put(1'b1, {write, 3'b000, SHOTS});
      if (write) begin
        link_put(1'b0, 16'h0005);
        link_put(1'b0, 16'h0000);
      end
      link_idle();
      if (cmd_edges != base + target) begin
        fail($sformatf("last word of the packet sent on cmd_clk edge %0d, meant %0d", cmd_edges - base, target));
      end
      link_response(write, SHOTS, status, data);
      wait (decision_edge != 0.0);
      expected = (word_time > decision_edge) ? OK : CORE_IN_RESET;
      if (status != expected) begin
        fail($sformatf("%s with its last word %0.1f ns after rst_n rose (decision edge at %0.1f ns) answered %s",
                       write ? "write" : "read", word_time - release_time, decision_edge - release_time,
                       status_name(status)));
      end
      if (status == OK) begin
        carried++;
      end
      check_register(SHOTS, (write && status == OK) ? 32'h5 : 32'h1, 32'hFFFFFFFF);
    end
    scan_mode = 1'b0;
    $display("core reset window%s: %0d of %0d accesses carried out", test_mode ? " in test mode" : "", carried, count);
  endtask

  // A packet whose data words are still due is not answered, also when it ends in a status other than OK
  task automatic write_held_open(input logic [15:0] header, input logic [1:0] expected);
    link_put(1'b1, header);
    link_idle();
    repeat (20) @(posedge cmd_clk);
    if (link_queue.size() != 0) begin
      fail($sformatf("response to %04h before its data words", header));
      link_queue.delete();
    end
    if (!cmd_rx_ready) begin
      fail($sformatf("cmd_rx_ready low while the data words of %04h are due", header));
    end
    link_put(1'b0, 16'h0009);
    link_put(1'b0, 16'h0000);
    link_idle();
    expect_response(1'b1, header[11:0], expected);
  endtask

  // The first write after a link reset is carried out after an access the reset cut off, never before it
  task automatic sweep_link_reset_order();
    logic [1:0] status;
    logic [31:0] data;
    logic [11:0] address;
    logic [31:0] value;
    for (int offset = 0; offset < 24; offset++) begin
      address = (offset % 2 == 0) ? TABLE_BASE + 200 : TBL_SCALE;
      send_write_packet(address, 32'h1111_0000 + offset);
      fork
        link_idle();
        begin
          #(0.5 + 7.3 * offset);
          link_reset_pulse(25.0);
        end
      join
      link_queue.delete();
      value = 32'h2222_0000 + offset;
      link_access(1'b1, address, value, status, data);
      if (status != OK) begin
        fail($sformatf("first write after a link reset answered %s", status_name(status)));
      end
      check_register(address, value, 32'hFFFFFFFF);
    end
  endtask

  task automatic test_link();
    logic [31:0] data;
    int beats_per_round;

    need_phases(1);
    step = "link: setup";
    configure(0);
    expect_phase(0);
    beats_per_round = exp_count(0) / phase_param(0);
    latency_check = 1'b1;
    for (int round = 0; round < phase_param(0); round++) begin
      step = $sformatf("link: round %0d", round);
      exp_limit = exp_start(0) + beats_per_round * (round + 1);
      res_ready_mode = 3;
      start_run();
      fork
        send_phase(0);
        begin
          #(clk_period * round);
          read_table_while_fitting();
        end
      join
      stop_run();
      res_ready_mode = 4;
      write_while_draining();
      wait_results(RESULT_LIMIT_NS);
      res_ready_mode = 0;
      wait_idle(IDLE_LIMIT_NS);
    end
    latency_check = 1'b0;
    check_counters(0);
    $display("table reads during fits: %0d, longest response %0d cycles (TABLE) and %0d (registers)", table_reads,
             latency_max[1], latency_max[0]);
    $display("setup writes refused while results left: %0d", refused_writes);

    step = "link: core reset window";
    sweep_core_window(1'b0, 48);
    step = "link: core reset window in test mode";
    sweep_core_window(1'b1, 16);

    step = "link: status during a core reset";
    rst_n = 1'b0;
    read_status(12'h200, CORE_IN_RESET, data);
    write_status(12'h7FF, 32'h1, CORE_IN_RESET);
    write_status(STATUS, 32'h0, CORE_IN_RESET);
    write_status(FIT_GATES, 32'h1, CORE_IN_RESET);
    write_status(SHOTS, 32'h9, CORE_IN_RESET);
    link_put(1'b1, 16'h2003);
    link_idle();
    expect_response(1'b0, GATES, BAD_ADDRESS);
    write_held_open(16'hC002, BAD_ADDRESS);
    write_held_open(16'h8200, CORE_IN_RESET);
    rst_n = 1'b1;
    check_register_after_reset(SHOTS, 32'h1);

    step = "link: write packets answered after their data words";
    write_held_open(16'h9002, BAD_ADDRESS);
    write_held_open(16'h8200, BAD_ADDRESS);
    write_held_open(16'h8001, REFUSED);
    check_register(SHOTS, 32'h1, 32'hFFFFFFFF);

    step = "link: first write after a link reset";
    sweep_link_reset_order();
  endtask

  // Releases res_ready a given number of clk cycles after the last detector beat was taken
  task automatic release_results_after(input longint cycles);
    while (clk_cycles < accept_cycle + cycles) begin
      @(posedge clk);
    end
    res_ready_mode = 0;
  endtask

  task automatic test_control();
    logic [31:0] cycles [2];
    logic [31:0] data;
    int held;

    need_phases(13);
    step = "control: setup";
    configure(0);
    expect_phase(0);
    start_run();
    send_phase(0);

    for (int round = 0; round < 2; round++) begin
      step = $sformatf("control: fits held behind the result buffer, hold %0d", phase_param(1 + round));
      expect_phase(1 + round);
      res_ready_mode = 3;
      send_phase(1 + round);
      repeat (6000) @(posedge clk);
      check_status(32'h3, 32'hB);
      release_results_after(phase_param(1 + round));
      wait_results(RESULT_LIMIT_NS);
      wait_idle(IDLE_LIMIT_NS);
      read_register(FIT_CYCLES, cycles[round]);
      check_register(FIT_GATES, 32'h2, 32'hFFFFFFFF);
      check_counters(1 + round);
    end
    held = int'(cycles[1]) - int'(cycles[0]);
    $display("FIT_CYCLES %0d and %0d for holds of %0d and %0d cycles", cycles[0], cycles[1], phase_param(1),
             phase_param(2));
    if (held < phase_param(2) - phase_param(1) - 2 || held > phase_param(2) - phase_param(1) + 2) begin
      fail($sformatf("FIT_CYCLES grew by %0d when the results were held %0d cycles longer", held,
                     phase_param(2) - phase_param(1)));
    end

    step = "control: ABORT while the detector waits for a buffer";
    expect_phase(3);
    res_ready_mode = 3;
    fork
      send_phase(3);
      begin
        wait (stall_run >= 3000);
        check_status(32'h3, 32'hB);
        write_register(CTRL, ABORT);
        det_run = 1'b0;
        check_register(CTRL, 32'h0, 32'h3);
      end
    join
    res_ready_mode = 0;
    wait_results(RESULT_LIMIT_NS);
    wait_idle(IDLE_LIMIT_NS);
    check_counters(3);

    step = "control: ABORT in mid-shot";
    expect_phase(4);
    start_run();
    send_phase(4);
    write_register(CTRL, ABORT);
    det_run = 1'b0;
    send_phase(5);
    wait_idle(IDLE_LIMIT_NS);
    check_counters(5);

    step = "control: short alignment shot";
    expect_phase(6);
    start_run();
    send_phase(6);
    wait_results(RESULT_LIMIT_NS);
    check_counters(6);

    step = "control: wrong shot after RUN is cleared";
    expect_phase(7);
    send_phase(7);
    stop_run();
    check_status(32'h1, 32'h3);
    send_phase(8);
    wait_idle(IDLE_LIMIT_NS);
    check_counters(8);

    step = "control: RUN cleared while the other buffer is taken";
    expect_phase(9);
    exp_limit = exp_start(10) + exp_count(10);
    start_run();
    send_phase(9);
    stop_run();
    longest_hold = 0;
    send_phase(10);
    if (longest_hold > 1) begin
      fail($sformatf("det_ready held the detector %0d cycles after RUN was cleared", longest_hold));
    end
    wait_results(RESULT_LIMIT_NS);
    wait_idle(IDLE_LIMIT_NS);
    check_counters(10);
    check_register(FIT_GATES, 32'h2, 32'hFFFFFFFF);

    step = "control: corrected errors in both banks";
    configure(11);
    det_run = 1'b1;
    expect_phase(11);
    send_phase(11);
    wait_results(RESULT_LIMIT_NS);
    stop_run();
    wait_idle(IDLE_LIMIT_NS);
    check_counters(11);

    step = "control: no fitted gate";
    configure(12);
    expect_phase(12);
    start_run();
    send_phase(12);
    stop_run();
    wait_idle(IDLE_LIMIT_NS);
    check_counters(12);
    check_register(FIT_CYCLES, 32'h0, 32'hFFFFFFFF);
    check_register(FIT_GATES, 32'h0, 32'hFFFFFFFF);
  endtask

  // Popa-FDP interface, Registers: TABLE powers up with unknown contents, which a core reset keeps, and a NaN
  // TBL_SCALE maps no wind and reads no entry
  task automatic table_at_power_up();
    int entries [3] = '{0, 93, 255};
    logic [31:0] first [3];
    logic [31:0] data;

    step = "meetings: TABLE as it powered up";
    for (int i = 0; i < 3; i++) begin
      read_register(TABLE_BASE + entries[i], first[i]);
    end
    core_reset_pulse(40.0);
    wait_core_ready();
    for (int i = 0; i < 3; i++) begin
      read_register(TABLE_BASE + entries[i], data);
      if (data !== first[i]) begin
        fail($sformatf("TABLE[%0d] reads %08h after a core reset, %08h before", entries[i], data, first[i]));
      end
    end

    step = "meetings: measurement without wind before TABLE is written";
    configure(0);
    expect_phase(0);
    start_run();
    send_phase(0);
    wait_results(RESULT_LIMIT_NS);
    stop_run();
    wait_idle(IDLE_LIMIT_NS);
    check_counters(0);
  endtask

  // Popa-FDP interface, Core reset alone and Registers (TABLE): every access during a core reset is answered
  // CORE_IN_RESET and not carried out, and TABLE keeps its contents. A read cut by a short reset is answered
  // either OK with the entry or CORE_IN_RESET.
  task automatic table_during_reset();
    localparam int ENTRY = 7;
    logic [1:0] status;
    logic [31:0] data;
    int carried;

    step = "meetings: TABLE accesses during a core reset";
    write_register(TABLE_BASE + ENTRY, 32'h4120_0000);
    rst_n = 1'b0;
    read_status(TABLE_BASE + ENTRY, CORE_IN_RESET, data);
    write_status(TABLE_BASE + ENTRY, 32'hC120_0000, CORE_IN_RESET);
    rst_n = 1'b1;
    check_register_after_reset(TABLE_BASE + ENTRY, 32'h4120_0000);

    step = "meetings: core reset swept across a TABLE read";
    carried = 0;
    for (int offset = 0; offset < 20; offset++) begin
      link_put(1'b1, {1'b0, 3'b000, TABLE_BASE + 12'(ENTRY)});
      fork
        link_idle();
        begin
          #(0.5 + 15.3 * offset);
          core_reset_pulse(15.0);
        end
      join
      link_response(1'b0, TABLE_BASE + ENTRY, status, data);
      if (status == OK) begin
        carried++;
        if (data != table_shadow[ENTRY]) begin
          fail($sformatf("TABLE[%0d] read cut by a core reset returned %08h, expected %08h", ENTRY, data,
                         table_shadow[ENTRY]));
        end
      end else if (status != CORE_IN_RESET) begin
        fail($sformatf("TABLE read cut by a core reset answered %s", status_name(status)));
      end
      wait_core_ready();
    end
    $display("TABLE reads across a core reset: %0d of 20 answered OK", carried);
    if (carried == 0 || carried == 20) begin
      fail("the core reset sweep never met the TABLE read");
    end
  endtask

  // Popa-FDP interface, Detector stream: RUN is set between the last word of the write packet and its response
  // header. A det_last inside the packet leaves the discard running, one after the header ends it.
  task automatic run_against_last_beat();
    step = "meetings: det_last inside a RUN = 1 packet";
    configure(1);
    link_put(1'b1, {1'b1, 3'b000, CTRL});
    link_put(1'b0, RUN[15:0]);
    link_idle();
    send_phase(1);
    link_put(1'b0, 16'h0000);
    link_idle();
    expect_response(1'b1, CTRL, OK);
    det_run = 1'b1;
    expect_phase(2);
    send_phase(2);
    wait_results(RESULT_LIMIT_NS);
    check_counters(2);

    step = "meetings: det_last just after a RUN = 1 response";
    stop_run();
    send_phase(3);
    expect_phase(4);
    start_run();
    send_phase(4);
    wait_results(RESULT_LIMIT_NS);
    check_counters(4);
  endtask

  // Popa-FDP interface, Detector stream and Registers: clearing RUN takes effect where setting it does, so a
  // first beat inside the packet makes the measurement, which runs to its end with BUSY set and setup writes
  // refused. After the response, beats are dropped and a setup write is carried out.
  task automatic stop_against_first_beat();
    logic [31:0] length;
    longint base;

    step = "meetings: first beat inside a RUN = 0 packet";
    expect_phase(6);
    link_put(1'b1, {1'b1, 3'b000, CTRL});
    link_put(1'b0, 16'h0000);
    link_idle();
    send_phase(5);
    link_put(1'b0, 16'h0000);
    link_idle();
    expect_response(1'b1, CTRL, OK);
    det_run = 1'b0;
    check_status(32'h1, 32'h3);
    read_register(GATE_LEN_BASE + 40, length);
    write_status(GATE_LEN_BASE + 40, length ^ 32'h5A, REFUSED);
    check_register(GATE_LEN_BASE + 40, length, 32'hFFFFFFFF);
    send_phase(6);
    wait_results(RESULT_LIMIT_NS);
    wait_idle(IDLE_LIMIT_NS);
    check_counters(6);

    step = "meetings: setup write among beats after RUN = 0";
    expect_phase(7);
    start_run();
    send_phase(7);
    wait_results(RESULT_LIMIT_NS);
    stop_run();
    wait_idle(IDLE_LIMIT_NS);
    check_counters(7);
    base = det_accepted;
    fork
      send_phase(8);
      begin
        wait (det_accepted >= base + 2);
        write_register(GATE_LEN_BASE + 40, length ^ 32'hA5);
        if (det_accepted >= base + det_count(8)) begin
          fail("the beats ended before the setup write was answered");
        end
      end
    join
    check_register(GATE_LEN_BASE + 40, length ^ 32'hA5, 32'hFFFFFFFF);
    check_status(32'h8, 32'hB);
    check_counters(8);
  endtask

  // Popa-FDP interface, Registers (ECC_INJECT_EN): a new setting applies to every beat after the response
  // header. The writes go by during gate 0 beats, and gate 1 alone is injected.
  task automatic inject_against_beats();
    longint base;

    step = "meetings: ECC_INJECT_EN set and cleared among beats";
    configure(9);
    expect_phase(11);
    start_run();

    // Phase 1 holds one shot, the length of the alignment shot ahead of gate 0
    base = det_accepted;
    fork
      send_phase(9);
      begin
        wait (det_accepted >= base + det_count(1) + 1);
        write_register(CTRL, RUN | ECC_INJECT_EN);
      end
    join
    base = det_accepted;
    fork
      send_phase(10);
      begin
        wait (det_accepted >= base + 17);
        write_register(CTRL, RUN);
      end
    join
    send_phase(11);
    wait_results(RESULT_LIMIT_NS);
    check_counters(11);
  endtask

  // Popa-FDP interface, Registers (CTRL) and Where requests meet: ABORT discards a measurement whose stop is
  // pending, STATUS[2] keeps naming its buffer, and the next measurement fills the other one. A last beat
  // ahead of ABORT keeps its measurement.
  task automatic abort_against_pending_stop();
    logic [31:0] status_value;
    logic [31:0] buffer;
    longint base;

    step = "meetings: ABORT while a stop is pending";
    expect_phase(12);
    send_phase(12);
    stop_run();
    check_status(32'h1, 32'h3);
    read_register(STATUS, status_value);
    buffer = status_value & 32'h4;
    write_register(CTRL, ABORT);
    check_register(CTRL, 32'h0, 32'h7);
    wait_idle(IDLE_LIMIT_NS);
    check_status(buffer, 32'h5);
    send_phase(13);
    check_counters(13);

    step = "meetings: measurement after ABORT";
    expect_phase(14);
    start_run();
    base = det_accepted;
    fork
      send_phase(14);
      begin
        wait (det_accepted >= base + det_count(1) + 1);
        check_status((buffer ^ 32'h4) | 32'h3, 32'h7);
        if (det_accepted >= base + det_count(14)) begin
          fail("the measurement after ABORT ended before STATUS was read");
        end
      end
    join
    wait_results(RESULT_LIMIT_NS);
    check_counters(14);

    step = "meetings: last beat ahead of ABORT";
    expect_phase(16);
    send_phase(15);
    stop_run();
    send_phase(16);
    write_register(CTRL, ABORT);
    wait_results(RESULT_LIMIT_NS);
    wait_idle(IDLE_LIMIT_NS);
    check_counters(16);
  endtask

  // Events of one clear round that come from beats at or after the given index. Every read of gate 0 is in
  // error, so each beat after the first shot adds one and the background read of a measurement eight.
  function automatic int events_from(input int first, input int measurement_beats);
    int count;
    count = 0;
    for (int i = first; i < 2 * measurement_beats; i++) begin
      if (i % measurement_beats >= 8) begin
        count++;
      end
    end
    for (int measurement = 0; measurement < 2; measurement++) begin
      if (measurement_beats * (measurement + 1) > first) begin
        count += 8;
      end
    end
    return count;
  endfunction

  // Popa-FDP interface, Registers (counters): a clear does not lose events that follow it. Events from beats
  // after the clear's response are all counted, and no event is counted twice. The clear is moved across two
  // measurements whose errors arrive from both banks.
  task automatic clear_against_ecc_events();
    logic [31:0] previous;
    logic [31:0] counted;
    longint base;
    int rounds;
    int per_round;
    int events;
    int measurement_beats;
    int answered;
    int low;
    int high;

    step = "meetings: counter clears among ECC events";
    configure(17);
    write_register(CTRL, RUN | ECC_INJECT_EN);
    det_run = 1'b1;
    send_phase(17);
    expect_phase(18);
    rounds = phase_param(18);
    per_round = exp_count(18) / rounds;
    events = phase_param(17);
    measurement_beats = det_count(18) / 2;
    for (int round = 0; round < rounds; round++) begin
      exp_limit = exp_start(18) + per_round * (round + 1);
      base = det_accepted;
      fork
        send_phase(18);
        begin
          wait (det_accepted >= base + 60 + 85 * round);
          read_register(COUNTER_BASE, previous);
          write_register(COUNTER_BASE, 32'h0);
          answered = int'(det_accepted - base);
        end
      join
      wait_results(RESULT_LIMIT_NS);
      read_register(COUNTER_BASE, counted);
      low = events_from(answered, measurement_beats);
      high = events - int'(previous);
      $display("clear round %0d: %0d beats before the answer, CNT_ECC_SINGLE %0d before and %0d after (bounds %0d to %0d)",
               round, answered, previous, counted, low, high);
      if (int'(counted) < low || int'(counted) > high) begin
        fail($sformatf("CNT_ECC_SINGLE reads %0d after a clear, expected %0d to %0d", counted, low, high));
      end
      write_register(COUNTER_BASE, 32'h0);
    end
    stop_run();
    wait_idle(IDLE_LIMIT_NS);
    check_counters(18);
  endtask

  // Popa-FDP interface, Clocks and resets: scan_mode changed during fits leaves their values undefined, but not
  // the number of results, res_last, CNT_MEAS_DONE, the accumulation buffers, the registers or TABLE
  task automatic scan_mode_against_fit();
    logic [31:0] expected;

    step = "meetings: scan_mode pulse during a fit";
    configure(19);
    expect_phase(19);
    exp_limit = exp_start(20) + exp_count(20);
    data_unchecked_until = exp_start(19) + exp_count(19);
    start_run();
    send_phase(19);
    repeat (300) @(posedge clk);
    check_status(32'h1, 32'h9);
    scan_mode = 1'b1;
    fork
      send_phase(20);
      begin
        repeat (120) @(posedge clk);
        scan_mode = 1'b0;
      end
    join
    wait_results(RESULT_LIMIT_NS);
    stop_run();
    wait_idle(IDLE_LIMIT_NS);
    data_unchecked_until = 0;
    check_counters(20);
    check_register(FIT_GATES, 32'h2, 32'hFFFFFFFF);
    for (int i = cfg_start(19); i < cfg_start(19) + cfg_count(19); i++) begin
      check_register(cfg_mem[i][43:32], cfg_mem[i][31:0], 32'hFFFFFFFF);
    end
    for (int entry = 0; entry < 256; entry++) begin
      check_register(TABLE_BASE + entry, table_shadow[entry], 32'hFFFFFFFF);
    end
  endtask

  // Popa-FDP interface, Clocks and resets: only the nanosecond figures and cross-clock bounds are tied to the
  // nominal periods. A slower core clock and a faster link clock are run here, without resets.
  task automatic other_clock_periods();
    step = "meetings: clk 12.5 ns, cmd_clk 8 ns";
    clk_period = 12.5;
    cmd_period = 8.0;
    repeat (4) @(posedge cmd_clk);
    expect_phase(21);
    start_run();
    send_phase(21);
    write_status(SHOTS, 32'h2, REFUSED);
    check_register(TABLE_BASE + 100, table_shadow[100], 32'hFFFFFFFF);
    wait_results(RESULT_LIMIT_NS);
    stop_run();
    wait_idle(IDLE_LIMIT_NS);
    check_counters(21);
    check_register(SHOTS, 32'h1, 32'hFFFFFFFF);
    clk_period = 7.5;
    cmd_period = 20.0;
    repeat (4) @(posedge cmd_clk);
  endtask

  // Released 1 ns after a falling edge of cmd_clk, with the header presented from the next falling edge.
  // cmd_rx_ready rises on the third rising edge, so the header is taken on the fourth and answered normally.
  task automatic header_after_link_reset();
    logic [1:0] status;
    logic [31:0] data;
    realtime released;

    write_register(TBL_OFFSET, 32'h4311_8000);
    @(negedge cmd_clk);
    cmd_rst_n = 1'b0;
    @(negedge cmd_clk);
    #1.0;
    cmd_rst_n = 1'b1;
    released = $realtime;
    link_access(1'b0, TBL_OFFSET, '0, status, data);
    if (word_time - released < 3.0 * cmd_period || word_time - released > 4.0 * cmd_period) begin
      fail($sformatf("header after a link reset taken %0.1f ns after the release, not on the fourth edge",
                     word_time - released));
    end
    if (status != OK || data != 32'h4311_8000) begin
      fail($sformatf("first read after a link reset answered %s with %08h", status_name(status), data));
    end
  endtask

  // Popa-FDP interface, Core reset alone: the ready level of the core rises on the 34th rising clk edge after
  // rst_n rises (32nd in test mode), and an access whose last word comes after the next cmd_clk edge is carried
  // out. Every third reset has a link reset inside it, and every third cuts an access in flight. A CORE_IN_RESET
  // header comes on the third cmd_clk edge after the last word.
  task automatic release_window(input bit test_mode, input int count);
    logic [1:0] status;
    logic [1:0] expected;
    logic [31:0] data;
    longint base;
    int estimate;
    int target;
    int variant;
    int placed;
    bit write;
    int carried;
    int refused;

    carried = 0;
    refused = 0;
    placed = 0;
    estimate = int'($floor((test_mode ? 32.0 : 34.0) * clk_period / cmd_period));
    scan_mode = test_mode;
    for (int i = 0; i < count; i++) begin
      variant = i % 3;
      write = ((placed + placed / 6) % 2) == 1;
      target = estimate - 2 + placed % 6;
      if (variant != 2) begin
        placed++;
      end
      if (target < (write ? 4 : 2)) begin
        target = write ? 4 : 2;
      end
      decision_edge = 0.0;

      // Reset
      if (variant == 2) begin
        send_write_packet(SHOTS, 32'h7);
        link_idle();
        #((0.3 + 0.45 * (i % 7)) * cmd_period);
        rst_n = 1'b0;
        #(0.6 * clk_period);
      end else begin
        @(negedge cmd_clk);
        #(1.0 + 0.13 * cmd_period * (i % 7));
        rst_n = 1'b0;
        if (variant == 1) begin
          cmd_rst_n = 1'b0;
          #(1.5 * cmd_period);
          cmd_rst_n = 1'b1;
          #(4.0 * cmd_period);
        end else begin
          #((0.4 + 1.3 * (i % 4)) * clk_period);
        end
      end
      rst_n = 1'b1;
      release_time = $realtime;
      base = cmd_edges;
      fork
        watch_release(test_mode ? 32 : 34);
      join_none

      // Access
      if (variant == 2) begin
        link_response(1'b1, SHOTS, status, data);
        if (status != OK && status != CORE_IN_RESET) begin
          fail($sformatf("write cut by a core reset answered %s", status_name(status)));
        end
        link_transfer(1'b0, SHOTS, '0, status, data);
      end else begin
        wait (cmd_edges == base + target - (write ? 3 : 1));
        link_put(1'b1, {write, 3'b000, SHOTS});
        if (write) begin
          link_put(1'b0, 16'h0005);
          link_put(1'b0, 16'h0000);
        end
        link_idle();
        if (cmd_edges != base + target) begin
          fail($sformatf("last word of the packet sent on cmd_clk edge %0d, meant %0d", cmd_edges - base, target));
        end
        link_response(write, SHOTS, status, data);
      end

      // Outcome
      wait (decision_edge != 0.0);
      expected = (word_time > decision_edge) ? OK : CORE_IN_RESET;
      if (status != expected) begin
        fail($sformatf("%s with its last word %0.1f ns after rst_n rose (decision edge at %0.1f ns) answered %s",
                       (write && variant != 2) ? "write" : "read", word_time - release_time,
                       decision_edge - release_time, status_name(status)));
      end
      if (status == CORE_IN_RESET && (header_time - word_time < 2.5 * cmd_period ||
                                      header_time - word_time > 3.5 * cmd_period)) begin
        fail($sformatf("CORE_IN_RESET header %0.1f ns after the last word, not on the third cmd_clk edge",
                       header_time - word_time));
      end
      if (variant != 2) begin
        if (status == OK) begin
          carried++;
        end else begin
          refused++;
        end
      end
      check_register_after_reset(SHOTS, (write && variant != 2 && status == OK) ? 32'h5 : 32'h1);
    end
    scan_mode = 1'b0;
    $display("release window at clk %0.1f ns, cmd_clk %0.1f ns%s: %0d carried out, %0d CORE_IN_RESET", clk_period,
             cmd_period, test_mode ? " in test mode" : "", carried, refused);
    if (carried == 0 || refused == 0) begin
      fail("the accesses never straddled the edge on which the core was first seen ready");
    end
  endtask

  // Popa-FDP interface, Clocks and resets: the reset bounds are counted in cycles of the clock that sets them
  task automatic resets_at_periods(input real core_ns, input real link_ns);
    step = $sformatf("meetings: resets at clk %0.1f ns, cmd_clk %0.1f ns", core_ns, link_ns);
    clk_period = core_ns;
    cmd_period = link_ns;
    repeat (4) @(posedge cmd_clk);
    scan_mode = 1'b1;
    check_core_release(1);
    check_link_release(1);
    scan_mode = 1'b0;
    check_core_release(3);
    check_link_release(3);
    wait_core_ready();
    header_after_link_reset();
    release_window(1'b0, 18);
    release_window(1'b1, 9);
    clk_period = 7.5;
    cmd_period = 20.0;
    repeat (4) @(posedge cmd_clk);
  endtask

  task automatic test_meetings();
    need_phases(22);
    table_at_power_up();
    table_during_reset();
    run_against_last_beat();
    stop_against_first_beat();
    inject_against_beats();
    abort_against_pending_stop();
    clear_against_ecc_events();
    scan_mode_against_fit();
    other_clock_periods();
    resets_at_periods(12.5, 8.0);
    resets_at_periods(5.0, 40.0);
  endtask

  // ECC event bursts from words inverted in an accumulation SRAM
  localparam int QUEUE_DEPTH = 255;
  // Cycles allowed from a beat's transfer to the read of its word, which no port shows
  localparam int READ_DELAY = 8;

  longint burst_first = 0;
  longint burst_last = 0;
  bit first_held = 1'b0;
  bit last_held = 1'b0;
  realtime clear_word_time = 0.0;
  realtime clear_header_time = 0.0;

  task automatic invert_words(input int buffer, input int kind);
    int target;
    accum_faults::buffer = buffer;
    accum_faults::kind = kind;
    target = accum_faults::applied + accum_faults::probes;
    accum_faults::request++;
    while (accum_faults::applied < target) begin
      @(posedge clk);
    end
  endtask

  // The first shot writes every word of the buffer without reading it. Its words are inverted in the pause, and
  // the second shot reads each one back, two events a cycle. A det_ready low in the cycle after a beat shows that
  // the beat waits that cycle in the holding register. With clear set, CNT_ECC_SINGLE is cleared while the queue
  // drains after the last beat.
  task automatic ecc_burst(input int phase, input int kind, input bit clear);
    logic [31:0] status_value;
    longint base;

    expect_phase(phase + 1);
    send_phase(phase);
    repeat (20) @(posedge clk);
    read_register(STATUS, status_value);
    if (status_value[2] != phase_param(phase)) begin
      fail($sformatf("STATUS[2] is %0d while buffer %0d is filled", status_value[2], phase_param(phase)));
    end
    invert_words(int'(status_value[2]), kind);
    base = det_accepted;
    fork
      send_phase(phase + 1);
      begin
        wait (det_accepted > base);
        burst_first = accept_cycle;
        @(negedge clk);
        first_held = !det_ready;
        wait (det_accepted == base + det_count(phase + 1));
        burst_last = accept_cycle;
        @(negedge clk);
        last_held = !det_ready;
        if (clear) begin
          repeat (20) @(posedge clk);
          write_register(COUNTER_BASE, 32'h0);
          clear_word_time = word_time;
          clear_header_time = header_time;
        end
      end
    join
  endtask

  // Popa-FDP interface, Registers (counters): the queue is counted one event a cycle and holds 255, so a burst
  // that fills it ends with one count for each cycle of the burst and 255 more. The rest is lost.
  task automatic queue_overflow(input int phase, input int kind);
    logic [31:0] counted;
    int expected;
    int events;

    step = $sformatf("ecc_queue: %s error in both codewords of every word", kind == 1 ? "single" : "double");
    ecc_burst(phase, kind, 1'b0);
    wait_results(RESULT_LIMIT_NS);
    read_register(COUNTER_BASE + 12'(kind - 1), counted);
    events = phase_param(phase + 1);
    expected = int'(burst_last - burst_first) - int'(first_held) + int'(last_held) + QUEUE_DEPTH;
    $display("%s burst: %0d events from beats over %0d cycles (first beat held %0d, last %0d), %0d counted, %0d expected",
             kind == 1 ? "single" : "double", events, burst_last - burst_first + 1, first_held, last_held, counted,
             expected);
    if (int'(counted) != expected) begin
      fail($sformatf("CNT_ECC_%s reads %0d after an overflowing burst, expected %0d", kind == 1 ? "SINGLE" : "DOUBLE",
                     counted, expected));
    end
    check_counters(phase + 1);
  endtask

  // Popa-FDP interface, Registers (counters): a clear leaves the queue as it is, so the counter ends at the events
  // still queued at the clear. The queue is full at the last event and loses one a cycle after it.
  task automatic queue_cleared(input int phase);
    logic [31:0] counted;
    int low;
    int high;

    step = "ecc_queue: CNT_ECC_SINGLE cleared while its queue drains";
    ecc_burst(phase, 1, 1'b1);
    wait_results(RESULT_LIMIT_NS);
    read_register(COUNTER_BASE, counted);
    low = QUEUE_DEPTH - int'($ceil((clear_header_time - accept_time) / clk_period)) - 1;
    high = QUEUE_DEPTH - int'($floor((clear_word_time - accept_time) / clk_period)) + READ_DELAY;
    $display("clear %0.1f to %0.1f ns after the last beat: CNT_ECC_SINGLE %0d (bounds %0d to %0d)",
             clear_word_time - accept_time, clear_header_time - accept_time, counted, low, high);
    if (int'(counted) < low || int'(counted) > high) begin
      fail($sformatf("CNT_ECC_SINGLE reads %0d after a clear while its queue drained, expected %0d to %0d", counted,
                     low, high));
    end
    check_counters(phase + 1);
  endtask

  task automatic test_ecc_queue();
    need_phases(7);
    if (accum_faults::probes != 4) begin
      abandon($sformatf("%0d accumulation SRAMs answer the fault probe, 4 needed (tb/accum_faults.sv)",
                        accum_faults::probes));
    end
    step = "ecc_queue: setup";
    configure(0);
    start_run();
    send_phase(0);
    queue_overflow(1, 1);
    queue_cleared(3);
    queue_overflow(5, 2);
    stop_run();
    wait_idle(IDLE_LIMIT_NS);
    check_status(32'h8, 32'hB);
  endtask

  logic [11:0] bad_addresses [] = '{12'h00C, 12'h00F, 12'h01A, 12'h01F, 12'h020, 12'h03F, 12'h090, 12'h0FF,
                                   12'h200, 12'h7FF, 12'h800, 12'hFFF};

  // Run selection
  initial begin
    load_case();
    for (int i = 0; i < 256; i++) begin
      table_shadow[i] = '0;
    end
    power_on();
    case (test)
      "workload": test_workload();
      "gaps": test_gaps();
      "reference": test_reference();
      "busy": test_busy();
      "shots": test_shots();
      "resets": test_resets();
      "backpressure": test_backpressure();
      "ecc": test_ecc();
      "limits": test_limits();
      "table": test_table();
      "registers": test_registers();
      "link": test_link();
      "control": test_control();
      "meetings": test_meetings();
      "ecc_queue": test_ecc_queue();
      default: abandon({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
