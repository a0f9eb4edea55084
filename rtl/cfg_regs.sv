// Configuration and status registers
//
// The ring node's request is synchronized into the core clock. When it rises,
// the held write, address and data are captured, the access is made in the
// next cycle and acknowledge stays high with the response until the request
// falls again.
module cfg_regs #(
  parameter int READY_DEPTH = 8
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            request,
  input  logic            request_write,
  input  logic [7:0]      request_address,
  input  logic [15:0]     request_data,
  output logic            acknowledge,
  output logic [1:0]      response_status,
  output logic [15:0]     response_data,
  output logic [3:0]      issue_enable,
  output logic            abort_enable,
  input  logic [2:0]      release_error_events,
  input  logic [1:0]      completion_error_events,
  input  logic [1:0]      drop_events,
  input  logic [1:0]      late_events,
  input  logic [1:0]      done_events,
  input  logic [2:0]      issue_events,
  input  logic [9:0]      cq_level,
  input  logic [15:0]     monitors_busy,
  input  logic [7:0][8:0] ring_level,
  input  logic [3:0][4:0] window_level
);

  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_RESET       = 2'd2;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd3;

  localparam logic [15:0] BLOCK_ID = 16'h4E53;

  localparam logic [7:0] ADDRESS_ID                = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL           = 8'h01;
  localparam logic [7:0] ADDRESS_DEPTH             = 8'h02;
  localparam logic [7:0] ADDRESS_SCRATCH           = 8'h03;
  localparam logic [7:0] ADDRESS_RELEASE_ERRORS    = 8'h04;
  localparam logic [7:0] ADDRESS_COMPLETION_ERRORS = 8'h05;
  localparam logic [7:0] ADDRESS_DROPS             = 8'h06;
  localparam logic [7:0] ADDRESS_LATES             = 8'h07;
  localparam logic [7:0] ADDRESS_ISSUED            = 8'h08;
  localparam logic [7:0] ADDRESS_DONE              = 8'h09;
  localparam logic [7:0] ADDRESS_CQ_LEVEL          = 8'h0A;
  localparam logic [7:0] ADDRESS_MONITORS          = 8'h0B;
  localparam logic [7:0] ADDRESS_RING_LEVEL        = 8'h10;
  localparam logic [7:0] ADDRESS_WINDOW_LEVEL      = 8'h18;

  localparam int COUNTERS = 6;

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_ACCESS,
    HANDSHAKE_ACKNOWLEDGE
  } handshake_state_t;

  handshake_state_t handshake_state;

  // request synchronizer
  logic request_synced;
  logic request_was_low;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // A request that is already high when the reset ends may have been served
  // before the reset. It is answered with status reset and no access, to avoid
  // making it twice.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_was_low <= 1'b0;
    end else if (!request_synced) begin
      request_was_low <= 1'b1;
    end
  end

  // request capture
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_data;

  always_ff @(posedge clk) begin
    if (handshake_state == HANDSHAKE_IDLE && request_synced) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  // register decode
  logic [COUNTERS-1:0][15:0] counter;
  logic [15:0]               scratch;
  logic [15:0]               read_value;
  logic                      mapped;
  logic                      writable;

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    writable   = 1'b0;

    if (access_address[7:3] == ADDRESS_RING_LEVEL[7:3]) begin
      read_value = 16'(ring_level[access_address[2:0]]);
    end else if (access_address[7:2] == ADDRESS_WINDOW_LEVEL[7:2]) begin
      read_value = 16'(window_level[access_address[1:0]]);
    end else begin
      unique case (access_address)
        ADDRESS_ID: begin
          read_value = BLOCK_ID;
        end
        ADDRESS_CONTROL: begin
          read_value = {11'd0, abort_enable, issue_enable};
          writable   = 1'b1;
        end
        ADDRESS_DEPTH: begin
          read_value = 16'(READY_DEPTH);
        end
        ADDRESS_SCRATCH: begin
          read_value = scratch;
          writable   = 1'b1;
        end
        ADDRESS_RELEASE_ERRORS: begin
          read_value = counter[0];
          writable   = 1'b1;
        end
        ADDRESS_COMPLETION_ERRORS: begin
          read_value = counter[1];
          writable   = 1'b1;
        end
        ADDRESS_DROPS: begin
          read_value = counter[2];
          writable   = 1'b1;
        end
        ADDRESS_LATES: begin
          read_value = counter[3];
          writable   = 1'b1;
        end
        ADDRESS_ISSUED: begin
          read_value = counter[4];
          writable   = 1'b1;
        end
        ADDRESS_DONE: begin
          read_value = counter[5];
          writable   = 1'b1;
        end
        ADDRESS_CQ_LEVEL: begin
          read_value = 16'(cq_level);
        end
        ADDRESS_MONITORS: begin
          read_value = monitors_busy;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
  end

  // access
  logic access;
  logic access_ok;
  logic write_done;

  assign access     = handshake_state == HANDSHAKE_ACCESS;
  assign access_ok  = mapped && (writable || !access_write);
  assign write_done = access && access_write && access_ok;

  // handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      handshake_state <= HANDSHAKE_IDLE;
      acknowledge     <= 1'b0;
    end else begin
      unique case (handshake_state)
        HANDSHAKE_IDLE: begin
          if (request_synced && request_was_low) begin
            handshake_state <= HANDSHAKE_ACCESS;
          end else if (request_synced) begin
            handshake_state <= HANDSHAKE_ACKNOWLEDGE;
            acknowledge     <= 1'b1;
          end
        end
        HANDSHAKE_ACCESS: begin
          handshake_state <= HANDSHAKE_ACKNOWLEDGE;
          acknowledge     <= 1'b1;
        end
        HANDSHAKE_ACKNOWLEDGE: begin
          if (!request_synced) begin
            handshake_state <= HANDSHAKE_IDLE;
            acknowledge     <= 1'b0;
          end
        end
        default: begin
          handshake_state <= HANDSHAKE_IDLE;
          acknowledge     <= 1'b0;
        end
      endcase
    end
  end

  // The response registers have no reset and change only when a request is
  // answered, because the ring node may still sample them under an acknowledge
  // that it synchronized before a core reset. The answer without access
  // changes one status bit and no data bit for the same reason.
  always_ff @(posedge clk) begin
    if (!reset && access) begin
      response_status <= access_ok ? STATUS_OK : STATUS_BAD_ADDRESS;
      response_data   <= access_write ? access_data : read_value;
    end else if (!reset && handshake_state == HANDSHAKE_IDLE && request_synced && !request_was_low) begin
      response_status <= STATUS_RESET;
    end
  end

  // control and scratch
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_enable <= 4'hF;
      abort_enable <= 1'b1;
      scratch      <= '0;
    end else if (write_done && access_address == ADDRESS_CONTROL) begin
      issue_enable <= access_data[3:0];
      abort_enable <= access_data[4];
    end else if (write_done && access_address == ADDRESS_SCRATCH) begin
      scratch <= access_data;
    end
  end

  // event counters
  logic [COUNTERS-1:0][2:0] counter_events;

  assign counter_events[0] = release_error_events;
  assign counter_events[1] = {1'b0, completion_error_events};
  assign counter_events[2] = {1'b0, drop_events};
  assign counter_events[3] = {1'b0, late_events};
  assign counter_events[4] = issue_events;
  assign counter_events[5] = {1'b0, done_events};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic clear;

    assign clear = write_done && access_address == ADDRESS_RELEASE_ERRORS + 8'(i);

    always_ff @(posedge clk) begin
      if (reset || clear) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter[i] + 16'(counter_events[i]);
      end
    end
  end

endmodule
