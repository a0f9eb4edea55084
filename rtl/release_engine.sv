// Completion and abort processing, successor lists and release ports
//
// Completions are checked against the monitors that their tags name as they are
// accepted. Each cycle up to two events (checked completions or one deadline
// abort) are processed, and at most one of them reads a successor list. A
// matching completion that will be processed at once frees its monitor at
// acceptance, and any other frees it when processed. The list words queue up
// and the two release ports take two successors per cycle from them, packed
// across jobs. List writes from the two allocation lanes wait in one queue per
// bank for a cycle without a read there, and a read of a slot whose write still
// waits is served from that queue.
module release_engine (
  input  logic              clk,
  input  logic              reset,

  // engine completions
  input  logic [3:0]        cpl_valid,
  input  logic [3:0][15:0]  cpl_data,
  output logic [3:0]        cpl_ready,
  input  logic [3:0]        cpl_room,

  // monitors
  input  logic [15:0]       monitor_held,
  input  logic [15:0]       monitor_aborted,
  input  logic [15:0]       monitor_expired,
  input  logic [15:0][2:0]  monitor_generation,
  input  logic [15:0][8:0]  monitor_slot,
  input  logic [15:0]       monitor_successors,
  input  logic              abort_candidate_valid,
  input  logic [3:0]        abort_candidate,
  input  logic              abort_enable,
  output logic [15:0]       monitor_free,
  output logic [1:0]        monitor_abort_valid,
  output logic [1:0][3:0]   monitor_index,

  // successor list writes from the allocation lanes
  input  logic [1:0]        list_write_valid,
  input  logic [1:0][8:0]   list_write_slot,
  input  logic [1:0][56:0]  list_write_word,
  output logic [1:0]        list_write_room,
  output logic [1:0]        list_write_room_pair,

  // successor list banks
  output logic [1:0]        list_enable,
  output logic [1:0]        list_write,
  output logic [1:0][7:0]   list_address,
  output logic [1:0][63:0]  list_write_data,
  input  logic [1:0][63:0]  list_read_data,

  // completion queue
  input  logic              record_room,
  input  logic              record_margin,
  input  logic              error_room,
  output logic [1:0]        event_valid,
  output logic [1:0][2:0]   event_kind,
  output logic [1:0][8:0]   event_slot,
  output logic [1:0][6:0]   event_tag,

  // scoreboard
  output logic [1:0]        free_valid,
  output logic [1:0][8:0]   free_slot,
  output logic [1:0]        release_start,
  output logic [1:0]        release_valid,
  output logic [1:0][8:0]   release_slot,
  output logic [1:0][8:0]   release_source
);

  localparam logic [2:0] KIND_DONE  = 3'd0;
  localparam logic [2:0] KIND_DROP  = 3'd1;
  localparam logic [2:0] KIND_LATE  = 3'd2;
  localparam logic [2:0] KIND_ERROR = 3'd4;

  localparam int LIST_DEPTH = 6;
  localparam int WORD_DEPTH = 4;

  // completion input buffers, two entries per class
  logic [3:0][1:0]        input_count;
  logic [3:0][1:0][15:0]  input_data;
  logic [3:0][1:0][2:0]   input_kind;
  logic [3:0][1:0]        input_list;
  logic [3:0][1:0]        input_freed;
  logic [15:0]            pending;
  logic [3:0]             ready_flag;
  logic [3:0]             accept;
  logic [3:0]             pop;

  assign cpl_ready = ready_flag & cpl_room & {4{!reset}};
  assign accept = cpl_valid & cpl_ready;

  // abort processed in this cycle
  logic [15:0] abort_now;
  logic [4:0]  grant0;
  logic [4:0]  grant1;

  always_comb begin
    abort_now = '0;
    if (grant0[4] || grant1[4]) begin
      abort_now[abort_candidate] = 1'b1;
    end
  end

  // A completion that finds its class buffer empty and the record queue far
  // from full is processed within a few cycles, so it frees its monitor at
  // the next edge and the monitor can be offered one cycle sooner. Under
  // back-pressure the monitor stays held until the completion is processed,
  // which keeps jobs from issuing ahead of releases that are held up. An abort
  // processed in the same cycle makes the completion late.
  logic [3:0][2:0] port_kind;
  logic [3:0]      port_list;
  logic [3:0]      port_match;
  logic [3:0]      port_early;
  logic [15:0]     early_free;
  logic [15:0]     processed_free;
  logic [15:0]     pending_set;

  always_comb begin
    early_free = '0;
    pending_set = '0;
    for (int c = 0; c < 4; c++) begin
      logic [3:0] monitor;
      logic       match;
      logic       late;
      monitor = cpl_data[c][15:12];
      match = monitor_held[monitor]
           && !pending[monitor]
           && monitor_generation[monitor] == cpl_data[c][11:9]
           && monitor_slot[monitor] == cpl_data[c][8:0]
           && cpl_data[c][8:7] == 2'(c);
      late = monitor_aborted[monitor] || abort_now[monitor];
      if (!match) begin
        port_kind[c] = KIND_ERROR;
      end else if (late) begin
        port_kind[c] = KIND_LATE;
      end else begin
        port_kind[c] = KIND_DONE;
      end
      port_list[c] = match && !late && monitor_successors[monitor];
      port_match[c] = match;
      port_early[c] = input_count[c] == 2'd0 && record_margin;
      if (accept[c] && match) begin
        if (port_early[c]) begin
          early_free[monitor] = 1'b1;
        end else begin
          pending_set[monitor] = 1'b1;
        end
      end
    end
  end

  assign monitor_free = early_free | processed_free;

  // requests: four class heads and the abort candidate
  logic [4:0]       request;
  logic [4:0][8:0]  request_slot;
  logic [4:0][6:0]  request_tag;
  logic [4:0]       request_list;
  logic [1:0]       abort_class;
  logic             abort_ok;
  logic             go;
  logic             word_room;

  assign abort_class = monitor_slot[abort_candidate][8:7];

  // An abort waits while its class has a completion buffered, so a
  // completion that reached the port first is always processed first.
  assign abort_ok = abort_candidate_valid
                 && abort_enable
                 && error_room
                 && monitor_held[abort_candidate]
                 && !monitor_aborted[abort_candidate]
                 && monitor_expired[abort_candidate]
                 && input_count[abort_class] == 2'd0;

  assign go = record_room && word_room;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      request[c] = input_count[c] != 2'd0;
      request_slot[c] = input_data[c][0][8:0];
      request_tag[c] = input_data[c][0][15:9];
      request_list[c] = input_list[c][0];
    end
    request[4] = abort_ok;
    request_slot[4] = monitor_slot[abort_candidate];
    request_tag[4] = {abort_candidate, monitor_generation[abort_candidate]};
    request_list[4] = monitor_successors[abort_candidate];
  end

  // Two grants in rotating order, of which at most one reads a list.
  logic [2:0]  grant_pointer;

  always_comb begin
    logic [14:0] request_twice;
    logic [14:0] list_twice;
    logic [14:0] first_twice;
    logic [14:0] second_twice;
    logic       first_found;
    logic       second_found;
    logic       first_list;
    request_twice = {request, request, request} & {15{go}};
    list_twice = {request_list, request_list, request_list};
    first_twice = '0;
    second_twice = '0;
    first_found = 1'b0;
    second_found = 1'b0;
    first_list = 1'b0;
    for (int k = 0; k < 5; k++) begin
      logic [3:0] position;
      position = {1'b0, grant_pointer} + 4'(k);
      if (request_twice[position]) begin
        if (!first_found) begin
          first_twice[position] = 1'b1;
          first_found = 1'b1;
          first_list = list_twice[position];
        end else if (!second_found && !(first_list && list_twice[position])) begin
          second_twice[position] = 1'b1;
          second_found = 1'b1;
        end
      end
    end
    grant0 = first_twice[4:0] | first_twice[9:5] | first_twice[14:10];
    grant1 = second_twice[4:0] | second_twice[9:5] | second_twice[14:10];
  end

  assign pop = grant0[3:0] | grant1[3:0];

  // the two granted events
  logic [1:0]       select_valid;
  logic [1:0][8:0]  select_slot;
  logic [1:0][6:0]  select_tag;
  logic [1:0][2:0]  select_kind;
  logic [1:0]       select_list;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      logic [4:0] grant;
      grant = (g == 0) ? grant0 : grant1;
      select_valid[g] = |grant;
      select_slot[g] = '0;
      select_tag[g] = '0;
      select_kind[g] = '0;
      select_list[g] = 1'b0;
      for (int k = 0; k < 5; k++) begin
        if (grant[k]) begin
          select_slot[g] = select_slot[g] | request_slot[k];
          select_tag[g] = select_tag[g] | request_tag[k];
          select_list[g] = select_list[g] | request_list[k];
          if (k < 4) begin
            select_kind[g] = select_kind[g] | input_kind[k][0];
          end else begin
            select_kind[g] = select_kind[g] | KIND_DROP;
          end
        end
      end
      monitor_abort_valid[g] = grant[4];
      monitor_index[g] = select_tag[g][6:3];
    end
  end

  // frees held back to processing
  always_comb begin
    processed_free = '0;
    for (int c = 0; c < 4; c++) begin
      if (pop[c] && (input_kind[c][0] == KIND_DONE || input_kind[c][0] == KIND_LATE) && !input_freed[c][0]) begin
        processed_free[input_data[c][0][15:12]] = 1'b1;
      end
    end
  end

  // the list read of this cycle
  logic       read_valid;
  logic [8:0] read_slot;
  logic       read_used;

  always_comb begin
    read_valid = select_list[0] || select_list[1];
    read_slot = select_list[0] ? select_slot[0] : select_slot[1];
    if (select_list[0]) begin
      read_used = select_kind[0] == KIND_DONE || select_kind[0] == KIND_DROP;
    end else begin
      read_used = select_list[1] && (select_kind[1] == KIND_DONE || select_kind[1] == KIND_DROP);
    end
  end

  // input buffers
  always_ff @(posedge clk) begin
    if (reset) begin
      input_count <= '0;
      ready_flag <= '1;
      pending <= '0;
    end else begin
      pending <= (pending | pending_set) & ~processed_free;
      for (int c = 0; c < 4; c++) begin
        logic [1:0] count_next;
        count_next = input_count[c] + {1'b0, accept[c]} - {1'b0, pop[c]};
        input_count[c] <= count_next;
        ready_flag[c] <= count_next != 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (pop[c]) begin
        input_data[c][0] <= input_data[c][1];
        input_kind[c][0] <= input_kind[c][1];
        input_list[c][0] <= input_list[c][1];
        input_freed[c][0] <= input_freed[c][1];
      end
      if (accept[c]) begin
        if (input_count[c] == 2'd0 || (input_count[c] == 2'd1 && pop[c])) begin
          input_data[c][0] <= cpl_data[c];
          input_kind[c][0] <= port_kind[c];
          input_list[c][0] <= port_list[c];
          input_freed[c][0] <= port_match[c] && port_early[c];
        end else begin
          input_data[c][1] <= cpl_data[c];
          input_kind[c][1] <= port_kind[c];
          input_list[c][1] <= port_list[c];
          input_freed[c][1] <= port_match[c] && port_early[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_pointer <= 3'd0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        if (grant0[k] && grant1 == '0 || grant1[k]) begin
          grant_pointer <= (k == 4) ? 3'd0 : 3'(k + 1);
        end
      end
    end
  end

  // list write queues, one per bank
  logic [1:0][2:0]                    list_count;
  logic [1:0][LIST_DEPTH-1:0][7:0]    list_queue_address;
  logic [1:0][LIST_DEPTH-1:0][56:0]   list_queue_word;
  logic [1:0]                         read_bank;
  logic [1:0]                         drain;
  logic [1:0][1:0]                    push;

  // The room flags count only the queue as it stands, not this cycle's drain.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_bank[b] = read_valid && read_slot[0] == b[0];
      drain[b] = !read_bank[b] && list_count[b] != 3'd0;
      for (int lane = 0; lane < 2; lane++) begin
        push[b][lane] = list_write_valid[lane] && list_write_slot[lane][0] == b[0];
      end
      list_enable[b] = read_bank[b] || drain[b];
      list_write[b] = !read_bank[b];
      list_address[b] = read_bank[b] ? read_slot[8:1] : list_queue_address[b][0];
      list_write_data[b] = {7'd0, list_queue_word[b][0]};
      list_write_room[b] = list_count[b] <= 3'(LIST_DEPTH - 1);
      list_write_room_pair[b] = list_count[b] <= 3'(LIST_DEPTH - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      list_count <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        list_count[b] <= list_count[b] + {2'd0, push[b][0]} + {2'd0, push[b][1]} - {2'd0, drain[b]};
      end
    end
  end

  // Lane 0's write goes in first when both lanes push to one bank.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < LIST_DEPTH; e++) begin
        logic [2:0] position;
        position = list_count[b] - {2'd0, drain[b]};
        if (push[b][0] && position == 3'(e)) begin
          list_queue_address[b][e] <= list_write_slot[0][8:1];
          list_queue_word[b][e] <= list_write_word[0];
        end else if (push[b][1] && position + {2'd0, push[b][0]} == 3'(e)) begin
          list_queue_address[b][e] <= list_write_slot[1][8:1];
          list_queue_word[b][e] <= list_write_word[1];
        end else if (drain[b] && e < LIST_DEPTH - 1) begin
          list_queue_address[b][e] <= list_queue_address[b][e+1];
          list_queue_word[b][e] <= list_queue_word[b][e+1];
        end
      end
    end
  end

  // forwarding from the queued writes, newest first
  logic        forward_hit;
  logic [56:0] forward_word;

  always_comb begin
    forward_hit = 1'b0;
    forward_word = '0;
    for (int e = 0; e < LIST_DEPTH; e++) begin
      if (3'(e) < list_count[read_slot[0]]
          && list_queue_address[read_slot[0]][e] == read_slot[8:1]) begin
        forward_hit = 1'b1;
        forward_word = list_queue_word[read_slot[0]][e];
      end
    end
  end

  // second stage
  logic [1:0]       stage_valid;
  logic [1:0][2:0]  stage_kind;
  logic [1:0][8:0]  stage_slot;
  logic [1:0][6:0]  stage_tag;
  logic             stage_list;
  logic [8:0]       stage_list_slot;
  logic             stage_forward;
  logic [56:0]      stage_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_list <= 1'b0;
    end else begin
      stage_valid <= select_valid;
      stage_list <= read_valid && read_used;
    end
  end

  always_ff @(posedge clk) begin
    stage_kind <= select_kind;
    stage_slot <= select_slot;
    stage_tag <= select_tag;
    stage_list_slot <= read_slot;
    stage_forward <= forward_hit;
    stage_word <= forward_word;
  end

  assign event_valid = stage_valid;
  assign event_kind = stage_kind;
  assign event_slot = stage_slot;
  assign event_tag = stage_tag;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      free_valid[g] = stage_valid[g] && (stage_kind[g] == KIND_DONE || stage_kind[g] == KIND_LATE);
      free_slot[g] = stage_slot[g];
    end
  end

  // successor word of this cycle
  logic [56:0] incoming_word;
  logic [2:0]  incoming_count;

  always_comb begin
    if (stage_forward) begin
      incoming_word = stage_word;
    end else begin
      incoming_word = list_read_data[stage_list_slot[0]][56:0];
    end
    incoming_count = incoming_word[56:54];
  end

  // word queue and pair packing
  logic [2:0]                    word_count;
  logic [WORD_DEPTH-1:0][53:0]   word_slots;
  logic [WORD_DEPTH-1:0][2:0]    word_total;
  logic [WORD_DEPTH-1:0][8:0]    word_source;
  logic [2:0]                    cursor;

  assign word_room = word_count + {2'd0, stage_list} < 3'(WORD_DEPTH);

  // The head is the oldest queued word, or the incoming one when none waits.
  logic        head_valid;
  logic [53:0] head_slots;
  logic [2:0]  head_total;
  logic [8:0]  head_source;
  logic        second_valid;
  logic [53:0] second_slots;
  logic [8:0]  second_source;
  logic [2:0]  head_left;
  logic        take;

  always_comb begin
    if (word_count != 3'd0) begin
      head_valid = 1'b1;
      head_slots = word_slots[0];
      head_total = word_total[0];
      head_source = word_source[0];
    end else begin
      head_valid = stage_list;
      head_slots = incoming_word[53:0];
      head_total = incoming_count;
      head_source = stage_list_slot;
    end
    if (word_count >= 3'd2) begin
      second_valid = 1'b1;
      second_slots = word_slots[1];
      second_source = word_source[1];
    end else begin
      second_valid = word_count == 3'd1 && stage_list;
      second_slots = incoming_word[53:0];
      second_source = stage_list_slot;
    end
  end

  assign head_left = head_total - cursor;
  assign take = record_room && error_room && head_valid;

  function automatic logic [8:0] successor(input logic [53:0] slots, input logic [2:0] index);
    logic [8:0] slot;
    slot = '0;
    for (int k = 0; k < 6; k++) begin
      if (index == 3'(k)) begin
        slot = slots[9*k +: 9];
      end
    end
    return slot;
  endfunction

  // taken from the head, and from the second word
  logic [1:0]  head_taken;
  logic        second_taken;

  always_comb begin
    head_taken = 2'd0;
    second_taken = 1'b0;
    if (take) begin
      if (head_left >= 3'd2) begin
        head_taken = 2'd2;
      end else begin
        head_taken = 2'd1;
        second_taken = second_valid;
      end
    end
  end

  assign release_start[0] = take;
  assign release_start[1] = head_taken == 2'd2 || second_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= '0;
    end else begin
      release_valid <= release_start;
    end
  end

  always_ff @(posedge clk) begin
    release_slot[0] <= successor(head_slots, cursor);
    release_source[0] <= head_source;
    if (head_taken == 2'd2) begin
      release_slot[1] <= successor(head_slots, cursor + 3'd1);
      release_source[1] <= head_source;
    end else begin
      release_slot[1] <= successor(second_slots, 3'd0);
      release_source[1] <= second_source;
    end
  end

  // queue bookkeeping
  logic [2:0] second_total;
  logic       head_done;
  logic       second_done;
  logic [1:0] removed;
  logic       incoming_queued;
  logic [2:0] cursor_next;

  assign second_total = word_count >= 3'd2 ? word_total[1] : incoming_count;

  always_comb begin
    head_done = take && head_left == {1'b0, head_taken};
    second_done = second_taken && second_total == 3'd1;
    removed = 2'd0;
    incoming_queued = stage_list;
    if (word_count == 3'd0) begin
      incoming_queued = stage_list && !head_done;
    end else if (word_count == 3'd1) begin
      removed = {1'b0, head_done};
      incoming_queued = stage_list && !second_done;
    end else begin
      removed = {1'b0, head_done} + {1'b0, second_done};
    end
    if (head_done) begin
      cursor_next = second_done ? 3'd0 : {2'd0, second_taken};
    end else begin
      cursor_next = cursor + {1'b0, head_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_count <= 3'd0;
      cursor <= 3'd0;
    end else begin
      word_count <= word_count - {1'b0, removed} + {2'd0, incoming_queued};
      cursor <= cursor_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WORD_DEPTH; e++) begin
      logic [2:0] position;
      position = word_count - {1'b0, removed};
      if (incoming_queued && position == 3'(e)) begin
        word_slots[e] <= incoming_word[53:0];
        word_total[e] <= incoming_count;
        word_source[e] <= stage_list_slot;
      end else if (removed == 2'd1 && e + 1 < WORD_DEPTH) begin
        word_slots[e] <= word_slots[e+1];
        word_total[e] <= word_total[e+1];
        word_source[e] <= word_source[e+1];
      end else if (removed == 2'd2 && e + 2 < WORD_DEPTH) begin
        word_slots[e] <= word_slots[e+2];
        word_total[e] <= word_total[e+2];
        word_source[e] <= word_source[e+2];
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
      assert (!(stage_list && word_count == 3'(WORD_DEPTH)))
        else $error("successor word queue overflow");
      for (int b = 0; b < 2; b++) begin
        assert ({1'b0, list_count[b]} + {3'd0, push[b][0]} + {3'd0, push[b][1]} - {3'd0, drain[b]} <= 4'(LIST_DEPTH))
          else $error("successor list queue %0d overflow", b);
      end
      if (stage_list) begin
        assert (incoming_count != 3'd0 && incoming_count <= 3'd6)
          else $error("successor word of slot %0d with count %0d", stage_list_slot, incoming_count);
      end
    end
  end

endmodule
