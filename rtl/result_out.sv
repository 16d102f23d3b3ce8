// Result buffer and result stream. Each fitted gate arrives as four binary32 values,
// which are written as two 64-bit words into the half of u_res that belongs to its
// measurement. Once a measurement has ended, its half is read back in ascending gate
// order and sent as four beats a gate, and the half is freed when its last beat has left.

module result_out (
  input  logic           clk,
  input  logic           rst_n,
  input  popa_pkg::cfg_t cfg,
  input  logic           rs_valid,
  input  logic           rs_meas,
  input  logic [5:0]     rs_gate,
  input  logic [31:0]    rs_wind,
  input  logic [31:0]    rs_center,
  input  logic [31:0]    rs_width,
  input  logic [31:0]    rs_amp,
  output logic           rs_ready,
  input  logic           meas_end,
  output logic [31:0]    res_data,
  output logic           res_valid,
  output logic           res_last,
  input  logic           res_ready,
  output logic           res_active,
  output logic           ev_meas_done
);

  typedef enum logic [1:0] {
    STREAM_IDLE,
    STREAM_READ,
    STREAM_DRAIN
  } stream_state_t;

  logic [1:0]    full;
  logic          write_pending;
  logic          write_word;
  logic          write_half;
  logic [5:0]    write_gate;
  logic [31:0]   write_wind;
  logic [31:0]   write_center;
  logic [31:0]   write_width;
  logic [31:0]   write_amp;

  logic [63:0]   fitted;
  logic [5:0]    last_fitted;
  logic          any_fitted;
  logic [5:0]    last_gate;
  logic          any_gate;
  logic [31:0]   half32;
  logic [15:0]   half16;
  logic [7:0]    half8;
  logic [3:0]    half4;
  logic [1:0]    half2;

  stream_state_t stream_state;
  logic          stream_half;
  logic          next_half;
  logic [5:0]    gate;
  logic          word;
  logic          start;
  logic          start_half;
  logic          skip;
  logic          issue;
  logic          read_pending;
  logic          read_last;
  logic          word_valid;
  logic          word_high;
  logic          word_last;
  logic          beat_valid;
  logic          beat_take;
  logic [31:0]   beat_data;
  logic          beat_last;
  logic          skid_valid;
  logic [31:0]   skid_data;
  logic          skid_last;
  logic          out_load;
  logic          last_left;

  logic          ram_enable;
  logic          ram_write;
  logic [7:0]    ram_addr;
  logic [63:0]   ram_wdata;
  logic [63:0]   ram_rdata;

  // Result writes
  assign rs_ready = !write_pending && !full[rs_meas];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_word <= 1'b0;
    end else if (rs_valid && rs_ready) begin
      write_pending <= 1'b1;
      write_word <= 1'b0;
    end else if (write_pending) begin
      write_pending <= !write_word;
      write_word <= !write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rs_valid && rs_ready) begin
      write_half <= rs_meas;
      write_gate <= rs_gate;
      write_wind <= rs_wind;
      write_center <= rs_center;
      write_width <= rs_width;
      write_amp <= rs_amp;
    end
  end

  // Last fitted gate
  // The setup cannot change while results are held, so this is computed freely
  // and registered to keep the search off the read path. It halves the gate range
  // six times, so its depth grows with the index width and not the gate count.
  for (genvar g = 0; g < 64; g++) begin : g_fitted
    assign fitted[g] = !cfg.bg_mask[g] && 7'(g) < cfg.gates;
  end

  always_comb begin
    any_gate = fitted != 64'd0;
    last_gate[5] = fitted[63:32] != 32'd0;
    half32 = last_gate[5] ? fitted[63:32] : fitted[31:0];
    last_gate[4] = half32[31:16] != 16'd0;
    half16 = last_gate[4] ? half32[31:16] : half32[15:0];
    last_gate[3] = half16[15:8] != 8'd0;
    half8 = last_gate[3] ? half16[15:8] : half16[7:0];
    last_gate[2] = half8[7:4] != 4'd0;
    half4 = last_gate[2] ? half8[7:4] : half8[3:0];
    last_gate[1] = half4[3:2] != 2'd0;
    half2 = last_gate[1] ? half4[3:2] : half4[1:0];
    last_gate[0] = half2[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_fitted <= 6'd0;
      any_fitted <= 1'b0;
    end else begin
      last_fitted <= last_gate;
      any_fitted <= any_gate;
    end
  end

  // Stream control
  // A measurement starts streaming only when no write is pending, so its last
  // gate is in the buffer, and the older of two ended measurements goes first.
  assign start_half = full[next_half] ? next_half : !next_half;
  assign start = stream_state == STREAM_IDLE && !write_pending && full != 2'b00;
  assign skip = fitted[gate] == 1'b0;
  assign issue = stream_state == STREAM_READ && !write_pending && !skip && !read_pending && (!word_valid || (word_high && !skid_valid));
  assign last_left = res_valid && res_ready && res_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_state <= STREAM_IDLE;
      stream_half <= 1'b0;
      next_half <= 1'b0;
      gate <= 6'd0;
      word <= 1'b0;
      full <= 2'b00;
      ev_meas_done <= 1'b0;
    end else begin
      ev_meas_done <= 1'b0;

      if (meas_end) begin
        full[rs_meas] <= 1'b1;
      end

      case (stream_state)
        STREAM_IDLE: begin
          if (start) begin
            stream_half <= start_half;
            gate <= 6'd0;
            word <= 1'b0;
            if (any_fitted) begin
              stream_state <= STREAM_READ;
            end else begin
              full[start_half] <= 1'b0;
              next_half <= !start_half;
              ev_meas_done <= 1'b1;
            end
          end
        end
        STREAM_READ: begin
          if (skip) begin
            gate <= gate + 6'd1;
          end else if (issue) begin
            word <= !word;
            if (word && gate == last_fitted) begin
              stream_state <= STREAM_DRAIN;
            end else if (word) begin
              gate <= gate + 6'd1;
            end
          end
        end
        default: begin
          if (last_left) begin
            full[stream_half] <= 1'b0;
            next_half <= !stream_half;
            ev_meas_done <= 1'b1;
            stream_state <= STREAM_IDLE;
          end
        end
      endcase
    end
  end

  assign res_active = write_pending || full != 2'b00 || meas_end;

  // Result buffer
  assign ram_enable = write_pending || issue;
  assign ram_write = write_pending;
  assign ram_addr = write_pending ? {write_half, write_gate, write_word} : {stream_half, gate, word};
  assign ram_wdata = write_word ? {write_amp, write_width} : {write_center, write_wind};

  sram_256x64 u_res (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  // Read word to beats
  // The wrapper keeps a word until the next read, so it serves as the word buffer,
  // and the next read is issued only as its high beat leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_last <= 1'b0;
      word_valid <= 1'b0;
      word_high <= 1'b0;
      word_last <= 1'b0;
    end else begin
      read_pending <= issue;
      read_last <= word && gate == last_fitted;
      if (read_pending) begin
        word_valid <= 1'b1;
        word_high <= 1'b0;
        word_last <= read_last;
      end else if (beat_take) begin
        word_valid <= !word_high;
        word_high <= !word_high;
      end
    end
  end

  assign beat_valid = word_valid;
  assign beat_take = beat_valid && !skid_valid;
  assign beat_data = word_high ? ram_rdata[63:32] : ram_rdata[31:0];
  assign beat_last = word_last && word_high;

  // Output register and skid buffer
  assign out_load = !res_valid || res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_data <= 32'd0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      skid_data <= 32'd0;
    end else if (out_load) begin
      if (skid_valid) begin
        res_valid <= 1'b1;
        res_last <= skid_last;
        res_data <= skid_data;
        skid_valid <= 1'b0;
      end else begin
        res_valid <= beat_take;
        if (beat_take) begin
          res_last <= beat_last;
          res_data <= beat_data;
        end
      end
    end else if (beat_take) begin
      skid_valid <= 1'b1;
      skid_last <= beat_last;
      skid_data <= beat_data;
    end
  end

endmodule
