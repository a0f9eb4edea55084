// Ring reads and slot allocation
//
// Lane 0 serves rings 0 to 3 (FFT and channel estimation) and lane 1 rings 4
// to 7 (MIMO detection and LDPC). Each cycle a lane picks one of its rings in
// rotating order, alternating its two classes, among those whose head slot is
// free and whose class has context room, and reads the head into the lane's
// two-entry buffer. Each lane allocates one job per cycle from its buffer. The
// lanes share the successor list queues and the record room. When only one of
// them can go there, the lane that lost the last such turn goes first.
module ring_manager (
  input  logic                   clk,
  input  logic                   reset,

  // ring write from the ingress
  input  logic                   ring_write_valid,
  input  logic [2:0]             ring_write_ring,
  input  logic [7:0]             ring_write_address,
  input  logic [127:0]           ring_write_data,
  input  logic [7:0][8:0]        write_pointer,
  output logic [7:0][8:0]        read_pointer,

  // ring memories
  output logic [7:0]             ring_enable,
  output logic [7:0]             ring_write,
  output logic [7:0][7:0]        ring_address,
  output logic [127:0]           ring_data,
  input  logic [7:0][127:0]      ring_read_data,

  input  logic [511:0]           slot_free,

  // room downstream
  input  logic                   record_room,
  input  logic                   record_room_pair,
  input  logic                   error_room,
  input  logic                   error_room_pair,
  input  logic [3:0]             low_room,
  input  logic [3:0]             high_room,
  input  logic [1:0]             list_room,
  input  logic [1:0]             list_room_pair,

  // allocation, one port per lane
  output logic [1:0]             alloc_valid,
  output logic [1:0][8:0]        alloc_slot,
  output logic [1:0][2:0]        alloc_pred_count,
  output logic [1:0][23:0]       alloc_deadline,
  output logic [1:0][43:0]       alloc_high,
  output logic [1:0]             list_write_valid,
  output logic [1:0][56:0]       list_write_word
);

  // lane state
  logic [1:0][1:0]        ring_pointer;
  logic [1:0][3:0]        pick;
  logic [1:0]             pick_valid;
  logic [1:0][1:0]        pick_ring;
  logic [1:0][1:0]        pick_position;
  logic [1:0]             read_room;
  logic [1:0]             data_valid;
  logic [1:0][7:0]        data_slot;
  logic [1:0][1:0]        buffer_count;
  logic [1:0][1:0][127:0] buffer_descriptor;
  logic [1:0][1:0][7:0]   buffer_slot;
  logic [1:0]             allocate;

  // pick
  for (genvar lane = 0; lane < 2; lane++) begin : g_pick
    logic [3:0] eligible;

    // The buffer takes a read two edges after the pick, so the room counts
    // the read in flight and the allocation of this cycle.
    assign read_room[lane] = {1'b0, buffer_count[lane]} + {2'd0, data_valid[lane]} - {2'd0, allocate[lane]} <= 3'd1;

    // A ring qualifies only while its class can take a context write, so
    // that a lane does not load its buffer behind a class that is busy.
    always_comb begin
      for (int r = 0; r < 4; r++) begin
        logic [2:0] ring;
        logic [1:0] class_index;
        ring = {1'(lane), 2'(r)};
        class_index = ring[2:1];
        eligible[r] = write_pointer[ring] != read_pointer[ring]
                   && slot_free[{ring, read_pointer[ring][5:0]}]
                   && !(ring_write_valid && ring_write_ring == ring)
                   && low_room[class_index]
                   && high_room[class_index]
                   && read_room[lane];
      end
    end

    // Positions 0 to 3 visit the lane's rings 0, 2, 1 and 3, so the two
    // classes take turns.
    always_comb begin
      logic done;
      pick[lane] = '0;
      pick_ring[lane] = 2'd0;
      pick_position[lane] = 2'd0;
      done = 1'b0;
      for (int k = 0; k < 4; k++) begin
        logic [1:0] position;
        logic [1:0] r;
        position = ring_pointer[lane] + 2'(k);
        r = {position[0], position[1]};
        if (!done && eligible[r]) begin
          pick[lane][r] = 1'b1;
          pick_ring[lane] = r;
          pick_position[lane] = position;
          done = 1'b1;
        end
      end
    end

    assign pick_valid[lane] = |pick[lane];
  end

  // ring ports, the write first
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      logic writing;
      writing = ring_write_valid && ring_write_ring == 3'(r);
      ring_enable[r] = writing || pick[r / 4][r % 4];
      ring_write[r] = writing;
      ring_address[r] = writing ? ring_write_address : read_pointer[r][7:0];
    end
  end

  assign ring_data = ring_write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      ring_pointer <= '0;
      data_valid <= '0;
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (pick[r / 4][r % 4]) begin
          read_pointer[r] <= read_pointer[r] + 9'd1;
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (pick_valid[lane]) begin
          ring_pointer[lane] <= pick_position[lane] + 2'd1;
        end
      end
      data_valid <= pick_valid;
    end
  end

  // The lane's slot leaves out slot[8], which is the lane number.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      data_slot[lane] <= {pick_ring[lane], read_pointer[{1'(lane), pick_ring[lane]}][5:0]};
    end
  end

  // descriptor buffers
  logic [1:0][127:0] read_descriptor;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      read_descriptor[lane] = ring_read_data[{1'(lane), data_slot[lane][7:6]}];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        buffer_count[lane] <= buffer_count[lane] + {1'b0, data_valid[lane]} - {1'b0, allocate[lane]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (allocate[lane]) begin
        buffer_descriptor[lane][0] <= buffer_descriptor[lane][1];
        buffer_slot[lane][0] <= buffer_slot[lane][1];
      end
      if (data_valid[lane]) begin
        if (buffer_count[lane] == 2'd0 || (buffer_count[lane] == 2'd1 && allocate[lane])) begin
          buffer_descriptor[lane][0] <= read_descriptor[lane];
          buffer_slot[lane][0] <= data_slot[lane];
        end else begin
          buffer_descriptor[lane][1] <= read_descriptor[lane];
          buffer_slot[lane][1] <= data_slot[lane];
        end
      end
    end
  end

  // allocation from the buffer heads
  // the ring field is implied by the slot
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][127:0] head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][1:0]   head_class;
  logic [1:0][2:0]   successor_count;
  logic [1:0]        head_valid;
  logic [1:0]        own_room;
  logic [1:0]        has_list;
  logic              same_bank;

  for (genvar lane = 0; lane < 2; lane++) begin : g_head
    assign head[lane] = buffer_descriptor[lane][0];
    assign head_class[lane] = {1'(lane), buffer_slot[lane][0][7]};
    assign successor_count[lane] = head[lane][8:6] == 3'd7 ? 3'd6 : head[lane][8:6];
    assign head_valid[lane] = buffer_count[lane] != 2'd0;
    assign own_room[lane] = low_room[head_class[lane]] && high_room[head_class[lane]];
    assign has_list[lane] = successor_count[lane] != 3'd0;

    assign alloc_valid[lane] = allocate[lane];
    assign alloc_slot[lane] = {1'(lane), buffer_slot[lane][0]};
    assign alloc_pred_count[lane] = head[lane][5:3];
    assign alloc_deadline[lane] = head[lane][86:63];
    assign alloc_high[lane] = {successor_count[lane], head[lane][127:87]};
    assign list_write_valid[lane] = allocate[lane] && has_list[lane];
    assign list_write_word[lane] = {successor_count[lane], head[lane][62:9]};
  end

  // The lane that goes first on the shared room needs room for one record and
  // one list write. The other lane then needs room for two records, and for
  // two list writes when both go to one bank.
  logic       lane1_first;
  logic [1:0] ready;
  logic [1:0] alone;
  logic [1:0] shared;
  logic [1:0] first_goes;
  logic [1:0] lost;

  assign same_bank = has_list[0] && has_list[1] && buffer_slot[0][0][0] == buffer_slot[1][0][0];

  for (genvar lane = 0; lane < 2; lane++) begin : g_room
    logic bank;

    assign bank = buffer_slot[lane][0][0];
    assign ready[lane] = head_valid[lane] && own_room[lane];
    assign alone[lane] = record_room
                      && error_room
                      && (!has_list[lane] || list_room[bank]);
    assign shared[lane] = record_room_pair
                       && error_room_pair
                       && (!has_list[lane] || (same_bank ? list_room_pair[bank] : list_room[bank]));
    assign first_goes[lane] = ready[lane] && alone[lane];
    assign lost[lane] = first_goes[lane] && !allocate[lane];
  end

  assign allocate[0] = ready[0] && (lane1_first && first_goes[1] ? shared[0] : alone[0]);
  assign allocate[1] = ready[1] && (!lane1_first && first_goes[0] ? shared[1] : alone[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      lane1_first <= 1'b0;
    end else if (lost[1]) begin
      lane1_first <= 1'b1;
    end else if (lost[0]) begin
      lane1_first <= 1'b0;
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
    for (int lane = 0; lane < 2; lane++) begin
      if (checking && !reset && data_valid[lane]) begin
        assert (read_descriptor[lane][2:0] == {1'(lane), data_slot[lane][7:6]})
          else $error("descriptor of ring %0d read from ring %0d", read_descriptor[lane][2:0], {1'(lane), data_slot[lane][7:6]});
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (checking && !reset && allocate[lane]) begin
        assert (head[lane][2:0] == alloc_slot[lane][8:6])
          else $error("lane %0d allocates slot %0d to a descriptor of ring %0d", lane, alloc_slot[lane], head[lane][2:0]);
      end
    end
    if (checking && !reset && allocate[0] && allocate[1]) begin
      assert (head[0][2:1] != head[1][2:1])
        else $error("both lanes allocate class %0d", head[0][2:1]);
    end
  end

endmodule
