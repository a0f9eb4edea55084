// Completion record queue
//
// Records of one cycle (the two event records first, then the release errors
// and the count errors of the two allocation lanes) enter a 24-entry staging
// buffer in that order. From there they move two per cycle into a six-entry
// head buffer while the banks are empty, and otherwise go to the banks three to
// a word, so that a stored record costs a third of a write and a third of a
// read. The head buffer feeds the port, and the sequence number and time are
// added as a record reaches the port. Every record is promised before the work
// that makes it starts, and the promises limit what the block takes on to 513
// records.
module completion_queue (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [23:0]       timebase,

  // records
  input  logic [1:0]        event_valid,
  input  logic [1:0][2:0]   event_kind,
  input  logic [1:0][8:0]   event_slot,
  input  logic [1:0][6:0]   event_tag,
  input  logic [1:0]        release_error_valid,
  input  logic [1:0][8:0]   release_error_slot,
  input  logic [1:0][8:0]   release_error_source,
  input  logic [1:0]        count_error_valid,
  input  logic [1:0][8:0]   count_error_slot,
  output logic              record_room,
  output logic              record_room_pair,

  // work that can bring records
  input  logic [3:0]        cpl_valid,
  input  logic [3:0]        cpl_ready,
  input  logic              abort_start,
  input  logic [1:0]        release_start,
  input  logic [1:0]        release_valid,
  input  logic [1:0]        alloc_start,
  output logic [3:0]        cpl_room,
  output logic              error_room,
  output logic              error_room_pair,
  output logic              record_margin,

  // memory banks
  output logic [1:0]        bank_enable,
  output logic [1:0]        bank_write,
  output logic [1:0][7:0]   bank_address,
  output logic [1:0][63:0]  bank_write_data,
  input  logic [1:0][63:0]  bank_read_data,

  // output port
  output logic              cq_valid,
  input  logic              cq_ready,
  output logic [63:0]       cq_data,

  // status
  output logic [9:0]        level,
  output logic [2:0]        release_error_events,
  output logic [1:0]        completion_error_events,
  output logic [1:0]        drop_events,
  output logic [1:0]        late_events,
  output logic [1:0]        done_events
);

  localparam int STAGE_DEPTH = 24;

  // A cycle can push six records: two events and two count errors from work
  // started one cycle earlier, and two release errors from two cycles
  // earlier. After the last cycle with room, the work already started brings
  // at most 6 + 4 + 2 records, plus one count error per allocation of that
  // cycle. One allocation therefore needs 13 entries free and two need 14.
  localparam int STAGE_LIMIT = STAGE_DEPTH - 13;
  localparam int STAGE_LIMIT_PAIR = STAGE_DEPTH - 14;

  localparam int HEAD_DEPTH = 6;
  localparam int CAPACITY = 513;

  // Aborts, releases and allocations go on only while this many records are
  // free, which covers one cycle of every source: four completions, an
  // abort, two releases and one allocation, or two with the pair margin.
  localparam int ERROR_MARGIN = 8;
  localparam int ERROR_MARGIN_PAIR = 9;

  // Completions free their monitors at acceptance only while this many records
  // are free, so that the queue cannot fill before they are processed.
  localparam int RECORD_MARGIN = 64;

  localparam logic [2:0] KIND_DONE          = 3'd0;
  localparam logic [2:0] KIND_DROP          = 3'd1;
  localparam logic [2:0] KIND_LATE          = 3'd2;
  localparam logic [2:0] KIND_RELEASE_ERROR = 3'd3;
  localparam logic [2:0] KIND_ERROR         = 3'd4;
  localparam logic [2:0] KIND_COUNT_ERROR   = 3'd5;

  // Incoming records in order. A record has a tag or a source but never both,
  // so a stored record keeps one 9-bit field for either.
  logic [5:0]        incoming_valid;
  logic [5:0][20:0]  incoming_record;

  assign incoming_valid = {count_error_valid, release_error_valid, event_valid};
  assign incoming_record[0] = {2'd0, event_tag[0], event_slot[0], event_kind[0]};
  assign incoming_record[1] = {2'd0, event_tag[1], event_slot[1], event_kind[1]};
  assign incoming_record[2] = {release_error_source[0], release_error_slot[0], KIND_RELEASE_ERROR};
  assign incoming_record[3] = {release_error_source[1], release_error_slot[1], KIND_RELEASE_ERROR};
  assign incoming_record[4] = {9'd0, count_error_slot[0], KIND_COUNT_ERROR};
  assign incoming_record[5] = {9'd0, count_error_slot[1], KIND_COUNT_ERROR};

  // record fields: source, tag, slot, kind
  function automatic logic [27:0] expand(input logic [20:0] record);
    logic [8:0] source;
    logic [6:0] tag;
    source = record[2:0] == KIND_RELEASE_ERROR ? record[20:12] : 9'd0;
    tag = record[2:0] == KIND_RELEASE_ERROR ? 7'd0 : record[18:12];
    return {source, tag, record[11:0]};
  endfunction

  logic [5:0][4:0] offset;
  logic [2:0]      push_count;

  always_comb begin
    logic [4:0] running;
    running = 5'd0;
    for (int k = 0; k < 6; k++) begin
      offset[k] = running;
      running = running + {4'd0, incoming_valid[k]};
    end
    push_count = running[2:0];
  end

  // staging buffer
  function automatic logic [4:0] wrap(input logic [4:0] index);
    return index >= 5'(STAGE_DEPTH) ? index - 5'(STAGE_DEPTH) : index;
  endfunction

  function automatic logic [20:0] stage_entry(input logic [STAGE_DEPTH-1:0][20:0] entries,
                                               input logic [4:0] index);
    logic [20:0] entry;
    entry = '0;
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      if (index == 5'(e)) begin
        entry = entries[e];
      end
    end
    return entry;
  endfunction

  logic [STAGE_DEPTH-1:0][20:0] stage;
  logic [4:0]                   stage_write;
  logic [4:0]                   stage_read;
  logic [4:0]                   stage_count;
  logic [2:0][20:0]             stage_oldest;

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (|incoming_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int k = 0; k < 6; k++) begin
      if (incoming_valid[k]) begin
        stage[wrap(stage_write + offset[k])] <= incoming_record[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      stage_oldest[k] = stage_entry(stage, wrap(stage_read + 5'(k)));
    end
  end

  // head buffer and banks
  logic [HEAD_DEPTH-1:0][20:0] head;
  logic [2:0]                  head_count;
  logic [2:0]                  head_space;
  logic [8:0]                  memory_words;
  logic [8:0]                  write_word;
  logic [8:0]                  read_word;
  logic                        read_in_flight;
  logic                        read_bank;
  logic                        memory_mode;
  logic                        memory_read;
  logic                        memory_write;
  logic [1:0]                  bank_read;
  logic [1:0]                  move_count;
  logic [2:0]                  pop_count;
  logic                        transfer;

  assign transfer = cq_valid && cq_ready;
  assign head_space = 3'(HEAD_DEPTH) - head_count;
  assign memory_mode = memory_words != 9'd0 || read_in_flight;

  // A word read lands in the head one edge later, so a read needs three free
  // entries beyond the one in flight.
  assign memory_read = memory_words != 9'd0 && !read_in_flight && head_count <= 3'(HEAD_DEPTH - 3);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = memory_read && read_word[0] == b[0];
    end
  end

  // Staged records spill into the banks only when the head cannot take two
  // of them, so a short burst never pays the bank round trip.
  assign memory_write = stage_count >= 5'd3
                     && (memory_mode || head_space < 3'd2)
                     && !bank_read[write_word[0]];

  always_comb begin
    move_count = 2'd0;
    if (!memory_mode && !memory_write) begin
      if (stage_count >= 5'd2 && head_space >= 3'd2) begin
        move_count = 2'd2;
      end else if (stage_count != 5'd0 && head_space != 3'd0) begin
        move_count = 2'd1;
      end
    end
    pop_count = memory_write ? 3'd3 : {1'b0, move_count};
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic write_here;
      write_here = memory_write && write_word[0] == b[0];
      bank_enable[b] = bank_read[b] || write_here;
      bank_write[b] = write_here;
      bank_address[b] = write_here ? write_word[8:1] : read_word[8:1];
      bank_write_data[b] = {1'b0, stage_oldest[2], stage_oldest[1], stage_oldest[0]};
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_word[0];
  end

  // head buffer, oldest first
  logic [2:0]      arrival_count;
  logic [2:0][20:0] arrival;
  logic [63:0]     read_word_data;

  assign read_word_data = bank_read_data[read_bank];

  always_comb begin
    if (read_in_flight) begin
      arrival_count = 3'd3;
      arrival[0] = read_word_data[20:0];
      arrival[1] = read_word_data[41:21];
      arrival[2] = read_word_data[62:42];
    end else begin
      arrival_count = {1'b0, move_count};
      arrival = stage_oldest;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < HEAD_DEPTH; e++) begin
      logic [2:0] position;
      position = head_count - {2'd0, transfer};
      if (transfer && e < HEAD_DEPTH - 1) begin
        head[e] <= head[e+1];
      end
      for (int k = 0; k < 3; k++) begin
        if (3'(k) < arrival_count && position + 3'(k) == 3'(e)) begin
          head[e] <= arrival[k];
        end
      end
    end
  end

  // output port
  logic [11:0] sequence_number;
  logic [23:0] offer_time;

  assign cq_valid = head_count != 3'd0 && !reset;
  assign cq_data = {sequence_number, offer_time, expand(head[0])};

  // The time is taken as a record reaches the head, which lies between its
  // event and its offer.
  always_ff @(posedge clk) begin
    if (transfer || head_count == 3'd0) begin
      offer_time <= timebase;
    end
  end

  // promised records
  logic [9:0] promised;
  logic [1:0] release_pending;
  logic [1:0] alloc_pending;

  function automatic logic [2:0] ones(input logic [3:0] bits);
    return {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
  endfunction

  // Each accepted completion, abort, release and allocation promises one
  // record. A release gives its promise back two cycles later if the
  // scoreboard finds no error, and an allocation one cycle later.
  logic [9:0] promised_next;

  always_comb begin
    promised_next = promised
                  + 10'(ones(cpl_valid & cpl_ready))
                  + {9'd0, abort_start}
                  + 10'(ones({2'd0, release_start}))
                  + 10'(ones({2'd0, alloc_start}))
                  - 10'(ones({2'd0, release_pending}))
                  + 10'(ones({2'd0, release_error_valid}))
                  - 10'(ones({2'd0, alloc_pending}))
                  + 10'(ones({2'd0, count_error_valid}))
                  - {9'd0, transfer};
  end

  // Near the limit only completions go on, one port per free record, given to
  // ports that are waiting. The room flags split the free count into a part
  // that the port inputs cannot change and a small remainder, because the
  // whole sum behind the completion inputs missed setup.
  logic [9:0] free_base;
  logic       free_plenty;
  logic [3:0] free_small;
  logic [3:0] cpl_room_next;

  always_comb begin
    free_base = 10'(CAPACITY) - (promised
                                 + {9'd0, abort_start}
                                 + 10'(ones({2'd0, release_start}))
                                 + 10'(ones({2'd0, alloc_start}))
                                 - 10'(ones({2'd0, release_pending}))
                                 + 10'(ones({2'd0, release_error_valid}))
                                 - 10'(ones({2'd0, alloc_pending}))
                                 + 10'(ones({2'd0, count_error_valid})));
    free_plenty = free_base >= 10'd8;
    free_small = {1'b0, free_base[2:0]} + {3'd0, transfer} - {1'b0, ones(cpl_valid & cpl_ready)};
  end

  // The margin flags follow the same split. Each margin is compared with the
  // free count for every number of completions taken less the record
  // transferred (-1 to 4), and that number only selects the result.
  function automatic logic [5:0] fits(input logic [9:0] free, input int margin);
    logic [5:0] result;
    for (int d = 0; d < 6; d++) begin
      result[d] = free >= 10'(margin + d - 1);
    end
    return result;
  endfunction

  logic [2:0] late_index;
  logic [5:0] error_fits;
  logic [5:0] error_pair_fits;
  logic [5:0] margin_fits;

  assign late_index = ones(cpl_valid & cpl_ready) + 3'd1 - {2'd0, transfer};
  assign error_fits = fits(free_base, ERROR_MARGIN);
  assign error_pair_fits = fits(free_base, ERROR_MARGIN_PAIR);
  assign margin_fits = fits(free_base, RECORD_MARGIN);

  always_comb begin
    logic [3:0] given;
    given = 4'd0;
    cpl_room_next = '0;
    for (int c = 0; c < 4; c++) begin
      if (free_plenty || free_small >= 4'd4 || (cpl_valid[c] && !cpl_ready[c] && given < free_small)) begin
        cpl_room_next[c] = 1'b1;
        given = given + 4'd1;
      end
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_write <= 5'd0;
      stage_read <= 5'd0;
      stage_count <= 5'd0;
      record_room <= 1'b1;
      record_room_pair <= 1'b1;
      head_count <= 3'd0;
      memory_words <= 9'd0;
      write_word <= 9'd0;
      read_word <= 9'd0;
      read_in_flight <= 1'b0;
      sequence_number <= 12'd0;
      level <= 10'd0;
      promised <= 10'd0;
      release_pending <= 2'd0;
      alloc_pending <= '0;
      cpl_room <= '1;
      error_room <= 1'b1;
      error_room_pair <= 1'b1;
      record_margin <= 1'b1;
    end else begin
      logic [4:0] stage_next;
      stage_next = stage_count + {2'd0, push_count} - {2'd0, pop_count};
      stage_write <= wrap(stage_write + {2'd0, push_count});
      stage_read <= wrap(stage_read + {2'd0, pop_count});
      stage_count <= stage_next;
      record_room <= stage_next <= 5'(STAGE_LIMIT);
      record_room_pair <= stage_next <= 5'(STAGE_LIMIT_PAIR);
      head_count <= head_count + arrival_count - {2'd0, transfer};
      memory_words <= memory_words + {8'd0, memory_write} - {8'd0, memory_read};
      write_word <= write_word + {8'd0, memory_write};
      read_word <= read_word + {8'd0, memory_read};
      read_in_flight <= memory_read;
      sequence_number <= sequence_number + {11'd0, transfer};
      level <= level + {7'd0, push_count} - {9'd0, transfer};
      promised <= promised_next;
      release_pending <= release_valid;
      alloc_pending <= alloc_start;
      cpl_room <= cpl_room_next;
      error_room <= error_fits[late_index];
      error_room_pair <= error_pair_fits[late_index];
      record_margin <= margin_fits[late_index];
    end
  end

  // record counts by kind
  function automatic logic [1:0] count_kind(input logic [1:0] valid,
                                            input logic [1:0][2:0] kinds,
                                            input logic [2:0] kind);
    return {1'b0, valid[0] && kinds[0] == kind} + {1'b0, valid[1] && kinds[1] == kind};
  endfunction

  always_comb begin
    release_error_events = 3'(ones(incoming_valid[5:2]));
    done_events = count_kind(event_valid, event_kind, KIND_DONE);
    drop_events = count_kind(event_valid, event_kind, KIND_DROP);
    late_events = count_kind(event_valid, event_kind, KIND_LATE);
    completion_error_events = count_kind(event_valid, event_kind, KIND_ERROR);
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
      assert ({1'b0, stage_count} + {3'd0, push_count} - {3'd0, pop_count} <= 6'(STAGE_DEPTH))
        else $error("completion staging overflow");
      assert (head_count + arrival_count - {2'd0, transfer} <= 3'(HEAD_DEPTH))
        else $error("completion head overflow");
      assert (promised <= 10'(CAPACITY)) else $error("%0d records promised", promised);
      assert (level <= promised) else $error("%0d records held against %0d promised", level, promised);
    end
  end

endmodule
