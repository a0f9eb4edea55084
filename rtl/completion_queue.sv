// Completion record queue
//
// Records of one cycle (the two event records first, then release and count
// errors) enter a 24-entry staging buffer in that order. Up to two records
// per cycle leave it, take their sequence numbers and time, and go straight
// to the output when nothing older is stored, or else into the two memory
// banks, which alternate by entry. Memory reads go first when a write meets a
// read on one bank.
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
  input  logic              count_error_valid,
  input  logic [8:0]        count_error_slot,
  output logic              record_room,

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
  output logic [1:0]        release_error_events,
  output logic [1:0]        completion_error_events,
  output logic [1:0]        drop_events,
  output logic [1:0]        late_events,
  output logic [1:0]        done_events
);

  localparam int STAGE_DEPTH = 24;

  // Work started while the room flag is set can still bring twelve records,
  // so the flag needs twelve entries or fewer in use.
  localparam int STAGE_LIMIT = STAGE_DEPTH - 12;

  // While the banks are empty, records stay in staging and leave one per
  // cycle through the cut-through path, because a record in the banks costs
  // a write and a read on the two single-ported banks. Above this level they
  // spill into the banks.
  localparam int SPILL_LEVEL = 4;

  localparam logic [2:0] KIND_DONE          = 3'd0;
  localparam logic [2:0] KIND_DROP          = 3'd1;
  localparam logic [2:0] KIND_LATE          = 3'd2;
  localparam logic [2:0] KIND_RELEASE_ERROR = 3'd3;
  localparam logic [2:0] KIND_ERROR         = 3'd4;
  localparam logic [2:0] KIND_COUNT_ERROR   = 3'd5;

  // Incoming records in order. A record has a tag or a source but never both,
  // so staging keeps one 9-bit field for either.
  logic [4:0]        incoming_valid;
  logic [4:0][20:0]  incoming_record;

  assign incoming_valid = {count_error_valid, release_error_valid, event_valid};
  assign incoming_record[0] = {2'd0, event_tag[0], event_slot[0], event_kind[0]};
  assign incoming_record[1] = {2'd0, event_tag[1], event_slot[1], event_kind[1]};
  assign incoming_record[2] = {release_error_source[0], release_error_slot[0], KIND_RELEASE_ERROR};
  assign incoming_record[3] = {release_error_source[1], release_error_slot[1], KIND_RELEASE_ERROR};
  assign incoming_record[4] = {9'd0, count_error_slot, KIND_COUNT_ERROR};

  // record fields: source, tag, slot, kind
  function automatic logic [27:0] expand(input logic [20:0] record);
    logic [8:0] source;
    logic [6:0] tag;
    source = record[2:0] == KIND_RELEASE_ERROR ? record[20:12] : 9'd0;
    tag = record[2:0] == KIND_RELEASE_ERROR ? 7'd0 : record[18:12];
    return {source, tag, record[11:0]};
  endfunction

  logic [4:0][4:0] offset;
  logic [2:0]      push_count;

  always_comb begin
    logic [4:0] running;
    running = 5'd0;
    for (int k = 0; k < 5; k++) begin
      offset[k] = running;
      running = running + {4'd0, incoming_valid[k]};
    end
    push_count = running[2:0];
  end

  // staging buffer
  function automatic logic [4:0] wrap(input logic [4:0] index);
    return index >= 5'(STAGE_DEPTH) ? index - 5'(STAGE_DEPTH) : index;
  endfunction

  logic [STAGE_DEPTH-1:0][20:0] stage;
  logic [4:0]                   stage_write;
  logic [4:0]                   stage_read;
  logic [4:0]                   stage_count;
  logic [1:0]                   pop_count;

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (|incoming_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int k = 0; k < 5; k++) begin
      if (incoming_valid[k]) begin
        stage[wrap(stage_write + offset[k])] <= incoming_record[k];
      end
    end
  end

  // memory region and output queue
  logic [9:0]        memory_count;
  logic [8:0]        memory_write_entry;
  logic [8:0]        memory_read_entry;
  logic              read_in_flight;
  logic              read_bank;
  logic [1:0]        output_count;
  logic [2:0][63:0]  output_data;
  logic              transfer;
  logic              output_space;
  logic              memory_read;
  logic              cut_through;
  logic              write_first;
  logic              write_second;
  logic [1:0]        bank_read;

  assign cq_valid = output_count != 2'd0 && !reset;
  assign cq_data = output_data[0];
  assign transfer = cq_valid && cq_ready;

  // An arrival lands one edge after a cut-through and two after a read.
  assign output_space = {1'b0, output_count} + {2'd0, read_in_flight} <= 3'd2;

  assign memory_read = memory_count != 10'd0 && output_space;
  assign cut_through = stage_count != 5'd0 && memory_count == 10'd0 && !read_in_flight && output_space;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = memory_read && memory_read_entry[0] == b[0];
    end
  end

  logic spill;

  assign spill = memory_count != 10'd0 || read_in_flight || stage_count > 5'(SPILL_LEVEL);

  // After a cut-through one more record may go to memory, else two.
  assign write_first = spill
                    && stage_count > {4'd0, cut_through}
                    && memory_count != 10'd512
                    && !bank_read[memory_write_entry[0]];
  assign write_second = write_first
                     && !cut_through
                     && stage_count >= 5'd2
                     && memory_count <= 10'd510
                     && !bank_read[!memory_write_entry[0]];
  assign pop_count = {1'b0, cut_through} + {1'b0, write_first} + {1'b0, write_second};

  // finished records
  logic [11:0]      sequence_number;
  logic [63:0]      finished_first;
  logic [63:0]      finished_second;
  logic [63:0]      memory_first;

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

  assign finished_first = {sequence_number, timebase, expand(stage_entry(stage, stage_read))};
  assign finished_second = {sequence_number + 12'd1, timebase, expand(stage_entry(stage, wrap(stage_read + 5'd1)))};
  assign memory_first = cut_through ? finished_second : finished_first;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic first_here;
      logic second_here;
      first_here = write_first && memory_write_entry[0] == b[0];
      second_here = write_second && memory_write_entry[0] != b[0];
      bank_enable[b] = bank_read[b] || first_here || second_here;
      bank_write[b] = first_here || second_here;
      if (first_here) begin
        bank_address[b] = memory_write_entry[8:1];
      end else if (second_here) begin
        bank_address[b] = memory_write_entry[8:1] + {7'd0, memory_write_entry[0]};
      end else begin
        bank_address[b] = memory_read_entry[8:1];
      end
      bank_write_data[b] = first_here ? memory_first : finished_second;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_write <= 5'd0;
      stage_read <= 5'd0;
      stage_count <= 5'd0;
      record_room <= 1'b1;
      sequence_number <= 12'd0;
      memory_count <= 10'd0;
      memory_write_entry <= 9'd0;
      memory_read_entry <= 9'd0;
      read_in_flight <= 1'b0;
      output_count <= 2'd0;
      level <= 10'd0;
    end else begin
      logic [4:0] stage_next;
      stage_next = stage_count + {2'd0, push_count} - {3'd0, pop_count};
      stage_write <= wrap(stage_write + {2'd0, push_count});
      stage_read <= wrap(stage_read + {3'd0, pop_count});
      stage_count <= stage_next;
      record_room <= stage_next <= 5'(STAGE_LIMIT);
      sequence_number <= sequence_number + {10'd0, pop_count};
      memory_count <= memory_count + {9'd0, write_first} + {9'd0, write_second} - {9'd0, memory_read};
      memory_write_entry <= memory_write_entry + {8'd0, write_first} + {8'd0, write_second};
      if (memory_read) begin
        memory_read_entry <= memory_read_entry + 9'd1;
      end
      read_in_flight <= memory_read;
      output_count <= output_count + {1'b0, read_in_flight || cut_through} - {1'b0, transfer};
      level <= level + {7'd0, push_count} - {9'd0, transfer};
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= memory_read_entry[0];
  end

  // output queue
  logic        arrival;
  logic [63:0] arrival_data;

  assign arrival = read_in_flight || cut_through;
  assign arrival_data = read_in_flight ? bank_read_data[read_bank] : finished_first;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      logic [1:0] position;
      position = output_count - {1'b0, transfer};
      if (arrival && position == 2'(e)) begin
        output_data[e] <= arrival_data;
      end else if (transfer && e < 2) begin
        output_data[e] <= output_data[e+1];
      end
    end
  end

  // record counts by kind
  function automatic logic [1:0] count_kind(input logic [1:0] valid,
                                            input logic [1:0][2:0] kinds,
                                            input logic [2:0] kind);
    return {1'b0, valid[0] && kinds[0] == kind} + {1'b0, valid[1] && kinds[1] == kind};
  endfunction

  always_comb begin
    release_error_events = {1'b0, incoming_valid[2]} + {1'b0, incoming_valid[3]} + {1'b0, incoming_valid[4]};
    done_events = count_kind(event_valid, event_kind, KIND_DONE);
    drop_events = count_kind(event_valid, event_kind, KIND_DROP);
    late_events = count_kind(event_valid, event_kind, KIND_LATE);
    completion_error_events = count_kind(event_valid, event_kind, KIND_ERROR);
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ({1'b0, stage_count} + {3'd0, push_count} - {4'd0, pop_count} <= 6'(STAGE_DEPTH))
        else $error("completion staging overflow");
      assert (!(arrival && output_count == 2'd3 && !transfer))
        else $error("completion output overflow");
    end
  end

endmodule
