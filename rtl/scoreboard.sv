// Job slot scoreboard
//
// Every one of the 512 slots has a state (free, waiting or busy) and a 3-bit
// predecessor counter, packed into four flops. Two release ports and two
// allocation ports are looked up in one cycle and written back in the next,
// and the lookup forwards the values still waiting to be written, so
// back-to-back updates of one slot always see each other. Allocation port l
// serves lane l, whose slots all have slot[8] = l. Ready, running and aborted
// jobs all read as busy here because the monitors keep the difference.
module scoreboard (
  input  logic             clk,
  input  logic             reset,

  // allocation, one port per lane
  input  logic [1:0]       alloc_valid,
  input  logic [1:0][8:0]  alloc_slot,
  input  logic [1:0][2:0]  alloc_pred_count,
  input  logic [1:0][23:0] alloc_deadline,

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
  output logic [1:0]       alloc_ready_valid,
  output logic [1:0][8:0]  alloc_ready_slot,
  output logic [1:0][23:0] alloc_ready_deadline,

  // error records
  output logic [1:0]       release_error_valid,
  output logic [1:0][8:0]  release_error_slot,
  output logic [1:0][8:0]  release_error_source,
  output logic [1:0]       count_error_valid,
  output logic [1:0][8:0]  count_error_slot
);

  // A slot word of 0ccc is free with counter ccc, which counts early releases
  // downwards, 1ccc with ccc above zero is waiting for ccc predecessors, and
  // 1000 is busy.
  localparam logic [3:0] BUSY = 4'b1000;

  logic [511:0][3:0] slot_word;

  // write-back registers, releases first, allocation slots without bit 8
  logic [3:0]       write_valid;
  logic [1:0][8:0]  write_release_slot;
  logic [1:0][7:0]  write_alloc_slot;
  logic [3:0][3:0]  write_word;
  logic [3:0][8:0]  write_slot;

  assign write_slot[0] = write_release_slot[0];
  assign write_slot[1] = write_release_slot[1];
  assign write_slot[2] = {1'b0, write_alloc_slot[0]};
  assign write_slot[3] = {1'b1, write_alloc_slot[1]};

  // Lookup with forwarding of the pending write-back. All pending writes of
  // one slot carry the same word, so the matches are merged without priority,
  // which keeps the forwarding one mux behind the slot select.
  function automatic logic [3:0] forward(input logic [8:0] slot,
                                         input logic [511:0][3:0] words,
                                         input logic [3:0] pending_valid,
                                         input logic [3:0][8:0] pending_slot,
                                         input logic [3:0][3:0] pending_word);
    logic       hit;
    logic [3:0] merged;
    hit = 1'b0;
    merged = 4'd0;
    for (int k = 0; k < 4; k++) begin
      if (pending_valid[k] && pending_slot[k] == slot) begin
        hit = 1'b1;
        merged = merged | pending_word[k];
      end
    end
    return hit ? merged : words[slot];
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

  logic [3:0]      before0;
  logic [3:0]      before1;
  logic [3:0]      after0;
  logic [3:0]      after1;
  logic            error0;
  logic            error1;
  logic            made_ready0;
  logic            made_ready1;
  logic            same01;
  logic [1:0]      same0a;
  logic [1:0]      same1a;
  logic [1:0][3:0] before_alloc;
  logic [1:0][3:0] after_alloc;
  logic [1:0]      count_error;

  assign same01 = release_valid[0] && release_valid[1] && release_slot[1] == release_slot[0];

  // releases in port order
  always_comb begin
    before0 = forward(release_slot[0], slot_word, write_valid, write_slot, write_word);
    {error0, made_ready0, after0} = release_one(before0);

    before1 = same01 ? after0 : forward(release_slot[1], slot_word, write_valid, write_slot, write_word);
    {error1, made_ready1, after1} = release_one(before1);
  end

  // Then the allocations. Their slots lie in different rings, so they never
  // meet each other, only the releases of the cycle.
  for (genvar lane = 0; lane < 2; lane++) begin : g_alloc
    logic [2:0] early;
    logic [3:0] remaining;

    assign same0a[lane] = release_valid[0] && alloc_slot[lane] == release_slot[0];
    assign same1a[lane] = release_valid[1] && alloc_slot[lane] == release_slot[1];

    always_comb begin
      if (same1a[lane]) begin
        before_alloc[lane] = after1;
      end else if (same0a[lane]) begin
        before_alloc[lane] = after0;
      end else begin
        before_alloc[lane] = forward(alloc_slot[lane], slot_word, write_valid, write_slot, write_word);
      end

      // The early count is the negated counter, so the load is the
      // predecessor count plus the counter.
      early = 3'd0 - before_alloc[lane][2:0];
      remaining = {1'b0, alloc_pred_count[lane]} - {1'b0, early};
      count_error[lane] = remaining[3];
      if (remaining[3] || remaining[2:0] == 3'd0) begin
        after_alloc[lane] = BUSY;
      end else begin
        after_alloc[lane] = {1'b1, remaining[2:0]};
      end
    end
  end

  // write-back stage
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
      ready_valid <= '0;
      alloc_ready_valid <= '0;
      release_error_valid <= '0;
      count_error_valid <= '0;
    end else begin
      write_valid[0] <= release_valid[0] && !error0;
      write_valid[1] <= release_valid[1] && !error1;
      write_valid[3:2] <= alloc_valid;
      ready_valid[0] <= release_valid[0] && made_ready0;
      ready_valid[1] <= release_valid[1] && made_ready1;
      for (int lane = 0; lane < 2; lane++) begin
        alloc_ready_valid[lane] <= alloc_valid[lane] && after_alloc[lane] == BUSY;
        count_error_valid[lane] <= alloc_valid[lane] && count_error[lane];
      end
      release_error_valid[0] <= release_valid[0] && error0;
      release_error_valid[1] <= release_valid[1] && error1;
    end
  end

  // Every write of one slot carries that slot's final value of the cycle, so
  // the per-slot update below needs no priority between the four writes.
  logic [1:0] alloc0_hit;
  logic [1:0] alloc1_hit;

  assign alloc0_hit = alloc_valid & same0a;
  assign alloc1_hit = alloc_valid & same1a;

  always_ff @(posedge clk) begin
    write_release_slot <= release_slot;
    write_alloc_slot[0] <= alloc_slot[0][7:0];
    write_alloc_slot[1] <= alloc_slot[1][7:0];
    if (alloc0_hit[0]) begin
      write_word[0] <= after_alloc[0];
    end else if (alloc0_hit[1]) begin
      write_word[0] <= after_alloc[1];
    end else if (same01) begin
      write_word[0] <= after1;
    end else begin
      write_word[0] <= after0;
    end
    if (alloc1_hit[0]) begin
      write_word[1] <= after_alloc[0];
    end else if (alloc1_hit[1]) begin
      write_word[1] <= after_alloc[1];
    end else begin
      write_word[1] <= after1;
    end
    write_word[2] <= after_alloc[0];
    write_word[3] <= after_alloc[1];
    ready_slot <= release_slot;
    alloc_ready_slot <= alloc_slot;
    alloc_ready_deadline <= alloc_deadline;
    release_error_slot <= release_slot;
    release_error_source <= release_source;
    count_error_slot <= alloc_slot;
  end

  // Slot update. A slot of lane l can only be written by allocation port l,
  // so each slot still decodes three writes.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 512; i++) begin
      logic alloc_here;
      alloc_here = write_valid[2 + i / 256] && write_alloc_slot[i / 256] == i[7:0];
      if (reset) begin
        slot_word[i] <= 4'd0;
      end else if (alloc_here) begin
        slot_word[i] <= write_word[2 + i / 256];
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
    for (int lane = 0; lane < 2; lane++) begin
      if (checking && !reset && alloc_valid[lane]) begin
        assert (!before_alloc[lane][3])
          else $error("allocation of slot %0d that is not free", alloc_slot[lane]);
        assert (alloc_slot[lane][8] == 1'(lane))
          else $error("allocation port %0d given slot %0d", lane, alloc_slot[lane]);
      end
    end
    for (int g = 0; g < 2; g++) begin
      if (checking && !reset && free_valid[g]) begin
        assert (slot_word[free_slot[g]] == BUSY)
          else $error("free of slot %0d that is not busy", free_slot[g]);
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int k = j + 1; k < 4; k++) begin
        if (checking && !reset && write_valid[j] && write_valid[k] && write_slot[j] == write_slot[k]) begin
          assert (write_word[j] == write_word[k])
            else $error("pending writes of slot %0d disagree", write_slot[j]);
        end
      end
    end
  end

endmodule
