// Ready window of one engine class
//
// Ready jobs wait here in READY_DEPTH entries of slot and deadline. A job's
// deadline is compared with every stored one when it is inserted and the
// results are kept in an order matrix, so the earliest entry is found from
// flops in one cycle and a picked job is gone before the next pick. Jobs that
// find the window full, or arrive while older ones wait outside it, are marked
// in a 128-bit ready mask, from which the window refills by a rotating search
// and a deadline read from the low context half, which this unit owns.
module ready_window #(
  parameter int         READY_DEPTH = 8,
  parameter logic [1:0] CLASS       = 2'd0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // jobs made ready, all classes
  input  logic [1:0]       ready_valid,
  input  logic [1:0][8:0]  ready_slot,
  input  logic             alloc_ready_valid,
  input  logic [8:0]       alloc_ready_slot,
  input  logic [23:0]      alloc_ready_deadline,

  // deadline write at allocation
  input  logic             context_write_valid,
  input  logic [6:0]       context_write_slot,
  input  logic [23:0]      context_write_deadline,
  output logic             context_write_room,

  // low context half
  output logic             sram_enable,
  output logic             sram_write,
  output logic [6:0]       sram_address,
  output logic [63:0]      sram_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      sram_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // issue
  input  logic             issue_allowed,
  output logic             issue_fire,
  output logic [6:0]       issue_slot,
  output logic [23:0]      issue_deadline,
  output logic             nonempty,
  output logic [4:0]       level
);

  localparam int DEPTH = READY_DEPTH;

  // deadline a is earlier than b
  function automatic logic earlier(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] difference;
    difference = b - a;
    return !difference[23] && difference != 24'd0;
  endfunction

  // window entries
  logic [DEPTH-1:0]        valid;
  logic [DEPTH-1:0][6:0]   entry_slot;
  logic [DEPTH-1:0][23:0]  entry_deadline;
  // order[i][j] for i < j is set when entry i goes before entry j
  logic [DEPTH-1:0][DEPTH-1:0] order;
  logic [4:0]              valid_count;

  // ready mask and refill
  logic [127:0]            mask;
  logic                    mask_nonempty;
  logic [6:0]              refill_pointer;
  logic                    refill_pending;
  logic [6:0]              refill_slot;

  // insert stage
  logic                    insert_pending;
  logic                    insert_direct;
  logic [6:0]              insert_slot;
  logic [23:0]             insert_deadline;
  logic                    forward_hit;
  logic [23:0]             forward_deadline;

  // pick the earliest entry
  logic [DEPTH-1:0] winner;
  logic [DEPTH-1:0] pick;
  logic             any_winner;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      winner[i] = valid[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i && valid[j] && order[j][i]) begin
          winner[i] = 1'b0;
        end
        if (j > i && valid[j] && !order[i][j]) begin
          winner[i] = 1'b0;
        end
      end
    end
  end

  // A deadline spread wider than the software rule allows can leave no
  // winner, so the lowest valid entry is taken then to keep the class moving.
  assign any_winner = |winner;

  always_comb begin
    logic [DEPTH-1:0] candidates;
    logic             seen;
    candidates = any_winner ? winner : valid;
    seen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      pick[i] = candidates[i] && !seen;
      seen = seen || candidates[i];
    end
  end

  always_comb begin
    issue_slot = '0;
    issue_deadline = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (pick[i]) begin
        issue_slot = issue_slot | entry_slot[i];
        issue_deadline = issue_deadline | entry_deadline[i];
      end
    end
  end

  assign nonempty = |valid;
  assign issue_fire = issue_allowed && nonempty;
  assign level = valid_count;

  // newly ready jobs of this class
  logic mine0;
  logic mine1;
  logic mine_alloc;
  logic room;
  logic open;
  logic take0;
  logic take1;
  logic take_alloc;
  logic refill_go;
  logic read_now;
  logic [6:0] read_address;

  assign mine0 = ready_valid[0] && ready_slot[0][8:7] == CLASS;
  assign mine1 = ready_valid[1] && ready_slot[1][8:7] == CLASS;
  assign mine_alloc = alloc_ready_valid && alloc_ready_slot[8:7] == CLASS;

  // One job per cycle may head for the window, and only while no job of the
  // class waits in the mask. Every other one is marked in the mask.
  assign room = valid_count + {4'd0, insert_pending} < 5'(DEPTH);
  assign open = room && !mask_nonempty && !refill_pending;
  assign take0 = open && mine0;
  assign take1 = open && mine1 && !mine0;
  assign take_alloc = open && mine_alloc && !mine0 && !mine1;
  assign refill_go = refill_pending && room;
  assign read_now = take0 || take1 || refill_go;

  always_comb begin
    if (take0) begin
      read_address = ready_slot[0][6:0];
    end else if (take1) begin
      read_address = ready_slot[1][6:0];
    end else begin
      read_address = refill_slot;
    end
  end

  // low context half and its write buffer
  logic        buffer_hit;
  logic [23:0] buffer_hit_deadline;

  context_buffer #(
    .WIDTH (24)
  ) u_buffer (
    .clk             (clk),
    .reset           (reset),
    .read_valid      (read_now),
    .read_slot       (read_address),
    .hit             (buffer_hit),
    .hit_data        (buffer_hit_deadline),
    .write_valid     (context_write_valid),
    .write_slot      (context_write_slot),
    .write_data      (context_write_deadline),
    .write_room      (context_write_room),
    .full            (),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data)
  );

  // insert stage
  always_ff @(posedge clk) begin
    if (reset) begin
      insert_pending <= 1'b0;
    end else begin
      insert_pending <= read_now || take_alloc;
    end
  end

  always_ff @(posedge clk) begin
    insert_direct <= take_alloc;
    insert_slot <= take_alloc ? alloc_ready_slot[6:0] : read_address;
    insert_deadline <= alloc_ready_deadline;
    forward_hit <= buffer_hit;
    forward_deadline <= buffer_hit_deadline;
  end

  logic [23:0] new_deadline;
  logic [DEPTH-1:0] new_before;
  logic [DEPTH-1:0] insert_at;

  always_comb begin
    if (insert_direct) begin
      new_deadline = insert_deadline;
    end else if (forward_hit) begin
      new_deadline = forward_deadline;
    end else begin
      new_deadline = sram_read_data[23:0];
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      insert_at[i] = insert_pending && !valid[i] && !seen;
      seen = seen || !valid[i];
    end
  end

  // Ties go to the entry already in the window.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      new_before[j] = earlier(new_deadline, entry_deadline[j]);
    end
  end

  // Entry data and the order matrix change only on an insert.
  logic entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (insert_pending || reset),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_at[i]) begin
        entry_slot[i] <= insert_slot;
        entry_deadline[i] <= new_deadline;
      end
      for (int j = i + 1; j < DEPTH; j++) begin
        if (insert_at[i]) begin
          order[i][j] <= new_before[j];
        end else if (insert_at[j]) begin
          order[i][j] <= !new_before[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      valid_count <= 5'd0;
    end else begin
      valid <= (valid & ~(pick & {DEPTH{issue_fire}})) | insert_at;
      valid_count <= valid_count + {4'd0, insert_pending} - {4'd0, issue_fire};
    end
  end

  // rotating search of the mask
  logic [127:0] upper;
  logic [127:0] search_bits;
  logic [6:0]   found_index;
  logic         found;
  logic         search;

  assign upper = mask & ({128{1'b1}} << refill_pointer);
  assign search_bits = |upper ? upper : mask;

  always_comb begin
    logic [127:0]     level_valid;
    logic [127:0][6:0] level_index;
    level_valid = search_bits;
    for (int i = 0; i < 128; i++) begin
      level_index[i] = 7'(i);
    end
    for (int width = 64; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level_index[i] = level_valid[2*i] ? level_index[2*i] : level_index[2*i+1];
        level_valid[i] = level_valid[2*i] || level_valid[2*i+1];
      end
    end
    found = level_valid[0];
    found_index = level_index[0];
  end

  assign search = found && (!refill_pending || refill_go);

  logic [127:0] mark;

  always_comb begin
    mark = '0;
    if (mine0 && !take0) begin
      mark[ready_slot[0][6:0]] = 1'b1;
    end
    if (mine1 && !take1) begin
      mark[ready_slot[1][6:0]] = 1'b1;
    end
    if (mine_alloc && !take_alloc) begin
      mark[alloc_ready_slot[6:0]] = 1'b1;
    end
  end

  logic [127:0] mask_next;

  always_comb begin
    mask_next = mask | mark;
    if (search) begin
      mask_next[found_index] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mask <= '0;
      mask_nonempty <= 1'b0;
      refill_pending <= 1'b0;
      refill_pointer <= 7'd0;
    end else begin
      mask <= mask_next;
      mask_nonempty <= |mask_next;
      if (search) begin
        refill_pending <= 1'b1;
        refill_pointer <= found_index + 7'd1;
      end else if (refill_go) begin
        refill_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search) begin
      refill_slot <= found_index;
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
    if (checking && !reset && insert_pending) begin
      assert (!(&valid)) else $error("insert into a full window of class %0d", CLASS);
    end
    if (checking && !reset) begin
      assert ((mark & mask) == '0) else $error("job of class %0d marked twice", CLASS);
    end
  end

endmodule
