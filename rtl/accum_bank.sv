// One accumulator buffer: two SRAMs (even and odd beats) with the read-modify-write datapath.
// A beat reads its word in its SRAM's read slot, the word is corrected in the read-data cycle, the pixel
// pair is added in the next and the sum is encoded in the one after, so the write-back lands five cycles
// after the read, in the other slot. Background reads use the same pipeline without the write.
module accum_bank
  import popa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  cfg_t        cfg,

  input  logic        beat_valid,
  input  logic [7:0]  beat_addr,
  input  logic        beat_odd,
  input  logic        beat_first,
  input  logic [31:0] beat_data,

  input  logic        rd_valid,
  input  logic [8:0]  rd_addr,
  output logic        px_valid,
  output logic [47:0] px_data,
  output logic        px_error,

  output logic [1:0]  ecc_single,
  output logic [1:0]  ecc_double
);

  // Request decode
  logic       in_valid;
  logic       in_read;
  logic       in_first;
  logic       in_odd;
  logic [7:0] in_addr;
  logic       in_sram_read;

  assign in_valid = beat_valid || rd_valid;
  assign in_read = rd_valid;
  assign in_first = beat_valid && beat_first;
  assign in_odd = rd_valid ? rd_addr[0] : beat_odd;
  assign in_addr = rd_valid ? rd_addr[8:1] : beat_addr;
  assign in_sram_read = in_valid && !in_first;

  // Pipeline registers, named by the cycle they hold: request, macro, read data, sum, write
  logic        req_valid;
  logic        req_read;
  logic        req_first;
  logic        req_odd;
  logic [7:0]  req_addr;
  logic [31:0] req_data;

  logic        mac_valid;
  logic        mac_read;
  logic        mac_first;
  logic        mac_odd;
  logic [7:0]  mac_addr;
  logic [31:0] mac_data;

  logic        rd_stage_valid;
  logic        rd_stage_read;
  logic        rd_stage_first;
  logic        rd_stage_odd;
  logic [7:0]  rd_stage_addr;
  logic [31:0] rd_stage_data;

  logic        sum_valid;
  logic        sum_read;
  logic        sum_first;
  logic        sum_odd;
  logic [7:0]  sum_addr;
  logic [31:0] sum_data;
  logic [47:0] sum_word;
  logic [1:0]  sum_single;
  logic [1:0]  sum_double;

  logic        wb_valid;
  logic        wb_read;
  logic        wb_odd;
  logic [7:0]  wb_addr;
  logic [47:0] wb_sum;
  logic        wb_error;

  // SRAM requests
  logic        even_enable;
  logic        even_write;
  logic [7:0]  even_addr;
  logic        odd_enable;
  logic        odd_write;
  logic [7:0]  odd_addr;
  logic [63:0] write_data;
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;

  logic        write_now;
  logic [63:0] encoded;

  assign write_now = wb_valid && !wb_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_enable <= 1'b0;
      even_write <= 1'b0;
      odd_enable <= 1'b0;
      odd_write <= 1'b0;
    end else begin
      even_enable <= (write_now && !wb_odd) || (in_sram_read && !in_odd);
      even_write <= write_now && !wb_odd;
      odd_enable <= (write_now && wb_odd) || (in_sram_read && in_odd);
      odd_write <= write_now && wb_odd;
    end
  end

  always_ff @(posedge clk) begin
    even_addr <= (write_now && !wb_odd) ? wb_addr : in_addr;
    odd_addr <= (write_now && wb_odd) ? wb_addr : in_addr;
    write_data <= encoded;
  end

  sram_256x64 u_sram_even (
    .clk    (clk),
    .enable (even_enable),
    .write  (even_write),
    .addr   (even_addr),
    .wdata  (write_data),
    .rdata  (even_rdata)
  );

  sram_256x64 u_sram_odd (
    .clk    (clk),
    .enable (odd_enable),
    .write  (odd_write),
    .addr   (odd_addr),
    .wdata  (write_data),
    .rdata  (odd_rdata)
  );

  // Beat pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      mac_valid <= 1'b0;
      rd_stage_valid <= 1'b0;
      sum_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      req_valid <= in_valid;
      mac_valid <= req_valid;
      rd_stage_valid <= mac_valid;
      sum_valid <= rd_stage_valid;
      wb_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_read <= in_read;
    req_first <= in_first;
    req_odd <= in_odd;
    req_addr <= in_addr;
    req_data <= beat_data;

    mac_read <= req_read;
    mac_first <= req_first;
    mac_odd <= req_odd;
    mac_addr <= req_addr;
    mac_data <= req_data;

    rd_stage_read <= mac_read;
    rd_stage_first <= mac_first;
    rd_stage_odd <= mac_odd;
    rd_stage_addr <= mac_addr;
    rd_stage_data <= mac_data;
  end

  // Decode and correct in the read-data cycle
  logic [63:0] read_word;
  logic [23:0] corrected_low;
  logic [23:0] corrected_high;
  logic        single_low;
  logic        single_high;
  logic        double_low;
  logic        double_high;

  assign read_word = rd_stage_odd ? odd_rdata : even_rdata;

  secded_decode u_decode_low (
    .code   (read_word[29:0]),
    .data   (corrected_low),
    .single (single_low),
    .double (double_low)
  );

  secded_decode u_decode_high (
    .code   (read_word[59:30]),
    .data   (corrected_high),
    .single (single_high),
    .double (double_high)
  );

  always_ff @(posedge clk) begin
    sum_read <= rd_stage_read;
    sum_first <= rd_stage_first;
    sum_odd <= rd_stage_odd;
    sum_addr <= rd_stage_addr;
    sum_data <= rd_stage_read ? 32'd0 : rd_stage_data;
    sum_word <= rd_stage_first ? 48'd0 : {corrected_high, corrected_low};
    sum_single <= {single_high, single_low};
    sum_double <= {double_high, double_low};
  end

  // Add the pixel pair; the first shot writes the pixels alone
  // The first shot's zero base is taken in the read-data cycle, so that the adders start at
  // sum_word. With the select in front of them, sum_first fanned out to all 48 adder inputs and
  // the path to the write-back register missed setup by up to 2.3 ns on routed wires.
  logic [47:0] new_sum;
  logic        checked;
  logic [5:0]  gate;

  assign new_sum[23:0] = sum_word[23:0] + {8'd0, sum_data[15:0]};
  assign new_sum[47:24] = sum_word[47:24] + {8'd0, sum_data[31:16]};
  assign checked = sum_valid && !sum_first;
  assign gate = sum_addr[7:2];

  always_ff @(posedge clk) begin
    wb_read <= sum_read;
    wb_odd <= sum_odd;
    wb_addr <= sum_addr;
    wb_sum <= new_sum;
  end

  // Double-error bit per gate, set by any checked read and cleared by the first shot
  logic [63:0] gate_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_error <= 64'd0;
      wb_error <= 1'b0;
      ecc_single <= 2'd0;
      ecc_double <= 2'd0;
    end else begin
      if (sum_valid && sum_first) begin
        gate_error[gate] <= 1'b0;
      end else if (checked && (sum_double != 2'd0)) begin
        gate_error[gate] <= 1'b1;
      end
      wb_error <= gate_error[gate] || (sum_double != 2'd0);
      ecc_single <= checked ? {1'b0, sum_single[0]} + {1'b0, sum_single[1]} : 2'd0;
      ecc_double <= checked ? {1'b0, sum_double[0]} + {1'b0, sum_double[1]} : 2'd0;
    end
  end

  // Encode the sum, with the configured check-bit inversion on one gate
  logic [5:0] check_low;
  logic [5:0] check_high;
  logic       inject;

  secded_encode u_encode_low (
    .data  (wb_sum[23:0]),
    .check (check_low)
  );

  secded_encode u_encode_high (
    .data  (wb_sum[47:24]),
    .check (check_high)
  );

  assign inject = cfg.ecc_inject_en && (wb_addr[7:2] == cfg.ecc_inject_gate);
  assign encoded = {4'd0, check_high, wb_sum[47:24], check_low ^ (inject ? cfg.ecc_inject_mask : 6'd0), wb_sum[23:0]};

  // Decoded words for the background stage
  assign px_valid = wb_valid && wb_read;
  assign px_data = wb_sum;
  assign px_error = wb_error;

`ifndef SYNTHESIS
  // Slot discipline
  logic [4:0] pending_match;

  assign pending_match[0] = req_valid && !req_read && (req_odd == in_odd) && (req_addr == in_addr);
  assign pending_match[1] = mac_valid && !mac_read && (mac_odd == in_odd) && (mac_addr == in_addr);
  assign pending_match[2] = rd_stage_valid && !rd_stage_read && (rd_stage_odd == in_odd) && (rd_stage_addr == in_addr);
  assign pending_match[3] = sum_valid && !sum_read && (sum_odd == in_odd) && (sum_addr == in_addr);
  assign pending_match[4] = wb_valid && !wb_read && (wb_odd == in_odd) && (wb_addr == in_addr);

  read_after_pending_write: assert property (@(posedge clk) disable iff (!rst_n) !(in_sram_read && (pending_match != 5'd0)))
    else $error("accum_bank: read of word %0d while its write-back is pending", in_addr);

  read_in_write_slot: assert property (@(posedge clk) disable iff (!rst_n) !(in_sram_read && write_now && (in_odd == wb_odd)))
    else $error("accum_bank: read and write-back on one SRAM in one cycle");

  beat_and_read: assert property (@(posedge clk) disable iff (!rst_n) !(beat_valid && rd_valid))
    else $error("accum_bank: beat and background read in one cycle");
`endif

endmodule
