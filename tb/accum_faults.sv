// Fault probe for the accumulation SRAMs, bound into every 256x64 SRAM model

module accum_fault_probe (
  input logic clk
);

  int buffer = -1;
  int odd = -1;
  int seen = 0;

  function automatic bit holds(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The path names the bank and the SRAM, also in a flattened netlist. The result buffer's SRAM takes no part.
  initial begin
    string path;
    path = $sformatf("%m");
    if (holds(path, "u_bank_a")) begin
      buffer = 0;
    end else if (holds(path, "u_bank_b")) begin
      buffer = 1;
    end
    if (holds(path, "u_sram_even")) begin
      odd = 0;
    end else if (holds(path, "u_sram_odd")) begin
      odd = 1;
    end
    if (buffer >= 0 && odd >= 0) begin
      accum_faults::probes++;
    end
  end

  // Words change on the falling edge, away from the SRAM's own reads and writes.
  always @(negedge clk) begin
    if (buffer >= 0 && odd >= 0 && accum_faults::request != seen) begin
      seen = accum_faults::request;
      if (accum_faults::buffer == buffer) begin
        for (int address = 0; address < 256; address++) begin
          i_SRAM_1P_behavioral_bm_bist.memory[address] = i_SRAM_1P_behavioral_bm_bist.memory[address] ^
                                                         accum_faults::pattern(accum_faults::kind, odd, address);
        end
      end
      accum_faults::applied++;
    end
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist accum_fault_probe u_fault_probe (.clk(A_CLK));
