// Background stage: turns a filled buffer into binary32 samples for the fit engine.
// It first sums the dark-corrected background gates per pixel and scales the sums by BG_RECIP to a level per
// range bin. It then loads every fitted gate, the reference first, into a free context: each pixel corrected
// for dark and background, converted with round to nearest even, and the brightest pixel found on the
// integers. One multiply-add tree (32 by 8 bits plus two addends, two cycles deep) forms every product.
module bg_stage
  import popa_pkg::*;
#(
  parameter int NUM_CONTEXTS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  cfg_t                    cfg,

  input  logic                    meas_ready,
  input  logic                    meas_buffer,
  input  logic [5:0]              meas_shots,
  output logic [1:0]              buffer_free,

  output logic [1:0]              rd_valid,
  output logic [8:0]              rd_addr,
  input  logic                    px_valid_a,
  input  logic [47:0]             px_data_a,
  input  logic                    px_error_a,
  input  logic                    px_valid_b,
  input  logic [47:0]             px_data_b,
  input  logic                    px_error_b,

  input  logic [NUM_CONTEXTS-1:0] ld_ctx_ready,
  output logic                    ld_valid,
  output logic [1:0]              ld_ctx,
  output logic [3:0]              ld_pixel,
  output logic [31:0]             ld_data,
  output logic                    ld_start,
  output logic [5:0]              ld_gate,
  output logic [3:0]              ld_peak,
  output logic                    ld_ref,
  output logic                    ld_error,
  output logic                    meas_start,
  output logic [6:0]              meas_gates,
  output logic                    bg_active
);

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    BG_READ,
    BG_DRAIN,
    SCALE,
    SCALE_DRAIN,
    REFERENCE,
    GATE_READ,
    GATE_WAIT,
    GATE_GAP,
    NEXT,
    DONE
  } state_t;

  typedef enum logic [2:0] {
    OP_DARK,
    OP_LEVEL,
    OP_RECIP_LOW,
    OP_RECIP_MID,
    OP_RECIP_HIGH
  } op_t;

  state_t     state;
  logic       pend_valid;
  logic       pend_buffer;
  logic [5:0] pend_shots;
  logic       buffer;
  logic [5:0] shots;
  logic [6:0] gate_count;
  logic [6:0] fitted;
  logic [5:0] gate;
  logic [7:0] gate_length;
  logic       gate_ref;
  logic       gate_error;
  logic       bg_error;
  logic       fit_mode;
  logic [1:0] ctx;
  logic [2:0] word_issue;
  logic [1:0] read_timer;
  logic [2:0] outstanding;
  logic [3:0] scale_pixel;
  logic [3:0] scale_step;
  logic [1:0] gap;

  // Setup fields that are indexed by gate or pixel
  logic [63:0]       bg_mask;
  logic [63:0][7:0]  gate_len;
  logic [15:0][15:0] dark;
  logic [5:0]        ref_gate;

  assign bg_mask = cfg.bg_mask;
  assign gate_len = cfg.gate_len;
  assign dark = cfg.dark;
  assign ref_gate = cfg.ref_gate;

  logic [5:0] length_index;
  logic       ref_fitted;
  logic       scan_background;

  assign length_index = (state == REFERENCE) ? ref_gate : gate_count[5:0];
  assign ref_fitted = ({1'b0, ref_gate} < cfg.gates) && !bg_mask[ref_gate];
  assign scan_background = bg_mask[gate_count[5:0]];

  // Context choice, lowest free first
  logic       ctx_free;
  logic [1:0] ctx_first;

  always_comb begin
    ctx_free = 1'b0;
    ctx_first = 2'd0;
    for (int c = NUM_CONTEXTS - 1; c >= 0; c--) begin
      if (ld_ctx_ready[c]) begin
        ctx_free = 1'b1;
        ctx_first = 2'(c);
      end
    end
  end

  // Words back from the bank being read
  logic        px_in_valid;
  logic [47:0] px_in_data;
  logic        px_in_error;

  assign px_in_valid = buffer ? px_valid_b : px_valid_a;
  assign px_in_data = buffer ? px_data_b : px_data_a;
  assign px_in_error = buffer ? px_error_b : px_error_a;

  // Read issue, one word every four cycles
  logic read_due;
  logic read_last;

  assign read_due = ((state == BG_READ) || (state == GATE_READ)) && (read_timer == 2'd0);
  assign read_last = read_due && (word_issue == 3'd7);

  // Multiplier pipeline and the word engine, declared here for the drain test
  logic        engine_busy;
  logic        step_busy;
  logic        op_valid;
  logic        part_valid;
  logic        prod_valid;
  logic        add_valid;

  assign engine_busy = (outstanding != 3'd0) || step_busy || op_valid || part_valid || prod_valid || add_valid;

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pend_valid <= 1'b0;
      rd_valid <= 2'b00;
      read_timer <= 2'd0;
      outstanding <= 3'd0;
      buffer_free <= 2'b00;
      meas_start <= 1'b0;
      buffer <= 1'b0;
      fit_mode <= 1'b0;
      gate_ref <= 1'b0;
      gate_error <= 1'b0;
      bg_error <= 1'b0;
      ctx <= 2'd0;
      fitted <= 7'd0;
    end else begin
      rd_valid <= 2'b00;
      buffer_free <= 2'b00;
      meas_start <= 1'b0;

      if (meas_ready) begin
        pend_valid <= 1'b1;
      end

      if (read_timer != 2'd0) begin
        read_timer <= read_timer - 2'd1;
      end

      if (read_due) begin
        read_timer <= 2'd3;
        rd_valid[0] <= !buffer;
        rd_valid[1] <= buffer;
      end

      outstanding <= outstanding + {2'd0, read_due} - {2'd0, px_in_valid};

      if (px_in_valid && fit_mode) begin
        gate_error <= gate_error || px_in_error;
      end
      if (px_in_valid && !fit_mode) begin
        bg_error <= bg_error || px_in_error;
      end

      case (state)
        IDLE: begin
          fitted <= 7'd0;
          if (pend_valid) begin
            pend_valid <= meas_ready;
            buffer <= pend_buffer;
            bg_error <= 1'b0;
            fit_mode <= 1'b0;
            state <= SCAN;
          end
        end

        SCAN: begin
          if (gate_count == cfg.gates) begin
            state <= BG_DRAIN;
          end else if (scan_background) begin
            state <= BG_READ;
          end else begin
            fitted <= fitted + 7'd1;
          end
        end

        BG_READ: begin
          if (read_last) begin
            state <= SCAN;
          end
        end

        BG_DRAIN: begin
          if (!engine_busy) begin
            state <= SCALE;
          end
        end

        SCALE: begin
          if ((scale_step == 4'd11) && (scale_pixel == 4'd15)) begin
            state <= SCALE_DRAIN;
          end
        end

        SCALE_DRAIN: begin
          if (!engine_busy) begin
            state <= REFERENCE;
          end
        end

        // A reference gate that is not fitted (in the mask or beyond GATES) is skipped, so the first
        // gate after meas_start carries ld_ref exactly when the measurement has a reference.
        REFERENCE: begin
          gate_ref <= 1'b1;
          gate_error <= 1'b0;
          fit_mode <= 1'b1;
          ctx <= ctx_first;
          if (!ref_fitted) begin
            meas_start <= 1'b1;
            state <= NEXT;
          end else if (ctx_free) begin
            meas_start <= 1'b1;
            state <= GATE_READ;
          end
        end

        GATE_READ: begin
          if (read_last) begin
            state <= GATE_WAIT;
          end
        end

        GATE_WAIT: begin
          if (ld_start) begin
            state <= GATE_GAP;
          end
        end

        // The gap lets the fit engine drop ld_ctx_ready of the context just loaded
        GATE_GAP: begin
          if (gap == 2'd0) begin
            state <= NEXT;
          end
        end

        NEXT: begin
          if (gate_count == cfg.gates) begin
            state <= DONE;
          end else if (!scan_background && (gate_count[5:0] != ref_gate) && ctx_free) begin
            state <= GATE_READ;
          end
          gate_ref <= 1'b0;
          gate_error <= 1'b0;
          ctx <= ctx_first;
        end

        DONE: begin
          buffer_free[buffer] <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (meas_ready) begin
      pend_buffer <= meas_buffer;
      pend_shots <= meas_shots;
    end

    if (read_due) begin
      rd_addr <= {gate, word_issue};
      word_issue <= word_issue + 3'd1;
    end

    gap <= gap - 2'd1;

    case (state)
      IDLE: begin
        shots <= pend_shots;
        gate_count <= 7'd0;
        scale_pixel <= 4'd0;
        scale_step <= 4'd0;
      end

      SCAN: begin
        gate <= gate_count[5:0];
        word_issue <= 3'd0;
        if ((gate_count != cfg.gates) && !scan_background) begin
          gate_count <= gate_count + 7'd1;
        end
      end

      BG_READ: begin
        if (read_last) begin
          gate_count <= gate_count + 7'd1;
        end
      end

      SCALE: begin
        scale_step <= (scale_step == 4'd11) ? 4'd0 : scale_step + 4'd1;
        if (scale_step == 4'd11) begin
          scale_pixel <= scale_pixel + 4'd1;
        end
      end

      REFERENCE: begin
        gate <= ref_gate;
        gate_length <= gate_len[length_index];
        word_issue <= 3'd0;
        gate_count <= 7'd0;
      end

      GATE_WAIT: begin
        gap <= 2'd2;
      end

      NEXT: begin
        gate <= gate_count[5:0];
        gate_length <= gate_len[length_index];
        word_issue <= 3'd0;
        if (gate_count != cfg.gates) begin
          if (scan_background || (gate_count[5:0] == ref_gate) || ctx_free) begin
            gate_count <= gate_count + 7'd1;
          end
        end
      end

      default: begin
      end
    endcase
  end

  assign meas_gates = fitted;
  assign bg_active = pend_valid || (state != IDLE);

  // Word engine: two dark products, then in fit mode two level products, per word. The low pixel
  // goes into its product as the word arrives, so only the high one is kept.
  logic [23:0] word_high;
  logic [2:0]  engine_word;
  logic [1:0]  step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_busy <= 1'b0;
      step <= 2'd0;
      engine_word <= 3'd0;
    end else begin
      if (px_in_valid) begin
        step_busy <= 1'b1;
        step <= 2'd1;
      end else if (step_busy) begin
        step <= step + 2'd1;
        if (step == 2'd3) begin
          step_busy <= 1'b0;
          engine_word <= engine_word + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (px_in_valid) begin
      word_high <= px_in_data[47:24];
    end
  end

  // Multiplier pipeline: operands, two carry-save rows, product
  op_t                op_kind;
  logic [3:0]         op_pixel;
  logic signed [31:0] op_a;
  logic [7:0]         op_b;
  logic [39:0]        op_round;
  logic signed [31:0] op_addend;
  op_t                part_kind;
  logic [3:0]         part_pixel;
  logic [39:0]        part_sum;
  logic [39:0]        part_carry;
  op_t                prod_kind;
  logic [3:0]         prod_pixel;
  logic signed [39:0] prod;

  // Operand select
  logic        issue;
  op_t         issue_op;
  logic [3:0]  issue_pixel;

  always_comb begin
    issue = 1'b0;
    issue_op = OP_DARK;
    issue_pixel = {engine_word, 1'b0};
    if (px_in_valid) begin
      issue = 1'b1;
    end else if (step_busy && (step == 2'd1)) begin
      issue = 1'b1;
      issue_pixel = {engine_word, 1'b1};
    end else if (step_busy && (step == 2'd2) && fit_mode) begin
      issue = 1'b1;
      issue_op = OP_LEVEL;
    end else if (step_busy && (step == 2'd3) && fit_mode) begin
      issue = 1'b1;
      issue_op = OP_LEVEL;
      issue_pixel = {engine_word, 1'b1};
    end else if (state == SCALE) begin
      issue_pixel = scale_pixel;
      if (scale_step == 4'd0) begin
        issue = 1'b1;
        issue_op = OP_RECIP_LOW;
      end else if (scale_step == 4'd3) begin
        issue = 1'b1;
        issue_op = OP_RECIP_MID;
      end else if (scale_step == 4'd6) begin
        issue = 1'b1;
        issue_op = OP_RECIP_HIGH;
      end
    end
  end

  // Levels: a ring of sixteen registers read at the head and written at the tail. Every pass takes
  // the pixels in order, one shift each, so the head is always the pixel in hand. The background add
  // shifts its sum in, the scale pass its level, and a level product shifts the head round unchanged.
  // The ring is never cleared: the first background gate adds to zero, and with no background gate the
  // scale pass multiplies zero.
  logic [15:0][31:0] level;
  logic [31:0] level_head;
  logic        level_shift;
  logic [31:0] level_tail;
  logic [15:0] dark_read;
  logic [4:0]  bg_adds;
  logic        first_bg_gate;
  logic        clear_levels;
  logic        add_next;

  assign level_head = first_bg_gate ? 32'd0 : level[0];
  assign dark_read = px_in_valid ? dark[{engine_word, 1'b0}] : dark[{engine_word, 1'b1}];
  assign first_bg_gate = !bg_adds[4];
  assign clear_levels = (state == IDLE) && pend_valid;
  assign add_next = prod_valid && (prod_kind == OP_DARK) && !fit_mode;

  // Every product is a * b + round + addend in one tree:
  //   dark      ~D * N + N + A = A - N * D, the dark-corrected pixel
  //   level     U * length + 2^8, rounding the shift by 9 that follows half up
  //   scale     B * R0 + 2^14, then B * R1 + t0 / 2^8, then 2B * R2 + t1 / 2^7, which is U = (B * R + 2^14) / 2^15
  always_ff @(posedge clk) begin
    op_kind <= issue_op;
    op_pixel <= issue_pixel;

    case (issue_op)
      OP_DARK: begin
        op_a <= ~{16'd0, dark_read};
        op_b <= {2'd0, shots};
        op_round <= {34'd0, shots};
        op_addend <= {8'd0, px_in_valid ? px_in_data[23:0] : word_high};
      end
      OP_LEVEL: begin
        op_a <= level[0];
        op_b <= gate_length;
        op_round <= 40'd256;
        op_addend <= 32'd0;
      end
      OP_RECIP_LOW: begin
        op_a <= level_head;
        op_b <= cfg.bg_recip[7:0];
        op_round <= 40'd16384;
        op_addend <= 32'd0;
      end
      OP_RECIP_MID: begin
        op_a <= level_head;
        op_b <= cfg.bg_recip[15:8];
        op_round <= 40'd0;
        op_addend <= 32'(prod >>> 8);
      end
      default: begin
        op_a <= {level_head[30:0], 1'b0};
        op_b <= cfg.bg_recip[23:16];
        op_round <= 40'd0;
        op_addend <= 32'(prod >>> 7);
      end
    endcase
  end

  // Eleven rows (eight partial products, rounding, addend) compressed to two by 3:2 counters
  logic [39:0] rows [10];
  logic [39:0] level1 [7];
  logic [39:0] level2 [5];
  logic [39:0] level3 [4];
  logic [39:0] level4 [3];
  logic [39:0] level5 [2];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rows[i] = op_b[i] ? (40'(op_a) << i) : 40'd0;
    end
    rows[8] = op_round;
    rows[9] = 40'(op_addend);

    for (int j = 0; j < 3; j++) begin
      level1[2 * j] = rows[3 * j] ^ rows[3 * j + 1] ^ rows[3 * j + 2];
      level1[2 * j + 1] = ((rows[3 * j] & rows[3 * j + 1]) | (rows[3 * j] & rows[3 * j + 2]) | (rows[3 * j + 1] & rows[3 * j + 2])) << 1;
    end
    level1[6] = rows[9];

    for (int j = 0; j < 2; j++) begin
      level2[2 * j] = level1[3 * j] ^ level1[3 * j + 1] ^ level1[3 * j + 2];
      level2[2 * j + 1] = ((level1[3 * j] & level1[3 * j + 1]) | (level1[3 * j] & level1[3 * j + 2]) | (level1[3 * j + 1] & level1[3 * j + 2])) << 1;
    end
    level2[4] = level1[6];

    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    level3[2] = level2[3];
    level3[3] = level2[4];

    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    level4[2] = level3[3];

    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      part_valid <= 1'b0;
      prod_valid <= 1'b0;
    end else begin
      op_valid <= issue;
      part_valid <= op_valid;
      prod_valid <= part_valid;
    end
  end

  logic [39:0] prod_sum;
  logic [39:0] prod_unused;

  fp_prefix_adder #(
    .WIDTH (40)
  ) u_prod_add (
    .x            (part_sum),
    .y            (part_carry),
    .sum          (prod_sum),
    .sum_plus_one (prod_unused)
  );

  always_ff @(posedge clk) begin
    part_kind <= op_kind;
    part_pixel <= op_pixel;
    part_sum <= level5[0];
    part_carry <= level5[1];

    prod_kind <= part_kind;
    prod_pixel <= part_pixel;
    prod <= prod_sum;
  end

  // One adder serves the background sum (level plus pixel) and the corrected pixel (pixel minus
  // level times length), which never meet. Its sum x + ~y also gives the magnitude of a negative result.
  logic signed [24:0] corrected [2];
  logic               shared_pick;
  logic [31:0]        shared_operand;
  logic [31:0]        shared_sum;
  logic [31:0]        shared_sum_plus_one;

  fp_prefix_adder #(
    .WIDTH (32)
  ) u_shared_add (
    .x            (32'(corrected[shared_pick])),
    .y            (add_valid ? level_head : shared_operand),
    .sum          (shared_sum),
    .sum_plus_one (shared_sum_plus_one)
  );

  assign level_shift = add_valid || (prod_valid && (prod_kind == OP_RECIP_HIGH)) || (step_busy && step[1] && fit_mode);
  assign level_tail = add_valid ? shared_sum : ((prod_valid && (prod_kind == OP_RECIP_HIGH)) ? prod[31:0] : level[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= add_next;
    end
  end

  always_ff @(posedge clk) begin
    shared_pick <= add_next ? prod_pixel[0] : part_pixel[0];
    shared_operand <= ~{prod_sum[39], prod_sum[39:9]};

    if (clear_levels) begin
      bg_adds <= 5'd0;
    end else if (add_valid && first_bg_gate) begin
      bg_adds <= bg_adds + 5'd1;
    end

    if (prod_valid && (prod_kind == OP_DARK)) begin
      corrected[prod_pixel[0]] <= prod[24:0];
    end

    if (level_shift) begin
      for (int p = 0; p < 15; p++) begin
        level[p] <= level[p + 1];
      end
      level[15] <= level_tail;
    end
  end

  // Corrected pixel, its magnitude and the brightest pixel so far
  logic               y_valid;
  logic [3:0]         y_pixel;
  logic signed [31:0] y_value;
  logic [31:0]        y_magnitude;
  logic signed [31:0] peak_value;
  logic [3:0]         peak_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= prod_valid && (prod_kind == OP_LEVEL);
    end
  end

  always_ff @(posedge clk) begin
    y_pixel <= prod_pixel;
    y_value <= shared_sum_plus_one;
    y_magnitude <= shared_sum_plus_one[31] ? ~shared_sum : shared_sum_plus_one;

    if (y_valid && ((y_pixel == 4'd0) || (y_value > peak_value))) begin
      peak_value <= y_value;
      peak_index <= y_pixel;
    end
  end

  // Conversion to binary32: coarse normalize, then fine normalize and round
  logic        norm_valid;
  logic [3:0]  norm_pixel;
  logic        norm_sign;
  logic        norm_zero;
  logic [2:0]  norm_shift;
  logic [31:0] norm_value;
  logic [31:0] coarse_16;
  logic [31:0] coarse_8;
  logic [31:0] coarse_4;

  assign coarse_16 = (y_magnitude[31:16] == 16'd0) ? {y_magnitude[15:0], 16'd0} : y_magnitude;
  assign coarse_8 = (coarse_16[31:24] == 8'd0) ? {coarse_16[23:0], 8'd0} : coarse_16;
  assign coarse_4 = (coarse_8[31:28] == 4'd0) ? {coarse_8[27:0], 4'd0} : coarse_8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= y_valid;
    end
  end

  always_ff @(posedge clk) begin
    norm_pixel <= y_pixel;
    norm_sign <= y_value[31];
    norm_zero <= y_magnitude == 32'd0;
    norm_shift[2] <= y_magnitude[31:16] == 16'd0;
    norm_shift[1] <= coarse_16[31:24] == 8'd0;
    norm_shift[0] <= coarse_8[31:28] == 4'd0;
    norm_value <= coarse_4;
  end

  logic [31:0] fine_2;
  logic [31:0] fine_1;
  logic [4:0]  leading_zeros;
  logic [7:0]  exponent;
  logic        round_up;
  logic [24:0] rounded;
  logic [31:0] result;

  assign fine_2 = (norm_value[31:30] == 2'd0) ? {norm_value[29:0], 2'd0} : norm_value;
  assign fine_1 = (fine_2[31] == 1'b0) ? {fine_2[30:0], 1'd0} : fine_2;
  assign leading_zeros = {norm_shift, norm_value[31:30] == 2'd0, fine_2[31] == 1'b0};
  assign exponent = 8'd158 - {3'd0, leading_zeros};
  assign round_up = fine_1[7] && ((fine_1[6:0] != 7'd0) || fine_1[8]);
  assign rounded = {1'b0, fine_1[31:8]} + {24'd0, round_up};

  // Rounding up an all-ones mantissa carries into the exponent and leaves a zero fraction
  assign result = norm_zero ? 32'd0 : {norm_sign, exponent + {7'd0, rounded[24]}, rounded[22:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
      ld_start <= 1'b0;
    end else begin
      ld_valid <= norm_valid;
      ld_start <= ld_valid && (ld_pixel == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    ld_pixel <= norm_pixel;
    ld_data <= result;
    if (peak_index == 4'd0) begin
      ld_peak <= 4'd1;
    end else if (peak_index == 4'd15) begin
      ld_peak <= 4'd14;
    end else begin
      ld_peak <= peak_index;
    end
  end

  assign ld_ctx = ctx;
  assign ld_gate = gate;
  assign ld_ref = gate_ref;
  assign ld_error = gate_error || bg_error;

`ifndef SYNTHESIS
  pending_overrun: assert property (@(posedge clk) disable iff (!rst_n) !(meas_ready && pend_valid && !(state == IDLE)))
    else $error("bg_stage: a second measurement arrived while one was pending");
`endif

endmodule
