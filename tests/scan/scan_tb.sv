// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 200;
  localparam int MAXIMUM = 16384;

  logic        clk = 1'b0;
  logic        cmd_clk = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic        det_ready;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic        cmd_rx_ready;
  logic [15:0] cmd_tx_data;
  logic        cmd_tx_first;
  logic        cmd_tx_valid;

  popa_fdp dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .det_data     (32'd0),
    .det_valid    (1'b0),
    .det_last     (1'b0),
    .det_ready    (det_ready),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_ready    (1'b0),
    .cmd_clk      (cmd_clk),
    .cmd_rst_n    (1'b1),
    .cmd_rx_data  (16'd0),
    .cmd_rx_first (1'b0),
    .cmd_rx_valid (1'b0),
    .cmd_rx_ready (cmd_rx_ready),
    .cmd_tx_data  (cmd_tx_data),
    .cmd_tx_first (cmd_tx_first),
    .cmd_tx_valid (cmd_tx_valid),
    .cmd_tx_ready (1'b0),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  int inverted [CHAINS];
  logic sent [CHAINS][MAXIMUM];
  logic seen [CHAINS][MAXIMUM];

  // Whether scan_out repeats scan_in delayed by this many cycles, from then to the end
  function automatic bit returns(int chain, int delay, int cycles);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted[chain][0])) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int cycles;
    int passed;
    int failed;
    logic [31:0] state [CHAINS];

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      value = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), value));
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
      inverted[chain] = value;
      if (length[chain] > cycles) cycles = length[chain];
      state[chain] = 32'h9E3779B9 * (chain + 1);
    end
    cycles += MARGIN;
    if (cycles > MAXIMUM) $fatal(1, "chain longer than %0d flops", MAXIMUM - MARGIN);

    // Both clocks at 40 ns, scan_in changed and scan_out read at the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #20;
      clk = 1'b0;
      cmd_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #20;
      clk = 1'b1;
      cmd_clk = 1'b1;
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      delay = -1;
      for (int candidate = 1; candidate <= cycles - MARGIN / 2 && delay < 0; candidate++) begin
        if (returns(chain, candidate, cycles)) delay = candidate;
      end
      if (length[chain] > 0 && delay == length[chain]) begin
        passed++;
        $display("chain %0d: PASS length %0d, %0d bits returned after %0d cycles", chain, length[chain],
                 cycles - delay, delay);
      end else begin
        failed++;
        if (delay < 0)
          $display("chain %0d: FAIL length %0d, pattern never returned on scan_out", chain, length[chain]);
        else
          $display("chain %0d: FAIL length %0d, pattern returned after %0d cycles", chain, length[chain], delay);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
