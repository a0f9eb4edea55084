// Job slot scoreboard
//
// Every one of the 512 slots has a state (free, waiting or busy) and a 3-bit
// predecessor counter, packed into four flops. Two release ports and the
// allocation port are looked up in one cycle and written back in the next,
// and the lookup forwards the values still waiting to be written, so
// back-to-back updates of one slot always see each other. Ready, running and
// aborted jobs all read as busy here because the monitors keep the difference.
module scoreboard (
  input  logic             clk,
  input  logic             reset,

  // allocation
  input  logic             alloc_valid,
  input  logic [8:0]       alloc_slot,
  input  logic [2:0]       alloc_pred_count,
  input  logic [23:0]      alloc_deadline,

  // release ports
  input  logic [1:0]       release_valid,
  input  logic [1:0][8:0]  release_slot,
  input  logic [1:0][8:0]  release_source,

  // completions free busy slots
  input  logic [1:0]       free_valid,
  input  logic [1:0][8:0]  free_slot,

  output logic [511:0]     slot_free,

  // jobs made ready by a release
  output logic [1:0]       ready_valid,
  output logic [1:0][8:0]  ready_slot,

  // jobs ready at allocation
  output logic             alloc_ready_valid,
  output logic [8:0]       alloc_ready_slot,
  output logic [23:0]      alloc_ready_deadline,

  // error records
  output logic [1:0]       release_error_valid,
  output logic [1:0][8:0]  release_error_slot,
  output logic [1:0][8:0]  release_error_source,
  output logic             count_error_valid,
  output logic [8:0]       count_error_slot
);

  // A slot word of 0ccc is free with counter ccc, which counts early releases
  // downwards, 1ccc with ccc above zero is waiting for ccc predecessors, and
  // 1000 is busy.
  localparam logic [3:0] BUSY = 4'b1000;

  logic [511:0][3:0] slot_word;

  // write-back registers
  logic [2:0]       write_valid;
  logic [2:0][8:0]  write_slot;
  logic [2:0][3:0]  write_word;

  // lookup with forwarding of the pending write-back
  function automatic logic [3:0] forward(input logic [8:0] slot,
                                         input logic [511:0][3:0] words,
                                         input logic [2:0] pending_valid,
                                         input logic [2:0][8:0] pending_slot,
                                         input logic [2:0][3:0] pending_word);
    logic [3:0] value;
    value = words[slot];
    for (int k = 0; k < 3; k++) begin
      if (pending_valid[k] && pending_slot[k] == slot) begin
        value = pending_word[k];
      end
    end
    return value;
  endfunction

  // one release on a slot word
  function automatic logic [5:0] release_one(input logic [3:0] word);
    logic [3:0] after;
    logic       error;
    logic       ready;
    after = word;
    error = 1'b0;
    ready = 1'b0;
    if (!word[3]) begin
      after = {1'b0, word[2:0] - 3'd1};
    end else if (word == BUSY) begin
      error = 1'b1;
    end else if (word[2:0] == 3'd1) begin
      after = BUSY;
      ready = 1'b1;
    end else begin
      after = {1'b1, word[2:0] - 3'd1};
    end
    return {error, ready, after};
  endfunction

  logic [3:0] before0;
  logic [3:0] before1;
  logic [3:0] before_alloc;
  logic [3:0] after0;
  logic [3:0] after1;
  logic [3:0] after_alloc;
  logic       error0;
  logic       error1;
  logic       made_ready0;
  logic       made_ready1;
  logic       same01;
  logic       same0a;
  logic       same1a;
  logic [2:0] early;
  logic [3:0] remaining;
  logic       count_error;

  assign same01 = release_valid[0] && release_valid[1] && release_slot[1] == release_slot[0];
  assign same0a = release_valid[0] && alloc_slot == release_slot[0];
  assign same1a = release_valid[1] && alloc_slot == release_slot[1];

  // releases in port order, then the allocation
  always_comb begin
    before0 = forward(release_slot[0], slot_word, write_valid, write_slot, write_word);
    {error0, made_ready0, after0} = release_one(before0);

    before1 = same01 ? after0 : forward(release_slot[1], slot_word, write_valid, write_slot, write_word);
    {error1, made_ready1, after1} = release_one(before1);

    if (same1a) begin
      before_alloc = after1;
    end else if (same0a) begin
      before_alloc = after0;
    end else begin
      before_alloc = forward(alloc_slot, slot_word, write_valid, write_slot, write_word);
    end

    // The early count is the negated counter, so the load is the predecessor
    // count plus the counter.
    early = 3'd0 - before_alloc[2:0];
    remaining = {1'b0, alloc_pred_count} - {1'b0, early};
    count_error = remaining[3];
    if (remaining[3] || remaining[2:0] == 3'd0) begin
      after_alloc = BUSY;
    end else begin
      after_alloc = {1'b1, remaining[2:0]};
    end
  end

  // write-back stage
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
      ready_valid <= '0;
      alloc_ready_valid <= 1'b0;
      release_error_valid <= '0;
      count_error_valid <= 1'b0;
    end else begin
      write_valid[0] <= release_valid[0] && !error0;
      write_valid[1] <= release_valid[1] && !error1;
      write_valid[2] <= alloc_valid;
      ready_valid[0] <= release_valid[0] && made_ready0;
      ready_valid[1] <= release_valid[1] && made_ready1;
      alloc_ready_valid <= alloc_valid && after_alloc == BUSY;
      release_error_valid[0] <= release_valid[0] && error0;
      release_error_valid[1] <= release_valid[1] && error1;
      count_error_valid <= alloc_valid && count_error;
    end
  end

  // Every write of one slot carries that slot's final value of the cycle, so
  // the per-slot update below needs no priority between the three writes.
  always_ff @(posedge clk) begin
    write_slot[0] <= release_slot[0];
    write_slot[1] <= release_slot[1];
    write_slot[2] <= alloc_slot;
    if (alloc_valid && same0a) begin
      write_word[0] <= after_alloc;
    end else if (same01) begin
      write_word[0] <= after1;
    end else begin
      write_word[0] <= after0;
    end
    if (alloc_valid && same1a) begin
      write_word[1] <= after_alloc;
    end else begin
      write_word[1] <= after1;
    end
    write_word[2] <= after_alloc;
    ready_slot <= release_slot;
    alloc_ready_slot <= alloc_slot;
    alloc_ready_deadline <= alloc_deadline;
    release_error_slot <= release_slot;
    release_error_source <= release_source;
    count_error_slot <= alloc_slot;
  end

  // slot update
  always_ff @(posedge clk) begin
    for (int i = 0; i < 512; i++) begin
      if (reset) begin
        slot_word[i] <= 4'd0;
      end else if (write_valid[2] && write_slot[2] == i[8:0]) begin
        slot_word[i] <= write_word[2];
      end else if (write_valid[1] && write_slot[1] == i[8:0]) begin
        slot_word[i] <= write_word[1];
      end else if (write_valid[0] && write_slot[0] == i[8:0]) begin
        slot_word[i] <= write_word[0];
      end else if ((free_valid[0] && free_slot[0] == i[8:0]) || (free_valid[1] && free_slot[1] == i[8:0])) begin
        slot_word[i] <= 4'd0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 512; i++) begin
      slot_free[i] = !slot_word[i][3];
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
    if (checking && !reset && alloc_valid) begin
      assert (!before_alloc[3])
        else $error("allocation of slot %0d that is not free", alloc_slot);
    end
    for (int g = 0; g < 2; g++) begin
      if (checking && !reset && free_valid[g]) begin
        assert (slot_word[free_slot[g]] == BUSY)
          else $error("free of slot %0d that is not busy", free_slot[g]);
      end
    end
  end

endmodule
