// Engine port of one class
//
// A picked job reads its high context half, and one cycle later the context
// is assembled from the read data, the slot, the tag, the deadline and the
// timebase of the pick. The port register and two skid entries hold three
// contexts, so a pick is allowed from flops alone and the engine can still
// take one job per cycle. Allocation writes of the high half wait in a
// two-entry buffer behind the issue reads, and a full buffer holds picks back.
module issue_port #(
  parameter logic [1:0] CLASS = 2'd0
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // pick from the window
  input  logic          fire,
  input  logic [6:0]    fire_slot,
  input  logic [23:0]   fire_deadline,
  input  logic [6:0]    fire_tag,
  input  logic [23:0]   timebase,
  output logic          room,

  // high half write at allocation
  input  logic          context_write_valid,
  input  logic [6:0]    context_write_slot,
  input  logic [43:0]   context_write_data,
  output logic          context_write_room,

  // high context half
  output logic          sram_enable,
  output logic          sram_write,
  output logic [6:0]    sram_address,
  output logic [63:0]   sram_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   sram_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // successor flag for the monitor
  output logic          successor_valid,
  output logic [3:0]    successor_monitor,
  output logic          successor_flag,

  // engine port
  output logic          eng_valid,
  input  logic          eng_ready,
  output logic [127:0]  eng_context
);

  // high context half and its write buffer
  logic        buffer_hit;
  logic [43:0] buffer_hit_data;
  logic        buffer_full;

  context_buffer #(
    .WIDTH (44)
  ) u_buffer (
    .clk             (clk),
    .reset           (reset),
    .read_valid      (fire),
    .read_slot       (fire_slot),
    .hit             (buffer_hit),
    .hit_data        (buffer_hit_data),
    .write_valid     (context_write_valid),
    .write_slot      (context_write_slot),
    .write_data      (context_write_data),
    .write_room      (context_write_room),
    .full            (buffer_full),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data)
  );

  // output queue: port register and two skid entries
  logic [1:0]         queue_count;
  logic [2:0][107:0]  queue_data;
  logic               read_valid;
  logic               transfer;

  assign eng_valid = queue_count != 2'd0 && !reset;
  assign eng_context = {20'd0, queue_data[0]};
  assign transfer = eng_valid && eng_ready;

  // A pick lands two edges later, so the room counts the one in flight. Picks
  // also wait while the write buffer is full, so that the buffer drains in
  // that cycle and allocation never waits for this port.
  assign room = {1'b0, queue_count} + {2'd0, read_valid} <= 3'd2 && !buffer_full;

  // read stage
  logic [6:0]   read_slot;
  logic [23:0]  read_deadline;
  logic [6:0]   read_tag;
  logic [23:0]  read_time;
  logic         read_forward;
  logic [43:0]  read_forward_data;
  logic [43:0]  read_data;
  logic [107:0] context_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fire;
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fire || read_valid || transfer || reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (fire) begin
      read_slot <= fire_slot;
      read_deadline <= fire_deadline;
      read_tag <= fire_tag;
      read_time <= timebase;
      read_forward <= buffer_hit;
      read_forward_data <= buffer_hit_data;
    end
  end

  assign read_data = read_forward ? read_forward_data : sram_read_data[43:0];

  // context: succ_count, params, issue_time, deadline, tag, slot
  assign context_word = {read_data[43:41], read_data[40:0], read_time, read_deadline, read_tag, CLASS, read_slot};

  assign successor_valid = read_valid;
  assign successor_monitor = read_tag[6:3];
  assign successor_flag = read_data[43:41] != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, read_valid} - {1'b0, transfer};
    end
  end

  always_ff @(posedge data_clk) begin
    for (int e = 0; e < 3; e++) begin
      logic [1:0] position;
      position = queue_count - {1'b0, transfer};
      if (read_valid && position == 2'(e)) begin
        queue_data[e] <= context_word;
      end else if (transfer && e < 2) begin
        queue_data[e] <= queue_data[e+1];
      end
    end
  end

  // invariants
  // The flag holds the checks off until the first reset has acted, because
  // flops start at random values. It has no load in the netlist.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
    if (checking && !reset) begin
      assert (!(read_valid && queue_count == 2'd3 && !transfer))
        else $error("engine port %0d overflow", CLASS);
    end
  end

endmodule
