// Detector stream intake: counts beats, gates and shots, keeps the stream aligned to shots and steers each
// beat to the bank of the buffer being filled. Every beat passes a holding register that releases it only in
// its SRAM's read slot, and det_ready falls for the cycle in which a beat waits there. A finished measurement
// is handed to the background stage once its last write-back has landed.
module accum_front
  import popa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  cfg_t        cfg,
  input  logic        abort,

  input  logic [31:0] det_data,
  input  logic        det_valid,
  input  logic        det_last,
  output logic        det_ready,

  output logic [1:0]  beat_valid,
  output logic [7:0]  beat_addr,
  output logic        beat_odd,
  output logic        beat_first,
  output logic [31:0] beat_data,

  output logic        meas_ready,
  output logic        meas_buffer,
  output logic [5:0]  meas_shots,
  input  logic [1:0]  buffer_free,

  input  logic [1:0]  ecc_single_a,
  input  logic [1:0]  ecc_double_a,
  input  logic [1:0]  ecc_single_b,
  input  logic [1:0]  ecc_double_b,

  output logic        ev_ecc_single,
  output logic        ev_ecc_double,
  output logic        ev_shot_error,
  output logic        ev_stall,
  output logic        front_active,
  output logic        active_buffer
);

  typedef enum logic [2:0] {
    IDLE,
    ALIGN,
    ACQUIRE,
    SKIP,
    STALL
  } state_t;

  // The last beat writes back at most nine cycles after it is taken and the background stage needs five
  // cycles from meas_ready to its first SRAM read, so meas_ready follows the last beat by seven cycles.
  // The count must stay below eight, the shortest spacing of two hand-overs.
  localparam logic [3:0] DRAIN_CYCLES = 4'd6;

  state_t      state;
  state_t      state_next;
  logic        buffer;
  logic        buffer_next;
  logic [1:0]  taken;
  logic [1:0]  taken_next;
  logic [8:0]  beat_index;
  logic [8:0]  beat_index_next;
  logic [5:0]  shot_index;
  logic [5:0]  shot_index_next;
  logic        started;
  logic        started_next;

  logic        hold_valid;
  logic        hold_bank;
  logic [7:0]  hold_addr;
  logic        hold_odd;
  logic        hold_first;
  logic [31:0] hold_data;
  logic        slot_even;

  logic [3:0]  drain_count;
  logic        drain_buffer;

  // Shot geometry
  logic       accept;
  logic [8:0] last_index;
  logic       at_last;
  logic [5:0] last_shot;

  assign accept = det_valid && det_ready;
  assign last_index = {cfg.gates[5:0] - 6'd1, 3'b111};
  assign at_last = beat_index == last_index;
  assign last_shot = cfg.shots - 6'd1;

  // Buffer choice: the other buffer than the last one if it is free
  logic [1:0] taken_after_free;
  logic       alloc_ok;
  logic       alloc_buffer;

  assign taken_after_free = taken & ~buffer_free;
  assign alloc_ok = taken_after_free != 2'b11;
  assign alloc_buffer = taken_after_free[!buffer] ? buffer : !buffer;

  // Control
  logic store;
  logic shot_error;
  logic handover;
  logic stall_enter;

  always_comb begin
    state_next = state;
    buffer_next = buffer;
    taken_next = taken_after_free;
    beat_index_next = beat_index;
    shot_index_next = shot_index;
    started_next = started;
    store = 1'b0;
    shot_error = 1'b0;
    handover = 1'b0;
    stall_enter = 1'b0;

    if (abort) begin
      if ((state == ACQUIRE) || (state == SKIP)) begin
        taken_next[buffer] = 1'b0;
      end
      state_next = IDLE;
      started_next = 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (cfg.run) begin
            state_next = ALIGN;
          end
        end

        ALIGN: begin
          if (!cfg.run) begin
            state_next = IDLE;
          end else if (accept && det_last) begin
            beat_index_next = 9'd0;
            shot_index_next = 6'd0;
            if (alloc_ok) begin
              state_next = ACQUIRE;
              buffer_next = alloc_buffer;
              taken_next[alloc_buffer] = 1'b1;
            end else begin
              state_next = STALL;
              stall_enter = 1'b1;
            end
          end
        end

        ACQUIRE: begin
          if (!cfg.run && !started) begin
            taken_next[buffer] = 1'b0;
            state_next = IDLE;
          end else if (accept) begin
            store = 1'b1;
            started_next = 1'b1;
            beat_index_next = beat_index + 9'd1;
            if (det_last && !at_last) begin
              shot_error = 1'b1;
            end else if (at_last && !det_last) begin
              shot_error = 1'b1;
            end else if (at_last) begin
              beat_index_next = 9'd0;
              shot_index_next = shot_index + 6'd1;
              if (shot_index == last_shot) begin
                handover = 1'b1;
                started_next = 1'b0;
                shot_index_next = 6'd0;
                if (!cfg.run) begin
                  state_next = IDLE;
                end else if (taken_after_free[!buffer]) begin
                  state_next = STALL;
                  stall_enter = 1'b1;
                end else begin
                  buffer_next = !buffer;
                  taken_next[!buffer] = 1'b1;
                end
              end
            end

            // A wrong shot length restarts the measurement in the same buffer
            if (shot_error) begin
              beat_index_next = 9'd0;
              shot_index_next = 6'd0;
              started_next = 1'b0;
              if (!cfg.run) begin
                taken_next[buffer] = 1'b0;
                state_next = IDLE;
              end else if (!det_last) begin
                state_next = SKIP;
              end
            end
          end
        end

        SKIP: begin
          if (!cfg.run) begin
            taken_next[buffer] = 1'b0;
            state_next = IDLE;
          end else if (accept && det_last) begin
            state_next = ACQUIRE;
          end
        end

        STALL: begin
          if (!cfg.run) begin
            state_next = IDLE;
          end else if (alloc_ok) begin
            state_next = ACQUIRE;
            buffer_next = alloc_buffer;
            taken_next[alloc_buffer] = 1'b1;
          end
        end

        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  // Holding register: an even beat leaves when slot_even is set, an odd beat when it is clear
  logic hold_leave;
  logic store_waits;

  assign hold_leave = hold_valid && (hold_odd != slot_even);
  assign store_waits = store && (beat_index[0] != slot_even);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      buffer <= 1'b1;
      taken <= 2'b00;
      beat_index <= 9'd0;
      shot_index <= 6'd0;
      started <= 1'b0;
      hold_valid <= 1'b0;
      slot_even <= 1'b0;
      det_ready <= 1'b0;
      beat_valid <= 2'b00;
      ev_shot_error <= 1'b0;
      ev_stall <= 1'b0;
    end else begin
      state <= state_next;
      buffer <= buffer_next;
      taken <= taken_next;
      beat_index <= beat_index_next;
      shot_index <= shot_index_next;
      started <= started_next;
      slot_even <= !slot_even;
      det_ready <= (state_next != STALL) && !store_waits;
      ev_shot_error <= shot_error;
      ev_stall <= stall_enter;

      if (store) begin
        hold_valid <= 1'b1;
      end else if (hold_leave || abort) begin
        hold_valid <= 1'b0;
      end

      beat_valid[0] <= hold_leave && !hold_bank;
      beat_valid[1] <= hold_leave && hold_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      hold_bank <= buffer;
      hold_addr <= beat_index[8:1];
      hold_odd <= beat_index[0];
      hold_first <= shot_index == 6'd0;
      hold_data <= det_data;
    end
    if (hold_leave) begin
      beat_addr <= hold_addr;
      beat_odd <= hold_odd;
      beat_first <= hold_first;
      beat_data <= hold_data;
    end
  end

  // Hand-over to the background stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 4'd0;
      meas_ready <= 1'b0;
    end else begin
      if (handover) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != 4'd0) begin
        drain_count <= drain_count - 4'd1;
      end
      meas_ready <= drain_count == 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      drain_buffer <= buffer;
      meas_shots <= cfg.shots;
    end
  end

  assign meas_buffer = drain_buffer;
  assign active_buffer = buffer;
  assign front_active = started || (state == STALL) || hold_valid || (beat_valid != 2'b00) || (drain_count != 4'd0) || meas_ready;

  // ECC events: the banks may report several in one cycle, so they are queued and sent one a cycle
  logic [7:0] single_pending;
  logic [7:0] double_pending;
  logic [8:0] single_sum;
  logic [8:0] double_sum;

  assign single_sum = {1'b0, single_pending} + {7'd0, ecc_single_a} + {7'd0, ecc_single_b} - {8'd0, single_pending != 8'd0};
  assign double_sum = {1'b0, double_pending} + {7'd0, ecc_double_a} + {7'd0, ecc_double_b} - {8'd0, double_pending != 8'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_pending <= 8'd0;
      double_pending <= 8'd0;
      ev_ecc_single <= 1'b0;
      ev_ecc_double <= 1'b0;
    end else begin
      single_pending <= single_sum[8] ? 8'hff : single_sum[7:0];
      double_pending <= double_sum[8] ? 8'hff : double_sum[7:0];
      ev_ecc_single <= single_pending != 8'd0;
      ev_ecc_double <= double_pending != 8'd0;
    end
  end

`ifndef SYNTHESIS
  hold_overrun: assert property (@(posedge clk) disable iff (!rst_n) !(store && hold_valid && !hold_leave))
    else $error("accum_front: beat taken while the holding register waits");
`endif

endmodule
