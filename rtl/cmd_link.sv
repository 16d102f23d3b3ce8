// Command link packet engine on cmd_clk. It takes a header word marked first, then two
// data words for a write, hands the access to cmd_bridge and sends the response of one
// or three words before it takes the next header. A word marked first always starts a
// new packet, and any other word where a header is expected is dropped, which also
// resynchronizes the link after its reset.

module cmd_link (
  input  logic        cmd_clk,
  input  logic        cmd_rst_n,
  input  logic [15:0] cmd_rx_data,
  input  logic        cmd_rx_first,
  input  logic        cmd_rx_valid,
  output logic        cmd_rx_ready,
  output logic [15:0] cmd_tx_data,
  output logic        cmd_tx_first,
  output logic        cmd_tx_valid,
  input  logic        cmd_tx_ready,
  output logic        link_start,
  output logic        link_write,
  output logic [11:0] link_addr,
  output logic [31:0] link_wdata,
  input  logic        link_done,
  input  logic [1:0]  link_status,
  input  logic [31:0] link_rdata
);

  import popa_pkg::*;

  typedef enum logic [2:0] {
    LINK_HEADER,
    LINK_DATA_LOW,
    LINK_DATA_HIGH,
    LINK_ACCESS,
    LINK_RESPOND
  } link_state_t;

  link_state_t state;
  link_state_t state_next;
  logic        take;
  logic        header;
  logic        header_bad;
  logic        final_word;
  logic        local_answer;
  logic        respond;
  logic [1:0]  respond_status;
  logic        write_q;
  logic        bad_q;
  logic [11:0] addr_q;
  logic [15:0] data_low_q;
  logic [1:0]  words_left;

  // Receive decode
  assign take = cmd_rx_valid && cmd_rx_ready;
  assign header = take && cmd_rx_first;
  assign header_bad = cmd_rx_data[14:12] != 3'd0;
  assign final_word = take && !cmd_rx_first && state == LINK_DATA_HIGH;

  assign link_start = (header && !cmd_rx_data[15] && !header_bad) || (final_word && !bad_q);
  assign link_write = !header;
  assign link_addr = header ? cmd_rx_data[11:0] : addr_q;
  assign link_wdata = {cmd_rx_data, data_low_q};

  assign local_answer = (header && !cmd_rx_data[15] && header_bad) || (final_word && bad_q);
  assign respond = local_answer || (state == LINK_ACCESS && link_done);
  assign respond_status = local_answer ? RESP_BAD_ADDRESS : link_status;

  // Packet state
  always_comb begin
    state_next = state;
    if (header) begin
      if (cmd_rx_data[15]) begin
        state_next = LINK_DATA_LOW;
      end else if (header_bad) begin
        state_next = LINK_RESPOND;
      end else begin
        state_next = LINK_ACCESS;
      end
    end else if (take && state == LINK_DATA_LOW) begin
      state_next = LINK_DATA_HIGH;
    end else if (final_word && bad_q) begin
      state_next = LINK_RESPOND;
    end else if (final_word) begin
      state_next = LINK_ACCESS;
    end else if (state == LINK_ACCESS && link_done) begin
      state_next = LINK_RESPOND;
    end else if (state == LINK_RESPOND && cmd_tx_ready && words_left == 2'd0) begin
      state_next = LINK_HEADER;
    end
  end

  always_ff @(posedge cmd_clk or negedge cmd_rst_n) begin
    if (!cmd_rst_n) begin
      state <= LINK_HEADER;
      cmd_rx_ready <= 1'b0;
    end else begin
      state <= state_next;
      cmd_rx_ready <= state_next == LINK_HEADER || state_next == LINK_DATA_LOW || state_next == LINK_DATA_HIGH;
    end
  end

  // Packet fields
  always_ff @(posedge cmd_clk) begin
    if (header) begin
      write_q <= cmd_rx_data[15];
      bad_q <= header_bad;
      addr_q <= cmd_rx_data[11:0];
    end

    if (take && !cmd_rx_first && state == LINK_DATA_LOW) begin
      data_low_q <= cmd_rx_data;
    end
  end

  // Response words
  always_ff @(posedge cmd_clk or negedge cmd_rst_n) begin
    if (!cmd_rst_n) begin
      cmd_tx_valid <= 1'b0;
      cmd_tx_first <= 1'b0;
      words_left <= 2'd0;
    end else if (respond) begin
      cmd_tx_valid <= 1'b1;
      cmd_tx_first <= 1'b1;
      words_left <= (!write_q && respond_status == RESP_OK) ? 2'd2 : 2'd0;
    end else if (cmd_tx_valid && cmd_tx_ready) begin
      cmd_tx_valid <= words_left != 2'd0;
      cmd_tx_first <= 1'b0;
      words_left <= words_left - {1'b0, words_left != 2'd0};
    end
  end

  always_ff @(posedge cmd_clk) begin
    if (respond) begin
      cmd_tx_data <= {respond_status, 2'b00, local_answer ? link_addr : addr_q};
    end else if (cmd_tx_valid && cmd_tx_ready) begin
      cmd_tx_data <= words_left == 2'd2 ? link_rdata[15:0] : link_rdata[31:16];
    end
  end

endmodule
