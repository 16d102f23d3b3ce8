// Wind mapping. It holds the table base of each measurement parity, formed from the reference
// center, and the state of each reference fit. A captured table position is split into index and
// fraction, the two neighbouring table words are read from u_tbl and held for the interpolation.
// Wind reads have priority on u_tbl, and a command-link access takes the next free cycle.

module wind_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] result,
  input  logic        capture,
  input  logic        base_write,
  input  logic        base_parity,
  input  logic        reference_start,
  input  logic        reference_start_parity,
  input  logic [1:0]  reference_fail,
  input  logic        release_words,
  output logic [1:0]  reference_done,
  output logic [1:0]  reference_valid,
  output logic [31:0] base [2],
  output logic        words_ready,
  output logic        words_nan,
  output logic [31:0] t0,
  output logic [31:0] t1,
  output logic [31:0] fraction,
  input  logic        tbl_cmd_req,
  input  logic        tbl_cmd_write,
  input  logic [7:0]  tbl_cmd_addr,
  input  logic [31:0] tbl_cmd_wdata,
  output logic        tbl_cmd_done,
  output logic [31:0] tbl_cmd_rdata,
  output logic        ev_tbl_clamp
);

  // Reference state and base per parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_done <= 2'b00;
      reference_valid <= 2'b00;
    end else begin
      if (reference_start) begin
        reference_done[reference_start_parity] <= 1'b0;
        reference_valid[reference_start_parity] <= 1'b0;
      end
      for (int p = 0; p < 2; p++) begin
        if (reference_fail[p]) begin
          reference_done[p] <= 1'b1;
          reference_valid[p] <= 1'b0;
        end
      end
      if (base_write) begin
        reference_done[base_parity] <= 1'b1;
        reference_valid[base_parity] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (base_write) begin
      base[base_parity] <= result;
    end
  end

  // Position split
  typedef enum logic [2:0] {
    WIND_IDLE   = 3'd0,
    WIND_SPLIT  = 3'd1,
    WIND_READ0  = 3'd2,
    WIND_READ1  = 3'd3,
    WIND_DATA0  = 3'd4,
    WIND_DATA1  = 3'd5
  } wind_state_t;

  typedef enum logic [1:0] {
    COMMAND_IDLE = 2'd0,
    COMMAND_WAIT = 2'd1,
    COMMAND_DONE = 2'd2
  } command_state_t;

  wind_state_t    state;
  command_state_t command_state;
  logic        wind_read;
  logic        command_access;
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_rdata;
  logic [31:0] position;
  logic        split_nan;
  logic        split_clamp;
  logic [7:0]  split_index;
  logic [31:0] split_fraction;
  logic [7:0]  index;

  wind_index u_index (
    .position (position),
    .nan      (split_nan),
    .clamp    (split_clamp),
    .index    (split_index),
    .fraction (split_fraction)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WIND_IDLE;
      words_ready <= 1'b0;
      words_nan <= 1'b0;
      ev_tbl_clamp <= 1'b0;
    end else begin
      ev_tbl_clamp <= 1'b0;
      if (release_words) begin
        words_ready <= 1'b0;
      end
      case (state)
        WIND_IDLE: begin
          if (capture) begin
            state <= WIND_SPLIT;
          end
        end
        WIND_SPLIT: begin
          words_nan <= split_nan;
          ev_tbl_clamp <= split_clamp;
          if (split_nan) begin
            words_ready <= 1'b1;
            state <= WIND_IDLE;
          end else begin
            state <= WIND_READ0;
          end
        end
        WIND_READ0: begin
          state <= WIND_READ1;
        end
        WIND_READ1: begin
          state <= WIND_DATA0;
        end
        WIND_DATA0: begin
          state <= WIND_DATA1;
        end
        default: begin
          words_ready <= 1'b1;
          state <= WIND_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      position <= result;
    end
    if (state == WIND_SPLIT) begin
      index <= split_index;
      fraction <= split_fraction;
    end
    if (state == WIND_DATA0) begin
      t0 <= table_rdata;
    end
    if (state == WIND_DATA1) begin
      t1 <= table_rdata;
    end
  end

  // Table port: wind reads first, then a waiting command access

  assign wind_read = (state == WIND_READ0) || (state == WIND_READ1);
  assign command_access = (command_state == COMMAND_IDLE) && tbl_cmd_req && !wind_read;
  assign table_enable = wind_read || command_access;
  assign table_write = !wind_read && tbl_cmd_write;
  assign table_addr = wind_read ? (index + {7'd0, state == WIND_READ1}) : tbl_cmd_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (command_access) begin
            command_state <= COMMAND_WAIT;
          end
        end
        COMMAND_WAIT: begin
          command_state <= COMMAND_DONE;
        end
        default: begin
          command_state <= COMMAND_IDLE;
        end
      endcase
    end
  end

  assign tbl_cmd_done = command_state == COMMAND_DONE;
  assign tbl_cmd_rdata = table_rdata;

  sram_256x32 u_tbl (
    .clk    (clk),
    .enable (table_enable),
    .write  (table_write),
    .addr   (table_addr),
    .wdata  (tbl_cmd_wdata),
    .rdata  (table_rdata)
  );

endmodule
