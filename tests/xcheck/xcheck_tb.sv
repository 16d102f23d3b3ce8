// Four-state check that no control output of the top level is unknown from reset on
`timescale 1ns / 1ps

module xcheck_tb;

  logic        clk = 1'b0;
  logic        cmd_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cmd_rst_n = 1'b1;
  logic [31:0] det_data = 32'd0;
  logic        det_valid = 1'b0;
  logic        det_last = 1'b0;
  logic        det_ready;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic        res_ready = 1'b1;
  logic [15:0] cmd_rx_data = 16'd0;
  logic        cmd_rx_first = 1'b0;
  logic        cmd_rx_valid = 1'b0;
  logic        cmd_rx_ready;
  logic [15:0] cmd_tx_data;
  logic        cmd_tx_first;
  logic        cmd_tx_valid;
  logic        cmd_tx_ready = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  always #3.75 clk = ~clk;

  initial begin
    #1.3;
    forever #10 cmd_clk = ~cmd_clk;
  end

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
    .scan_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int passed = 0;
  int failed = 0;

  task automatic verdict(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  // Output monitor
  // Every output change and every clock edge is looked at 10 ps later, once the time step
  // has settled, so the zero-delay ordering inside a step cannot give a false alarm.
  wire [13:0] control = {det_ready, res_valid, res_last, cmd_rx_ready, cmd_tx_valid, cmd_tx_first, scan_out};
  bit watching = 1'b0;
  bit core_held = 1'b0;
  bit link_held = 1'b0;
  int unknown_count = 0;
  int reset_count = 0;
  string unknown_first = "";
  string reset_first = "";

  function automatic string describe();
    return $sformatf("det_ready=%b res_valid=%b res_last=%b cmd_rx_ready=%b cmd_tx_valid=%b cmd_tx_first=%b scan_out=%b",
                     det_ready, res_valid, res_last, cmd_rx_ready, cmd_tx_valid, cmd_tx_first, scan_out);
  endfunction

  always @(control or clk or cmd_clk) begin
    #0.01;
    if (watching) begin
      if ($isunknown(control)) begin
        if (unknown_count == 0) unknown_first = $sformatf("at %0.2f ns %s", $realtime, describe());
        unknown_count++;
      end
      if ((core_held && {det_ready, res_valid, res_last} !== 3'b000)
          || (link_held && {cmd_rx_ready, cmd_tx_valid, cmd_tx_first} !== 3'b000)
          || scan_out !== 8'd0) begin
        if (reset_count == 0) reset_first = $sformatf("at %0.2f ns %s", $realtime, describe());
        reset_count++;
      end
    end
  end

  // Resets
  // Each reset leaves the logic on the second rising edge after its release (Clocks and resets),
  // and the registered ready follows one edge later, so both readies must be high by the third edge.
  task automatic core_reset(input realtime length);
    rst_n = 1'b0;
    core_held = 1'b1;
    #(length);
    rst_n = 1'b1;
    core_held = 1'b0;
  endtask

  task automatic link_reset(input realtime length);
    cmd_rst_n = 1'b0;
    link_held = 1'b1;
    #(length);
    cmd_rst_n = 1'b1;
    link_held = 1'b0;
  endtask

  task automatic expect_det_ready(input string name);
    repeat (3) @(posedge clk);
    #0.01;
    verdict(name, det_ready === 1'b1, $sformatf("det_ready=%b three clk edges after the release", det_ready));
  endtask

  task automatic expect_cmd_rx_ready(input string name);
    repeat (3) @(posedge cmd_clk);
    #0.01;
    verdict(name, cmd_rx_ready === 1'b1, $sformatf("cmd_rx_ready=%b three cmd_clk edges after the release", cmd_rx_ready));
  endtask

  // Detector beats while RUN is 0, which are discarded
  bit beats_on = 1'b0;

  always @(posedge clk) begin
    #0.5;
    if (beats_on) begin
      det_valid <= $urandom_range(0, 1);
      det_data <= $urandom;
      det_last <= ($urandom_range(0, 15) == 0);
    end else begin
      det_valid <= 1'b0;
      det_last <= 1'b0;
    end
  end

  // STATUS read over the command link
  task automatic read_status(input string name);
    logic [47:0] words;
    logic [2:0]  firsts;
    int          count;
    int          cycles;
    bit          ok;
    string       detail;

    @(posedge cmd_clk);
    #1;
    cmd_rx_valid = 1'b1;
    cmd_rx_first = 1'b1;
    cmd_rx_data = 16'h0001;
    cycles = 0;
    do begin
      @(posedge cmd_clk);
      cycles++;
    end while (cmd_rx_ready !== 1'b1 && cycles < 50);
    #1;
    cmd_rx_valid = 1'b0;
    cmd_rx_first = 1'b0;
    cmd_rx_data = 16'd0;

    count = 0;
    cycles = 0;
    words = 'x;
    firsts = 'x;
    while (count < 3 && cycles < 200) begin
      @(posedge cmd_clk);
      cycles++;
      if (cmd_tx_valid === 1'b1 && cmd_tx_ready) begin
        words[16 * count +: 16] = cmd_tx_data;
        firsts[count] = cmd_tx_first;
        count++;
      end
    end

    detail = $sformatf("%0d response words in 200 cmd_clk cycles", count);
    ok = count == 3;
    if (ok) begin
      detail = "response";
      for (int word = 0; word < 3; word++) begin
        detail = {detail, (firsts[word] === 1'b1) ? " *" : " ", $sformatf("%h", words[16 * word +: 16])};
      end
      ok = !$isunknown(words) && !$isunknown(firsts) && words[15:0] === 16'h0001 && firsts === 3'b001
           && words[47:16] === 32'h0000000C;
    end
    verdict(name, ok, detail);
    if (ok) $display("  %s", detail);
  endtask

  initial begin
    // Both resets with every input defined
    #2;
    watching = 1'b1;
    fork
      core_reset(100.0);
      link_reset(129.1);
    join_none
    #100.0;
    expect_det_ready("det_ready after the first core reset");
    wait (cmd_rst_n === 1'b1);
    expect_cmd_rx_ready("cmd_rx_ready after the first link reset");

    // Idle run with discarded beats, then a register read
    beats_on = 1'b1;
    repeat (300) @(posedge clk);
    beats_on = 1'b0;
    read_status("STATUS read after the first resets");

    // Short core reset alone, below a clock period
    @(posedge clk);
    #1.1;
    core_reset(2.0);
    expect_det_ready("det_ready after a short core reset");

    // Link reset alone
    @(posedge cmd_clk);
    #3.0;
    link_reset(45.0);
    expect_cmd_rx_ready("cmd_rx_ready after a link reset");

    // Wait out the core's 31-cycle hold-off and the crossing before the second read
    beats_on = 1'b1;
    repeat (200) @(posedge clk);
    beats_on = 1'b0;
    read_status("STATUS read after the single resets");
    repeat (20) @(posedge clk);

    verdict("no control output unknown from the first reset on", unknown_count == 0,
            $sformatf("%0d samples, first %s", unknown_count, unknown_first));
    verdict("reset values held during each reset", reset_count == 0,
            $sformatf("%0d samples, first %s", reset_count, reset_first));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
