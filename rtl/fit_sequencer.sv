// Fit sequencer: the contexts, the arbiter that gives the FMA and the multiplier to ready heads,
// the result writer and the wind lock. Operations of the pass-2 loops go last, since they have
// plenty of independent work, and among equals the context that has been longest in its phase
// wins. The winners' operand selects are registered here, one-hot, for the operand stage.

module fit_sequencer
  import fit_pkg::*;
#(
  parameter int NUM_CONTEXTS = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [31:0]                     threshold,

  // Gate loads
  input  logic                            ld_valid,
  input  logic [1:0]                      ld_ctx,
  input  logic                            ld_start,
  input  logic [5:0]                      ld_gate,
  input  logic [3:0]                      ld_peak,
  input  logic                            ld_ref,
  input  logic                            ld_error,
  input  logic                            meas_start,
  input  logic [6:0]                      meas_gates,
  output logic [NUM_CONTEXTS-1:0]         ld_ctx_ready,

  // Unit results
  input  logic                            fma_out_valid,
  input  tag_t                            fma_out_tag,
  input  logic [31:0]                     fma_result,
  input  logic                            mul_out_valid,
  input  tag_t                            mul_out_tag,
  input  logic [31:0]                     mul_result,

  // Wind mapping
  input  logic [1:0]                      reference_done,
  input  logic [1:0]                      reference_valid,
  input  logic                            words_ready,
  input  logic                            words_nan,
  output logic                            release_words,
  output logic                            reference_start,
  output logic                            reference_start_parity,
  output logic [1:0]                      reference_fail,
  output logic [NUM_CONTEXTS-1:0]         context_parity,

  // Issue registers
  output logic                            fma_issue,
  output logic                            mul_issue,
  output logic                            mul_seed,
  output logic                            result_issue,
  output logic [SELECTS-1:0]              port_select [5],
  output logic [16*NUM_CONTEXTS-1:0]      read_select [5][4],
  output logic [16*NUM_CONTEXTS-1:0]      scratch_select,
  output logic [16*NUM_CONTEXTS-1:0]      sample_select,
  output logic                            fma_negate_a,
  output logic                            fma_negate_c,
  output immediate_t                      fma_imm,
  output logic signed [4:0]               fma_integer,
  output logic                            fma_parity,
  output immediate_t                      mul_imm,
  output logic signed [4:0]               mul_integer,
  output logic                            mul_parity,
  output tag_t                            fma_tag,
  output tag_t                            mul_tag,
  output logic [5:0]                      result_gate,

  // Result port
  input  logic                            rs_valid,
  input  logic                            rs_ready,
  output logic                            rs_meas,
  output logic                            meas_end,
  output logic                            perf_valid,
  output logic [31:0]                     perf_cycles,
  output logic [6:0]                      perf_gates,

  // Events and activity
  output logic                            ev_fit_invalid,
  output logic                            ev_ref_invalid,
  output logic                            fit_active
);

  localparam int N = NUM_CONTEXTS;

  // Contexts
  op_t                head [N];
  logic [N-1:0]       fma_ready;
  logic [N-1:0]       mul_ready;
  logic [N-1:0]       result_ready;
  logic [N-1:0]       waiting_done;
  logic [SELECTS-1:0] select [N][5];
  logic [15:0]        context_read [N][5];
  logic [15:0]        context_scratch [N];
  logic [15:0]        context_sample [N];
  logic [N-1:0]       scratch_port;
  logic [N-1:0]       sample_port;
  tag_t               tag [N];
  logic [N-1:0]       idle;
  logic [N-1:0]       quiet;
  logic [N-1:0]       bulk_next;
  logic [N-1:0]       entered;
  logic [N-1:0]       wants_lock;
  logic [N-1:0]       releases_lock;
  logic [5:0]         gate [N];
  logic [N-1:0]       fit_invalid;
  logic [N-1:0]       context_fail;
  logic [N-1:0]       load;
  logic [N-1:0]       issue;
  logic [N-1:0]       pass;
  logic               load_parity;

  // Checks on the unit results
  logic fma_invalid;
  logic fma_stop;
  logic mul_invalid;
  logic mul_stop;

  fit_check u_fma_check (
    .value     (fma_result),
    .check     (fma_out_tag.check),
    .threshold (threshold),
    .invalid   (fma_invalid),
    .stop      (fma_stop)
  );

  fit_check u_mul_check (
    .value     (mul_result),
    .check     (mul_out_tag.check),
    .threshold (threshold),
    .invalid   (mul_invalid),
    .stop      (mul_stop)
  );

  for (genvar c = 0; c < N; c++) begin : g_context
    assign load[c] = ld_start && (ld_ctx == 2'(c));

    fit_context #(
      .INDEX (2'(c))
    ) u_context (
      .clk             (clk),
      .rst_n           (rst_n),
      .load            (load[c]),
      .load_gate       (ld_gate),
      .load_peak       (ld_peak),
      .load_reference  (ld_ref),
      .load_error      (ld_error),
      .load_parity     (load_parity),
      .issue           (issue[c]),
      .pass            (pass[c]),
      .fma_done        (fma_out_valid && (fma_out_tag.context_index == 2'(c))),
      .fma_tag         (fma_out_tag),
      .fma_invalid     (fma_invalid),
      .fma_stop        (fma_stop),
      .mul_done        (mul_out_valid && (mul_out_tag.context_index == 2'(c))),
      .mul_tag         (mul_out_tag),
      .mul_invalid     (mul_invalid),
      .mul_stop        (mul_stop),
      .reference_done  (reference_done),
      .reference_valid (reference_valid),
      .words_ready     (words_ready),
      .words_nan       (words_nan),
      .head            (head[c]),
      .fma_ready       (fma_ready[c]),
      .mul_ready       (mul_ready[c]),
      .result_ready    (result_ready[c]),
      .waiting_done    (waiting_done[c]),
      .select          (select[c]),
      .read_select     (context_read[c]),
      .scratch_select  (context_scratch[c]),
      .sample_select   (context_sample[c]),
      .scratch_port    (scratch_port[c]),
      .sample_port     (sample_port[c]),
      .tag             (tag[c]),
      .idle            (idle[c]),
      .quiet           (quiet[c]),
      .bulk_next       (bulk_next[c]),
      .entered         (entered[c]),
      .wants_lock      (wants_lock[c]),
      .releases_lock   (releases_lock[c]),
      .gate            (gate[c]),
      .parity          (context_parity[c]),
      .fit_invalid     (fit_invalid[c]),
      .reference_fail  (context_fail[c])
    );
  end

  // Age order, older[a][b] when a entered its phase before b, ties to the lower index. The
  // priority beats[a][b] that the arbiter uses is registered from the next age order and phases.
  logic older [N][N];
  logic older_next [N][N];
  logic beats [N][N];

  always_comb begin
    for (int a = 0; a < N; a++) begin
      for (int b = 0; b < N; b++) begin
        older_next[a][b] = older[a][b];
        if (entered[a] && entered[b]) begin
          older_next[a][b] = a < b;
        end else if (entered[a]) begin
          older_next[a][b] = 1'b0;
        end else if (entered[b]) begin
          older_next[a][b] = a != b;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < N; a++) begin
        for (int b = 0; b < N; b++) begin
          older[a][b] <= a < b;
          beats[a][b] <= a < b;
        end
      end
    end else begin
      for (int a = 0; a < N; a++) begin
        for (int b = 0; b < N; b++) begin
          older[a][b] <= older_next[a][b];
          beats[a][b] <= (!bulk_next[a] && bulk_next[b]) || ((bulk_next[a] == bulk_next[b]) && older_next[a][b]);
        end
      end
    end
  end

  // Wind lock: the lowest context whose reference is valid takes a free lock
  logic         lock_held;
  logic [N-1:0] lock_grant;

  always_comb begin
    lock_grant = '0;
    for (int c = N - 1; c >= 0; c--) begin
      if (wants_lock[c] && !lock_held) begin
        lock_grant = '0;
        lock_grant[c] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_held <= 1'b0;
    end else if (|lock_grant) begin
      lock_held <= 1'b1;
    end else if (|releases_lock) begin
      lock_held <= 1'b0;
    end
  end

  assign release_words = |releases_lock;

  // Pseudo-operations
  always_comb begin
    for (int c = 0; c < N; c++) begin
      case (head[c].kind)
        KIND_CHECK:    pass[c] = waiting_done[c];
        KIND_WINDWAIT: pass[c] = waiting_done[c];
        KIND_REFWAIT:  pass[c] = waiting_done[c] && (!reference_valid[context_parity[c]] || lock_grant[c]);
        default:       pass[c] = 1'b0;
      endcase
    end
  end

  // Result writer: a candidate chosen a cycle ahead drives rs_meas, and a write is held until
  // result_out has taken the previous one. The end of a measurement takes a turn of its own,
  // with rs_meas set a cycle before the meas_end pulse.
  logic             candidate_valid;
  logic [N-1:0]     candidate;
  logic             result_go;
  logic             result_flight;
  logic             result_flight2;
  logic             end_armed;
  logic             end_due;
  logic             end_parity;
  logic [N-1:0]     wants_write;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      wants_write[c] = head[c].kind == KIND_RESULT;
    end
  end

  assign result_go = candidate_valid && ((result_ready & candidate) != '0) && rs_ready && !result_flight &&
                     !result_flight2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate <= '0;
      rs_meas <= 1'b0;
      result_flight <= 1'b0;
      result_flight2 <= 1'b0;
      end_armed <= 1'b0;
    end else begin
      result_flight <= result_go;
      result_flight2 <= result_flight;
      end_armed <= 1'b0;
      if (result_go) begin
        candidate_valid <= 1'b0;
      end else if (end_armed || result_flight || result_flight2) begin
        candidate_valid <= 1'b0;
      end else if (candidate_valid && ((wants_write & candidate) != '0)) begin
        candidate_valid <= 1'b1;
      end else if (end_due) begin
        candidate_valid <= 1'b0;
        end_armed <= 1'b1;
        rs_meas <= end_parity;
      end else begin
        candidate_valid <= |wants_write;
        for (int c = N - 1; c >= 0; c--) begin
          if (wants_write[c]) begin
            candidate <= '0;
            candidate[c] <= 1'b1;
            rs_meas <= context_parity[c];
          end
        end
      end
    end
  end

  // Unit arbiter
  logic [N-1:0] fma_grant;
  logic [N-1:0] mul_grant;
  logic [N-1:0] fma_want;
  logic [N-1:0] mul_want;
  logic [N-1:0] result_grant;
  logic         winner_scratch;
  logic         winner_sample;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      fma_want[c] = fma_ready[c];
      result_grant[c] = result_go && candidate[c];
    end
    fma_grant = '0;
    for (int c = 0; c < N; c++) begin
      fma_grant[c] = fma_want[c];
      for (int d = 0; d < N; d++) begin
        if ((d != c) && fma_want[d] && beats[d][c]) begin
          fma_grant[c] = 1'b0;
        end
      end
    end

    // The scratch and sample ports each serve one operation a cycle
    winner_scratch = 1'b0;
    winner_sample = 1'b0;
    for (int c = 0; c < N; c++) begin
      winner_scratch = winner_scratch || (fma_grant[c] && scratch_port[c]);
      winner_sample = winner_sample || (fma_grant[c] && sample_port[c]);
    end
    for (int c = 0; c < N; c++) begin
      mul_want[c] = mul_ready[c] && !(winner_scratch && scratch_port[c]) && !(winner_sample && sample_port[c]);
    end
    mul_grant = '0;
    for (int c = 0; c < N; c++) begin
      mul_grant[c] = mul_want[c];
      for (int d = 0; d < N; d++) begin
        if ((d != c) && mul_want[d] && beats[d][c]) begin
          mul_grant[c] = 1'b0;
        end
      end
    end
  end

  // A result write takes both units' operand ports, so it holds every other issue
  assign issue = result_go ? result_grant : (fma_grant | mul_grant);

  // Issue registers
  logic [N-1:0] fma_side;
  logic [N-1:0] mul_side;

  assign fma_side = result_go ? result_grant : fma_grant;
  assign mul_side = result_go ? result_grant : mul_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fma_issue <= 1'b0;
      mul_issue <= 1'b0;
      result_issue <= 1'b0;
    end else begin
      fma_issue <= !result_go && (fma_grant != '0);
      mul_issue <= !result_go && (mul_grant != '0);
      result_issue <= result_go;
    end
  end

  // Register-file read selects, one copy per byte lane
  // Each one-hot select bit gates one register-file entry onto a read port. A single register
  // drove all 32 bits of the entry, 824 fF across the register file in the whole sign-off run s2
  // (u_fit/u_seq/read_select[154] to u_fit/u_operand/fma_a[22], -2.318 ns). Each byte lane gets
  // its own copy, loaded by the eight AND inputs of that lane. The copies are kept apart in
  // synthesis, which would merge equal registers.
  for (genvar l = 0; l < 4; l++) begin : g_select_lane
    logic [4:0][16*N-1:0] lane_select;

    (* keep *)
    always_ff @(posedge clk) begin
      for (int c = 0; c < N; c++) begin
        for (int p = 0; p < 5; p++) begin
          lane_select[p][16*c +: 16] <= ((p < 3) ? fma_side[c] : mul_side[c]) ? context_read[c][p] : 16'd0;
        end
      end
    end

    for (genvar p = 0; p < 5; p++) begin : g_port
      assign read_select[p][l] = lane_select[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 5; p++) begin
      port_select[p] <= '0;
    end
    scratch_select <= '0;
    sample_select <= '0;
    fma_negate_a <= 1'b0;
    fma_negate_c <= 1'b0;
    fma_imm <= IMM_INTEGER;
    fma_integer <= 5'sd0;
    fma_parity <= 1'b0;
    mul_imm <= IMM_INTEGER;
    mul_integer <= 5'sd0;
    mul_parity <= 1'b0;
    mul_seed <= 1'b0;
    fma_tag <= '0;
    mul_tag <= '0;
    result_gate <= 6'd0;
    for (int c = 0; c < N; c++) begin
      if (fma_side[c]) begin
        for (int p = 0; p < 3; p++) begin
          port_select[p] <= select[c][p];
        end
        fma_negate_a <= head[c].neg_a;
        fma_negate_c <= head[c].neg_c;
        fma_imm <= head[c].imm;
        fma_integer <= head[c].imm_integer;
        fma_parity <= context_parity[c];
        fma_tag <= tag[c];
        result_gate <= gate[c];
      end
      if (mul_side[c]) begin
        for (int p = 3; p < 5; p++) begin
          port_select[p] <= select[c][p];
        end
        mul_imm <= head[c].imm;
        mul_integer <= head[c].imm_integer;
        mul_parity <= context_parity[c];
        mul_seed <= head[c].seed;
        mul_tag <= tag[c];
      end
      scratch_select[16*c +: 16] <= (!result_go && (fma_grant[c] || mul_grant[c])) ? context_scratch[c] : 16'd0;
      sample_select[16*c +: 16] <= (!result_go && (fma_grant[c] || mul_grant[c])) ? context_sample[c] : 16'd0;
    end
  end

  // Measurements
  logic block;
  logic reference_missing;
  logic [1:0] active;

  fit_measure u_measure (
    .clk               (clk),
    .rst_n             (rst_n),
    .meas_start        (meas_start),
    .meas_gates        (meas_gates),
    .ld_start          (ld_start),
    .ld_ref            (ld_ref),
    .write             (rs_valid),
    .write_parity      (rs_meas),
    .end_taken         (end_armed),
    .load_parity       (load_parity),
    .block             (block),
    .reference_start   (reference_start),
    .reference_missing (reference_missing),
    .end_due           (end_due),
    .end_parity        (end_parity),
    .active            (active),
    .perf_valid        (perf_valid),
    .perf_cycles       (perf_cycles),
    .perf_gates        (perf_gates)
  );

  assign reference_start_parity = !load_parity;
  assign meas_end = end_armed;

  // Loading: a context is offered once idle with nothing left in the units
  logic [N-1:0] claimed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= '0;
      ld_ctx_ready <= '0;
    end else begin
      for (int c = 0; c < N; c++) begin
        if (load[c]) begin
          claimed[c] <= 1'b0;
        end else if (ld_valid && (ld_ctx == 2'(c))) begin
          claimed[c] <= 1'b1;
        end
        ld_ctx_ready[c] <= idle[c] && quiet[c] && !claimed[c] && !(ld_valid && (ld_ctx == 2'(c))) && !load[c] && !block;
      end
    end
  end

  // References that end invalid or never come, by parity
  always_comb begin
    reference_fail = 2'b00;
    for (int c = 0; c < N; c++) begin
      if (context_fail[c]) begin
        reference_fail[context_parity[c]] = 1'b1;
      end
    end
    if (reference_missing || (ld_start && ld_ref && ld_error)) begin
      reference_fail[load_parity] = 1'b1;
    end
  end

  // Event pulses, one a cycle, so that events in the same cycle are all counted
  logic [1:0] ref_events;
  logic [1:0] ref_count;
  logic [1:0] invalid_events;
  logic [2:0] invalid_count;

  always_comb begin
    invalid_events = 2'd0;
    for (int c = 0; c < N; c++) begin
      invalid_events = invalid_events + {1'b0, fit_invalid[c]};
    end
    ref_events = {1'b0, reference_fail[0]} + {1'b0, reference_fail[1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_count <= 2'd0;
      invalid_count <= 3'd0;
      ev_ref_invalid <= 1'b0;
      ev_fit_invalid <= 1'b0;
    end else begin
      ev_ref_invalid <= (ref_count != 2'd0) || (ref_events != 2'd0);
      ev_fit_invalid <= (invalid_count != 3'd0) || (invalid_events != 2'd0);
      ref_count <= ref_count + ref_events - {1'b0, (ref_count != 2'd0) || (ref_events != 2'd0)};
      invalid_count <= invalid_count + {1'b0, invalid_events} - {2'd0, (invalid_count != 3'd0) || (invalid_events != 2'd0)};
    end
  end

  assign fit_active = !(&idle) || (active != 2'b00) || block;

endmodule
