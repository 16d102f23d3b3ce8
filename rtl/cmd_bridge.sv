// Carries one register access from cmd_clk to clk and its response back by a
// four-phase request and acknowledge. The command side holds the request and raises
// req. The core side copies the request once it sees req high, runs it, and raises
// ack with the response held beside it. Only req, ack and core_ready cross through
// synchronizers, and the held words are sampled only while those levels keep them still.

module cmd_bridge (
  input  logic        cmd_clk,
  input  logic        cmd_rst_n,
  input  logic        link_start,
  input  logic        link_write,
  input  logic [11:0] link_addr,
  input  logic [31:0] link_wdata,
  output logic        link_done,
  output logic [1:0]  link_status,
  output logic [31:0] link_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        acc_req,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [1:0]  acc_status,
  input  logic [31:0] acc_rdata
);

  import popa_pkg::*;

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_PENDING,
    LINK_WAIT_ACK,
    LINK_RELEASE
  } link_state_t;

  link_state_t link_state;
  logic        req;
  logic        answered;
  logic        ack_sync;
  logic        ready_sync;
  logic        capture;
  logic        fail;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;

  logic        req_sync;
  logic        ack;
  logic        core_ready;
  logic        dropped;
  logic [4:0]  guard;
  logic        accept;
  logic [1:0]  core_status;
  logic [31:0] core_rdata;

  // Synchronizers
  // These have no reset, so each side sees the other's true level at once after its
  // own reset, and a command reset never takes a stale ack for a fresh one.
  sync_cell u_ack_sync (
    .clk   (cmd_clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  sync_cell u_ready_sync (
    .clk   (cmd_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_sync)
  );

  sync_cell u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  // Command side request holding
  always_ff @(posedge cmd_clk) begin
    if (link_start) begin
      held_write <= link_write;
      held_addr <= link_addr;
      held_wdata <= link_wdata;
    end
  end

  // Command side handshake
  // An ack seen after the request was dropped still belongs to it, because the core
  // side raises ack only for a request it accepted while ready.
  assign capture = ack_sync && (link_state == LINK_WAIT_ACK || (link_state == LINK_RELEASE && !answered));
  assign fail = !ack_sync && ((link_state == LINK_PENDING && !ready_sync) || (link_state == LINK_RELEASE && !answered));

  always_ff @(posedge cmd_clk or negedge cmd_rst_n) begin
    if (!cmd_rst_n) begin
      link_state <= LINK_IDLE;
      req <= 1'b0;
      answered <= 1'b0;
      link_done <= 1'b0;
    end else begin
      link_done <= 1'b0;
      case (link_state)
        LINK_IDLE: begin
          if (link_start) begin
            link_state <= LINK_PENDING;
          end
        end
        LINK_PENDING: begin
          if (!ack_sync && ready_sync) begin
            req <= 1'b1;
            answered <= 1'b0;
            link_state <= LINK_WAIT_ACK;
          end else if (fail) begin
            link_done <= 1'b1;
            link_state <= LINK_IDLE;
          end
        end
        LINK_WAIT_ACK: begin
          if (ack_sync) begin
            req <= 1'b0;
            answered <= 1'b1;
            link_state <= LINK_RELEASE;
          end else if (!ready_sync) begin
            req <= 1'b0;
            link_state <= LINK_RELEASE;
          end
        end
        default: begin
          if (capture) begin
            answered <= 1'b1;
          end else if (!ack_sync) begin
            link_done <= 1'b1;
            link_state <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  // Command side response holding
  always_ff @(posedge cmd_clk) begin
    if (capture) begin
      link_status <= core_status;
      link_rdata <= core_rdata;
    end else if (fail) begin
      link_status <= RESP_CORE_IN_RESET;
    end
  end

  // Core side handshake
  // After a core reset core_ready stays low for 31 cycles and then until req is seen
  // low. The guard (232 ns) outlasts the command side's round trip through both
  // synchronizers (about 100 ns), so a request raised while the reset was still on
  // its way is always dropped and never carried out after the reset.
  assign accept = core_ready && req_sync && !acc_req && !ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard <= 5'd0;
      core_ready <= 1'b0;
      acc_req <= 1'b0;
      ack <= 1'b0;
      dropped <= 1'b0;
    end else begin
      if (guard != 5'd31) begin
        guard <= guard + 5'd1;
      end

      if (guard == 5'd31 && !req_sync) begin
        core_ready <= 1'b1;
      end

      if (accept) begin
        acc_req <= 1'b1;
        dropped <= 1'b0;
      end

      // A request dropped by a command reset is finished without ack, so that a
      // new request raised meanwhile is not answered with the old response.
      if (acc_req && !req_sync) begin
        dropped <= 1'b1;
      end

      if (acc_req && acc_done) begin
        acc_req <= 1'b0;
        ack <= req_sync && !dropped;
      end

      if (ack && !req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Core side request copy
  always_ff @(posedge clk) begin
    if (accept) begin
      acc_write <= held_write;
      acc_addr <= held_addr;
      acc_wdata <= held_wdata;
    end
  end

  // Core side response holding
  always_ff @(posedge clk) begin
    if (acc_req && acc_done) begin
      core_status <= acc_status;
      core_rdata <= acc_rdata;
    end
  end

endmodule
