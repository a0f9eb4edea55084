// Ring reads and slot allocation
//
// Each cycle we pick, in rotating order, one ring whose head descriptor has a
// free slot and read it. The order visits the classes in turn (rings 0, 2, 4,
// 6, 1, 3, 5, 7), so that allocations of one class rarely come back to back. The descriptor lands in a two-entry buffer, and from
// there one allocation per cycle loads the scoreboard and hands the context
// halves and the successor list to their write buffers. The ingress write
// has the ring port first, so a ring written in this cycle is not picked.
module ring_manager (
  input  logic               clk,
  input  logic               reset,

  // ring write from the ingress
  input  logic               ring_write_valid,
  input  logic [2:0]         ring_write_ring,
  input  logic [7:0]         ring_write_address,
  input  logic [127:0]       ring_write_data,
  input  logic [7:0][8:0]    write_pointer,
  output logic [7:0][8:0]    read_pointer,

  // ring memories
  output logic [7:0]         ring_enable,
  output logic [7:0]         ring_write,
  output logic [7:0][7:0]    ring_address,
  output logic [127:0]       ring_data,
  input  logic [7:0][127:0]  ring_read_data,

  input  logic [511:0]       slot_free,

  // room downstream
  input  logic               record_room,
  input  logic               error_room,
  input  logic [3:0]         low_room,
  input  logic [3:0]         high_room,
  input  logic [1:0]         list_room,

  // allocation
  output logic               alloc_valid,
  output logic [8:0]         alloc_slot,
  output logic [2:0]         alloc_pred_count,
  output logic [23:0]        alloc_deadline,
  output logic [43:0]        alloc_high,
  output logic               list_write_valid,
  output logic [56:0]        list_write_word
);

  // pick
  logic [7:0] head_free;
  logic [7:0] eligible;
  logic [7:0] pick;
  logic [2:0] pick_ring;
  logic       pick_valid;
  logic [2:0] ring_pointer;
  logic       read_room;

  logic       data_valid;
  logic [8:0] data_slot;

  logic [1:0] buffer_count;
  logic       allocate;

  // The buffer takes a read two edges after the pick, so the room counts the
  // read in flight and the allocation of this cycle.
  assign read_room = {1'b0, buffer_count} + {2'd0, data_valid} - {2'd0, allocate} <= 3'd1;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      head_free[r] = slot_free[{3'(r), read_pointer[r][5:0]}];
      eligible[r] = write_pointer[r] != read_pointer[r]
                 && head_free[r]
                 && !(ring_write_valid && ring_write_ring == 3'(r))
                 && read_room;
    end
  end

  logic [2:0] pick_position;

  always_comb begin
    logic done;
    pick = '0;
    pick_ring = 3'd0;
    pick_position = 3'd0;
    done = 1'b0;
    for (int k = 0; k < 8; k++) begin
      logic [2:0] position;
      logic [2:0] r;
      position = ring_pointer + 3'(k);
      r = {position[1:0], position[2]};
      if (!done && eligible[r]) begin
        pick[r] = 1'b1;
        pick_ring = r;
        pick_position = position;
        done = 1'b1;
      end
    end
  end

  assign pick_valid = |pick;

  // ring ports, the write first
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      logic writing;
      writing = ring_write_valid && ring_write_ring == 3'(r);
      ring_enable[r] = writing || pick[r];
      ring_write[r] = writing;
      ring_address[r] = writing ? ring_write_address : read_pointer[r][7:0];
    end
  end

  assign ring_data = ring_write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      ring_pointer <= 3'd0;
      data_valid <= 1'b0;
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (pick[r]) begin
          read_pointer[r] <= read_pointer[r] + 9'd1;
        end
      end
      if (pick_valid) begin
        ring_pointer <= pick_position + 3'd1;
      end
      data_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_slot <= {pick_ring, read_pointer[pick_ring][5:0]};
  end

  // descriptor buffer
  logic [1:0][127:0] buffer_descriptor;
  logic [1:0][8:0]   buffer_slot;
  logic [127:0]      read_descriptor;

  assign read_descriptor = ring_read_data[data_slot[8:6]];

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= buffer_count + {1'b0, data_valid} - {1'b0, allocate};
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      buffer_descriptor[0] <= buffer_descriptor[1];
      buffer_slot[0] <= buffer_slot[1];
    end
    if (data_valid) begin
      if (buffer_count == 2'd0 || (buffer_count == 2'd1 && allocate)) begin
        buffer_descriptor[0] <= read_descriptor;
        buffer_slot[0] <= data_slot;
      end else begin
        buffer_slot[1] <= data_slot;
        buffer_descriptor[1] <= read_descriptor;
      end
    end
  end

  // allocation from the buffer head
  // the ring field is implied by the slot
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   head_class;
  logic [2:0]   successor_count;

  assign head = buffer_descriptor[0];
  assign head_class = buffer_slot[0][8:7];
  assign successor_count = head[8:6] == 3'd7 ? 3'd6 : head[8:6];

  assign allocate = buffer_count != 2'd0
                 && record_room
                 && error_room
                 && low_room[head_class]
                 && high_room[head_class]
                 && (successor_count == 3'd0 || list_room[buffer_slot[0][0]]);

  assign alloc_valid = allocate;
  assign alloc_slot = buffer_slot[0];
  assign alloc_pred_count = head[5:3];
  assign alloc_deadline = head[86:63];
  assign alloc_high = {successor_count, head[127:87]};
  assign list_write_valid = allocate && successor_count != 3'd0;
  assign list_write_word = {successor_count, head[62:9]};

  // invariants
  // The flag holds the checks off until the first reset has acted, because
  // flops start at random values. It has no load in the netlist.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
    if (checking && !reset && data_valid) begin
      assert (read_descriptor[2:0] == data_slot[8:6])
        else $error("descriptor of ring %0d read from ring %0d", read_descriptor[2:0], data_slot[8:6]);
    end
  end

endmodule
