// Deadline monitor pool
//
// Sixteen monitors each hold one running or aborted job and compare its
// deadline with the timebase every cycle. Monitors 2c and 2c+1 serve class c
// only and 8 to 15 are shared. Offers to the four classes are worked out from
// the held flags in the cycle of the pick, with at most two shared monitors
// handed out per cycle. Expired monitors are offered to the release engine
// one at a time through a registered abort candidate.
module deadline_monitors (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [23:0]       timebase,
  input  logic              abort_enable,

  // offers and takes
  input  logic [3:0]        want,
  output logic [3:0]        offer_valid,
  output logic [3:0][6:0]   offer_tag,
  input  logic [3:0]        take,
  input  logic [3:0][8:0]   take_slot,
  input  logic [3:0][23:0]  take_deadline,

  // successor flags after the context read
  input  logic [3:0]        successor_valid,
  input  logic [3:0][3:0]   successor_monitor,
  input  logic [3:0]        successor_flag,

  // updates from the release engine
  input  logic [15:0]       free,
  input  logic [1:0]        abort_valid,
  input  logic [1:0][3:0]   update_index,

  // monitor state
  output logic [15:0]       held,
  output logic [15:0]       aborted,
  output logic [15:0]       expired,
  output logic [15:0][2:0]  generation,
  output logic [15:0][8:0]  slot,
  output logic [15:0]       successors,
  output logic              abort_candidate_valid,
  output logic [3:0]        abort_candidate
);

  logic [15:0][23:0] deadline;

  // reserved monitors first
  logic [3:0]       reserved_free;
  logic [3:0][3:0]  reserved_index;
  logic [3:0]       need_shared;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      reserved_free[c] = !held[2*c] || !held[2*c+1];
      reserved_index[c] = !held[2*c] ? 4'(2*c) : 4'(2*c+1);
      need_shared[c] = want[c] && !reserved_free[c];
    end
  end

  // Two shared monitors per cycle at most, the lowest free one to the first
  // class that needs one and the highest to the second, in rotating order.
  logic [7:0]  shared_free;
  logic        low_found;
  logic [2:0]  low_index;
  logic        high_found;
  logic [2:0]  high_index;
  logic [1:0]  class_pointer;
  logic [3:0]  first_class;
  logic [3:0]  second_class;

  assign shared_free = ~held[15:8];

  always_comb begin
    low_found = 1'b0;
    low_index = 3'd0;
    high_found = 1'b0;
    high_index = 3'd0;
    for (int m = 7; m >= 0; m--) begin
      if (shared_free[m]) begin
        low_found = 1'b1;
        low_index = 3'(m);
      end
    end
    for (int m = 0; m < 8; m++) begin
      if (shared_free[m]) begin
        high_found = 1'b1;
        high_index = 3'(m);
      end
    end
  end

  always_comb begin
    logic [1:0] found;
    first_class = '0;
    second_class = '0;
    found = 2'd0;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] c;
      c = class_pointer + 2'(k);
      if (need_shared[c]) begin
        if (found == 2'd0) begin
          first_class[c] = 1'b1;
          found = 2'd1;
        end else if (found == 2'd1) begin
          second_class[c] = 1'b1;
          found = 2'd2;
        end
      end
    end
  end

  logic [3:0][3:0] offer_index;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (reserved_free[c]) begin
        offer_valid[c] = 1'b1;
        offer_index[c] = reserved_index[c];
      end else if (first_class[c]) begin
        offer_valid[c] = low_found;
        offer_index[c] = {1'b1, low_index};
      end else if (second_class[c]) begin
        offer_valid[c] = high_found && high_index != low_index;
        offer_index[c] = {1'b1, high_index};
      end else begin
        offer_valid[c] = 1'b0;
        offer_index[c] = {1'b1, low_index};
      end
      offer_tag[c] = {offer_index[c], generation[offer_index[c]] + 3'd1};
    end
  end

  // takes by monitor
  logic [15:0]      taken;
  logic [15:0][1:0] taken_class;

  always_comb begin
    taken = '0;
    taken_class = '0;
    for (int c = 0; c < 4; c++) begin
      if (take[c]) begin
        taken[offer_index[c]] = 1'b1;
        taken_class[offer_index[c]] = 2'(c);
      end
    end
  end

  logic [15:0] freed;
  logic [15:0] aborting;

  assign freed = free;

  always_comb begin
    aborting = '0;
    for (int g = 0; g < 2; g++) begin
      if (abort_valid[g]) begin
        aborting[update_index[g]] = 1'b1;
      end
    end
  end

  // deadline passed
  logic [15:0] passed;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      logic [23:0] difference;
      difference = timebase - deadline[m];
      passed[m] = !difference[23] && difference != 24'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      aborted <= '0;
      expired <= '0;
      generation <= '0;
    end else begin
      for (int m = 0; m < 16; m++) begin
        if (taken[m]) begin
          held[m] <= 1'b1;
          aborted[m] <= 1'b0;
          generation[m] <= generation[m] + 3'd1;
        end else if (freed[m]) begin
          held[m] <= 1'b0;
          aborted[m] <= 1'b0;
        end else if (aborting[m]) begin
          aborted[m] <= 1'b1;
        end
        expired[m] <= held[m] && !aborted[m] && passed[m] && !taken[m] && !freed[m] && !aborting[m];
      end
    end
  end

  // job data, written only when monitors are taken
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|take || |successor_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int m = 0; m < 16; m++) begin
      if (taken[m]) begin
        slot[m] <= take_slot[taken_class[m]];
        deadline[m] <= take_deadline[taken_class[m]];
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (successor_valid[c]) begin
        successors[successor_monitor[c]] <= successor_flag[c];
      end
    end
  end

  // abort candidate, searched from the one after the last
  logic [3:0]  search_from;
  logic        candidate_found;
  logic [3:0]  candidate_index;
  logic [15:0] requesting;

  assign requesting = expired & held & ~aborted & {16{abort_enable}};

  always_comb begin
    candidate_found = 1'b0;
    candidate_index = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      logic [3:0] m;
      m = search_from + 4'(k);
      if (requesting[m]) begin
        candidate_found = 1'b1;
        candidate_index = m;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      abort_candidate_valid <= 1'b0;
      abort_candidate <= 4'd0;
      search_from <= 4'd0;
      class_pointer <= 2'd0;
    end else begin
      abort_candidate_valid <= candidate_found;
      abort_candidate <= candidate_index;
      if (candidate_found) begin
        search_from <= candidate_index + 4'd1;
      end
      class_pointer <= class_pointer + 2'd1;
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
      for (int c = 0; c < 4; c++) begin
        if (take[c]) begin
          assert (offer_valid[c] && !held[offer_index[c]])
            else $error("class %0d took monitor %0d without an offer", c, offer_index[c]);
        end
      end
      for (int g = 0; g < 2; g++) begin
        if (abort_valid[g]) begin
          assert (held[update_index[g]]) else $error("abort of idle monitor %0d", update_index[g]);
        end
      end
      assert ((freed & ~held) == '0) else $error("free of idle monitors %h", freed & ~held);
    end
  end

endmodule
