// Register file of the core, reached by one access at a time from cmd_bridge. Setup
// registers are refused while RUN or BUSY is set, so a measurement never sees its
// setup change. TABLE accesses are passed to the fit engine, which owns u_tbl, and the
// access ends when it answers. Counters take one-cycle events and clear on any write.

module cfg_regs (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  acc_req,
  input  logic                  acc_write,
  input  logic [11:0]           acc_addr,
  input  logic [31:0]           acc_wdata,
  output logic                  acc_done,
  output logic [1:0]            acc_status,
  output logic [31:0]           acc_rdata,
  output popa_pkg::cfg_t        cfg,
  output logic                  abort,
  output logic                  tbl_cmd_req,
  output logic                  tbl_cmd_write,
  output logic [7:0]            tbl_cmd_addr,
  output logic [31:0]           tbl_cmd_wdata,
  input  logic                  tbl_cmd_done,
  input  logic [31:0]           tbl_cmd_rdata,
  input  logic                  ev_ecc_single,
  input  logic                  ev_ecc_double,
  input  logic                  ev_shot_error,
  input  logic                  ev_stall,
  input  logic                  ev_ref_invalid,
  input  logic                  ev_tbl_clamp,
  input  logic                  ev_fit_invalid,
  input  logic                  ev_meas_done,
  input  logic                  front_active,
  input  logic                  bg_active,
  input  logic                  fit_active,
  input  logic                  res_active,
  input  logic                  active_buffer,
  input  logic                  perf_valid,
  input  logic [31:0]           perf_cycles,
  input  logic [6:0]            perf_gates
);

  import popa_pkg::*;

  logic                    run;
  logic                    ecc_inject_en;
  logic [5:0]              shots;
  logic [6:0]              gates;
  logic [5:0]              ref_gate;
  logic [63:0]             bg_mask;
  logic [23:0]             bg_recip;
  logic [31:0]             fit_threshold;
  logic [31:0]             tbl_scale;
  logic [31:0]             tbl_offset;
  logic [5:0]              ecc_inject_mask;
  logic [5:0]              ecc_inject_gate;
  logic [63:0][7:0]        gate_len;
  logic [15:0][15:0]       dark;
  logic [15:0]             count [NUM_COUNTERS];
  logic [31:0]             fit_cycles;
  logic [6:0]              fit_gates;
  logic                    busy;
  logic                    fit_idle;
  logic                    buffer;
  logic                    table_wait;

  logic                    locked;
  logic                    table_access;
  logic                    table_start;
  logic                    table_refused;
  logic                    reg_access;
  logic                    reg_write;
  logic                    known;
  logic                    setup;
  logic                    read_only;
  logic [1:0]              reg_status;
  logic [31:0]             reg_rdata;
  logic [NUM_COUNTERS-1:0] events;
  logic [5:0]              shots_written;
  logic [6:0]              gates_written;

  // Access decode
  assign locked = run || busy;
  assign table_access = acc_addr[11:8] == 4'h1;
  assign table_start = acc_req && table_access && !table_wait;
  assign table_refused = table_start && acc_write && locked;
  assign reg_access = acc_req && !table_access;

  always_comb begin
    known = 1'b1;
    setup = 1'b0;
    read_only = 1'b0;
    reg_rdata = 32'd0;
    if (acc_addr[11:6] == 6'h01) begin
      setup = 1'b1;
      reg_rdata[7:0] = gate_len[acc_addr[5:0]];
    end else if (acc_addr[11:4] == 8'h08) begin
      setup = 1'b1;
      reg_rdata[15:0] = dark[acc_addr[3:0]];
    end else if (acc_addr[11:3] == 9'h002) begin
      reg_rdata[15:0] = count[acc_addr[2:0]];
    end else begin
      case (acc_addr)
        ADDR_CTRL: begin
          reg_rdata[CTRL_RUN] = run;
          reg_rdata[CTRL_ECC_INJECT_EN] = ecc_inject_en;
        end
        ADDR_STATUS: begin
          read_only = 1'b1;
          reg_rdata[STATUS_BUSY] = busy;
          reg_rdata[STATUS_RUN] = run;
          reg_rdata[STATUS_BUFFER] = buffer;
          reg_rdata[STATUS_FIT_IDLE] = fit_idle;
        end
        ADDR_SHOTS: begin
          setup = 1'b1;
          reg_rdata[5:0] = shots;
        end
        ADDR_GATES: begin
          setup = 1'b1;
          reg_rdata[6:0] = gates;
        end
        ADDR_REF_GATE: begin
          setup = 1'b1;
          reg_rdata[5:0] = ref_gate;
        end
        ADDR_BG_MASK_LO: begin
          setup = 1'b1;
          reg_rdata = bg_mask[31:0];
        end
        ADDR_BG_MASK_HI: begin
          setup = 1'b1;
          reg_rdata = bg_mask[63:32];
        end
        ADDR_BG_RECIP: begin
          setup = 1'b1;
          reg_rdata[23:0] = bg_recip;
        end
        ADDR_FIT_THRESHOLD: begin
          setup = 1'b1;
          reg_rdata = fit_threshold;
        end
        ADDR_TBL_SCALE: begin
          setup = 1'b1;
          reg_rdata = tbl_scale;
        end
        ADDR_TBL_OFFSET: begin
          setup = 1'b1;
          reg_rdata = tbl_offset;
        end
        ADDR_ECC_INJECT: begin
          reg_rdata[5:0] = ecc_inject_mask;
          reg_rdata[13:8] = ecc_inject_gate;
        end
        ADDR_FIT_CYCLES: begin
          read_only = 1'b1;
          reg_rdata = fit_cycles;
        end
        ADDR_FIT_GATES: begin
          read_only = 1'b1;
          reg_rdata[6:0] = fit_gates;
        end
        default: begin
          known = 1'b0;
        end
      endcase
    end
  end

  always_comb begin
    if (!known) begin
      reg_status = RESP_BAD_ADDRESS;
    end else if (acc_write && (read_only || (setup && locked))) begin
      reg_status = RESP_REFUSED;
    end else begin
      reg_status = RESP_OK;
    end
  end

  assign reg_write = reg_access && acc_write && reg_status == RESP_OK;

  // Response
  assign acc_done = reg_access || table_refused || (table_wait && tbl_cmd_done);
  assign acc_status = table_access ? (table_refused ? RESP_REFUSED : RESP_OK) : reg_status;
  assign acc_rdata = table_access ? (acc_write ? 32'd0 : tbl_cmd_rdata) : (acc_write ? 32'd0 : reg_rdata);

  // Table forwarding
  assign tbl_cmd_req = table_wait;
  assign tbl_cmd_write = acc_write;
  assign tbl_cmd_addr = acc_addr[7:0];
  assign tbl_cmd_wdata = acc_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_wait <= 1'b0;
    end else if (table_start && !table_refused) begin
      table_wait <= 1'b1;
    end else if (tbl_cmd_done) begin
      table_wait <= 1'b0;
    end
  end

  // Control and abort
  // ABORT written together with RUN wins, so RUN is left clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      ecc_inject_en <= 1'b0;
      abort <= 1'b0;
    end else begin
      abort <= 1'b0;
      if (reg_write && acc_addr == ADDR_CTRL) begin
        run <= acc_wdata[CTRL_RUN] && !acc_wdata[CTRL_ABORT];
        ecc_inject_en <= acc_wdata[CTRL_ECC_INJECT_EN];
        abort <= acc_wdata[CTRL_ABORT];
      end
    end
  end

  // Setup registers
  always_comb begin
    if (acc_wdata[5:0] == 6'd0) begin
      shots_written = 6'd1;
    end else if (acc_wdata[5:0] > 6'd32) begin
      shots_written = 6'd32;
    end else begin
      shots_written = acc_wdata[5:0];
    end

    if (acc_wdata[6:0] == 7'd0) begin
      gates_written = 7'd1;
    end else if (acc_wdata[6:0] > 7'd64) begin
      gates_written = 7'd64;
    end else begin
      gates_written = acc_wdata[6:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shots <= 6'd1;
      gates <= 7'd1;
      ref_gate <= 6'd0;
      bg_mask <= 64'd0;
      bg_recip <= 24'd0;
      fit_threshold <= 32'd0;
      tbl_scale <= 32'd0;
      tbl_offset <= 32'd0;
      ecc_inject_mask <= 6'd0;
      ecc_inject_gate <= 6'd0;
    end else if (reg_write) begin
      case (acc_addr)
        ADDR_SHOTS: shots <= shots_written;
        ADDR_GATES: gates <= gates_written;
        ADDR_REF_GATE: ref_gate <= acc_wdata[5:0];
        ADDR_BG_MASK_LO: bg_mask[31:0] <= acc_wdata;
        ADDR_BG_MASK_HI: bg_mask[63:32] <= acc_wdata;
        ADDR_BG_RECIP: bg_recip <= acc_wdata[23:0];
        ADDR_FIT_THRESHOLD: fit_threshold <= acc_wdata;
        ADDR_TBL_SCALE: tbl_scale <= acc_wdata;
        ADDR_TBL_OFFSET: tbl_offset <= acc_wdata;
        ADDR_ECC_INJECT: begin
          ecc_inject_mask <= acc_wdata[5:0];
          ecc_inject_gate <= acc_wdata[13:8];
        end
        default: begin
        end
      endcase
    end
  end

  // Gate lengths and dark levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_len <= '0;
    end else if (reg_write && acc_addr[11:6] == 6'h01) begin
      gate_len[acc_addr[5:0]] <= acc_wdata[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dark <= '0;
    end else if (reg_write && acc_addr[11:4] == 8'h08) begin
      dark[acc_addr[3:0]] <= acc_wdata[15:0];
    end
  end

  // Event counters
  // A clear and an event in the same cycle leave the counter at one, so no event is lost.
  assign events = {ev_meas_done, ev_fit_invalid, ev_tbl_clamp, ev_ref_invalid, ev_stall, ev_shot_error, ev_ecc_double, ev_ecc_single};

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[i] <= 16'd0;
      end else if (reg_write && acc_addr == ADDR_CNT_ECC_SINGLE + 12'(i)) begin
        count[i] <= {15'd0, events[i]};
      end else if (events[i] && count[i] != 16'hFFFF) begin
        count[i] <= count[i] + 16'd1;
      end
    end
  end

  // Status and performance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      fit_idle <= 1'b0;
      buffer <= 1'b0;
      fit_cycles <= 32'd0;
      fit_gates <= 7'd0;
    end else begin
      busy <= front_active || bg_active || fit_active || res_active;
      fit_idle <= !fit_active;
      buffer <= active_buffer;
      if (perf_valid) begin
        fit_cycles <= perf_cycles;
        fit_gates <= perf_gates;
      end
    end
  end

  // Configuration out
  always_comb begin
    cfg.run = run;
    cfg.ecc_inject_en = ecc_inject_en;
    cfg.ecc_inject_mask = ecc_inject_mask;
    cfg.ecc_inject_gate = ecc_inject_gate;
    cfg.shots = shots;
    cfg.gates = gates;
    cfg.ref_gate = ref_gate;
    cfg.bg_mask = bg_mask;
    cfg.bg_recip = bg_recip;
    cfg.fit_threshold = fit_threshold;
    cfg.tbl_scale = tbl_scale;
    cfg.tbl_offset = tbl_offset;
    cfg.gate_len = gate_len;
    cfg.dark = dark;
  end

endmodule
