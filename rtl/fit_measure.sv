// Measurement bookkeeping of the fit engine, one set per measurement parity: gates expected, loaded
// and written, the reference state request, the end of the measurement and its cycle count. A
// measurement may start loading while the previous one finishes, but not while the measurement
// two back, which has the same parity, still has results to write. Measurements end in the order
// they started, so that result_out streams them in that order.

module fit_measure (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        meas_start,
  input  logic [6:0]  meas_gates,
  input  logic        ld_start,
  input  logic        ld_ref,
  input  logic        write,
  input  logic        write_parity,
  input  logic        end_taken,
  output logic        load_parity,
  output logic        block,
  output logic        reference_start,
  output logic        reference_missing,
  output logic        end_due,
  output logic        end_parity,
  output logic [1:0]  active,
  output logic        perf_valid,
  output logic [31:0] perf_cycles,
  output logic [6:0]  perf_gates
);

  logic [6:0]  gates [2];
  logic [6:0]  written [2];
  logic [31:0] elapsed [2];
  logic [1:0]  counting;
  logic [6:0]  loaded;
  logic        start_pending;
  logic [6:0]  pending_gates;
  logic        apply;
  logic [6:0]  apply_gates;
  logic        target;
  logic        last_gate [2];
  logic [1:0]  end_pending;
  logic [1:0]  end_allowed;

  // A start waits while its parity is still in use
  assign target = !load_parity;
  assign apply = (meas_start || start_pending) && !active[target];
  assign apply_gates = start_pending ? pending_gates : meas_gates;
  assign block = start_pending || ((loaded == gates[load_parity]) && active[target]);
  assign reference_start = apply;
  assign reference_missing = ld_start && (loaded == 7'd0) && !ld_ref;

  // The older measurement is the one not started last
  for (genvar p = 0; p < 2; p++) begin : g_parity
    assign last_gate[p] = (written[p] + 7'd1) == gates[p];
    assign end_allowed[p] = end_pending[p] && (!active[1-p] || (load_parity != 1'(p)));
  end

  assign end_due = end_allowed != 2'b00;
  assign end_parity = !end_allowed[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 2'b00;
      load_parity <= 1'b1;
      loaded <= 7'd0;
      start_pending <= 1'b0;
      pending_gates <= 7'd0;
      active <= 2'b00;
      gates[0] <= 7'd0;
      gates[1] <= 7'd0;
      written[0] <= 7'd0;
      written[1] <= 7'd0;
      end_pending <= 2'b00;
      perf_valid <= 1'b0;
      perf_cycles <= 32'd0;
      perf_gates <= 7'd0;
    end else begin
      perf_valid <= 1'b0;

      // Start of a measurement
      if (meas_start && active[target]) begin
        start_pending <= 1'b1;
        pending_gates <= meas_gates;
      end
      if (apply) begin
        start_pending <= 1'b0;
        load_parity <= target;
        loaded <= 7'd0;
        gates[target] <= apply_gates;
        written[target] <= 7'd0;
        active[target] <= 1'b1;
        end_pending[target] <= apply_gates == 7'd0;
      end else if (ld_start) begin
        loaded <= loaded + 7'd1;
      end

      // Cycles from the first ld_start to the last result write
      if (ld_start && (loaded == 7'd0)) begin
        counting[load_parity] <= 1'b1;
      end

      // Result writes and the end of a measurement
      if (write) begin
        written[write_parity] <= written[write_parity] + 7'd1;
        if (last_gate[write_parity]) begin
          end_pending[write_parity] <= 1'b1;
          counting[write_parity] <= 1'b0;
        end
      end
      if (end_taken) begin
        active[end_parity] <= 1'b0;
        end_pending[end_parity] <= 1'b0;
        perf_valid <= 1'b1;
        perf_cycles <= (gates[end_parity] == 7'd0) ? 32'd0 : elapsed[end_parity];
        perf_gates <= gates[end_parity];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (ld_start && (loaded == 7'd0) && (load_parity == 1'(p))) begin
        elapsed[p] <= 32'd0;
      end else if (counting[p]) begin
        elapsed[p] <= elapsed[p] + 32'd1;
      end
    end
  end

endmodule
