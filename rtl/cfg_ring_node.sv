// Register ring node
//
// Every ring word crosses the node through one register. A request for this
// node is taken off the ring, handed to the core over a four-phase handshake
// and answered in the next empty slot once the core acknowledges it. Requests
// that arrive while one is in progress, or while the core is in reset, are
// answered in place.
module cfg_ring_node #(
  parameter int NODE_ID = 1
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        scan_en,
  input  logic        cfg_in_valid,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  output logic [31:0] cfg_out_data,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic [1:0]  response_status,
  input  logic [15:0] response_data,
  input  logic        core_reset
);

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_BUSY  = 2'd1;
  localparam logic [1:0] STATUS_RESET = 2'd2;

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_REQUEST,
    LINK_RELEASE,
    LINK_SETTLE
  } link_state_t;

  link_state_t link_state;
  logic        busy;
  logic        answer_ready;
  logic        job_write;
  logic [7:0]  job_address;
  logic [15:0] job_data;
  logic [1:0]  job_status;
  logic [15:0] answer_data;

  // core side synchronizers
  logic acknowledge_synced;
  logic core_in_reset;

  sync_cell u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  sync_cell u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  // word decode
  logic        word_request;
  logic        word_write;
  logic [7:0]  word_address;
  logic [15:0] word_data;

  assign word_request = cfg_in_valid && !cfg_in_data[27] && cfg_in_data[31:28] == 4'(NODE_ID);
  assign word_write   = cfg_in_data[26];
  assign word_address = cfg_in_data[23:16];
  assign word_data    = cfg_in_data[15:0];

  // job control
  // A request that has not been acknowledged when the node sees the core in
  // reset is answered with status reset at once. If it is already with the
  // core, its handshake is left to finish on its own (orphan) and its answer is
  // thrown away, because the core may not leave reset for a long time.
  logic orphan;
  logic unanswered;
  logic with_core;
  logic take;
  logic raise;
  logic acknowledged;
  logic capture;
  logic give_up;
  logic send;

  assign unanswered   = busy && !answer_ready;
  assign with_core    = link_state == LINK_REQUEST && !orphan;
  assign take         = !ring_reset && word_request && !core_in_reset && !busy;
  assign raise        = !ring_reset && !core_in_reset && link_state == LINK_IDLE && !acknowledge_synced && (take || unanswered);
  assign acknowledged = !ring_reset && link_state == LINK_REQUEST && acknowledge_synced;
  assign capture      = acknowledged && !orphan;
  assign give_up      = !ring_reset && core_in_reset && unanswered && !capture;
  assign send         = !ring_reset && !cfg_in_valid && answer_ready;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      busy         <= 1'b0;
      answer_ready <= 1'b0;
      orphan       <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (send) begin
        busy <= 1'b0;
      end

      if (capture || give_up) begin
        answer_ready <= 1'b1;
      end else if (send) begin
        answer_ready <= 1'b0;
      end

      if (give_up && with_core) begin
        orphan <= 1'b1;
      end else if (acknowledged) begin
        orphan <= 1'b0;
      end
    end
  end

  // A ring reset drops the request wherever the handshake stands, and the core
  // may still acknowledge it for up to four core cycles. SETTLE keeps the next
  // request down for one more ring cycle, so that the acknowledge sample that
  // allows it is taken after any such stale acknowledge has ended.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      link_state <= LINK_SETTLE;
      request    <= 1'b0;
    end else begin
      case (link_state)
        LINK_IDLE: begin
          if (raise) begin
            link_state <= LINK_REQUEST;
            request    <= 1'b1;
          end
        end
        LINK_REQUEST: begin
          if (acknowledge_synced) begin
            link_state <= LINK_RELEASE;
            request    <= 1'b0;
          end
        end
        LINK_RELEASE: begin
          if (!acknowledge_synced) begin
            link_state <= LINK_IDLE;
          end
        end
        LINK_SETTLE: begin
          link_state <= LINK_RELEASE;
        end
      endcase
    end
  end

  // job and request registers
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = ring_reset || take || raise || capture || give_up;

  clock_gate u_clock_gate (
    .clk         (ring_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The request registers are loaded only as the request rises, never at the
  // take, because the core may still read them for an orphaned request or for
  // a few core cycles after a ring reset has dropped one.
  //
  // The core's status may change at the capture edge, when a core reset
  // answers the request again, so it is sampled into the status flops alone.
  // The response data is captured whatever the status, and the status chooses
  // it at the send.
  always_ff @(posedge gated_clk) begin
    if (take) begin
      job_write   <= word_write;
      job_address <= word_address;
      job_data    <= word_data;
    end else if (capture) begin
      job_status  <= response_status;
      answer_data <= response_data;
    end else if (give_up) begin
      job_status <= STATUS_RESET;
    end

    if (raise && take) begin
      request_write   <= word_write;
      request_address <= word_address;
      request_data    <= word_data;
    end else if (raise) begin
      request_write   <= job_write;
      request_address <= job_address;
      request_data    <= job_data;
    end
  end

  // forwarding register
  logic        forward_valid;
  logic [31:0] forward_data;

  always_comb begin
    forward_valid = cfg_in_valid;
    forward_data  = cfg_in_data;

    if (!ring_reset && word_request) begin
      if (core_in_reset) begin
        forward_data[27]    = 1'b1;
        forward_data[25:24] = STATUS_RESET;
      end else if (busy) begin
        forward_data[27]    = 1'b1;
        forward_data[25:24] = STATUS_BUSY;
      end else begin
        forward_valid = 1'b0;
      end
    end else if (send) begin
      forward_valid = 1'b1;
      forward_data  = {4'(NODE_ID), 1'b1, job_write, job_status, job_address, job_status == STATUS_OK ? answer_data : job_data};
    end
  end

  // Never reset or gate this register, so that words keep moving through a
  // node in reset.
  always_ff @(posedge ring_clk) begin
    cfg_out_valid <= forward_valid;
    cfg_out_data  <= forward_data;
  end

endmodule
