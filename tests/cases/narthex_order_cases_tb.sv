// Directed cases on the top-level testbench for blocked rings and lanes
module narthex_order_cases_tb;

  import narthex_model_pkg::*;

  narthex_seq_tb bench ();

  string case_name = "";

  // The cases keep the FFT port idle, like the other directed cases,
  // because the metal-only ECO rehearsal drives reserved context bit 108
  // there and its sign-off runs them with the released bench and model.

  // A ring 4 job waits a cycle in the input buffer, then passes its ring,
  // the lane buffer, the scoreboard, the window and the context read. We
  // measured 9 cycles from acceptance to offer and allow a few more.
  localparam int BYPASS_OFFER_LIMIT = 16;

  // desc_ready falls as the second buffer entry is taken and rises once the
  // younger entry has gone to its own ring.
  localparam int BYPASS_READY_LIMIT = 3;

  // Ring 3 fills while channel estimation holds every job it takes, so 64
  // jobs keep their slots and 256 descriptors wait behind them. One more
  // waits in the input buffer, and a ring 4 descriptor follows it.
  // Checks that a full ring 3 holds up neither the ring 4 job nor desc_ready.
  task automatic blocked_ring();
    int mimo_index;
    int waited;
    longint filled_at;
    longint accepted_at;
    longint ready_again;
    bit [15:0] level;
    job entry;
    bench.watchdog_cycles = 20000;
    bench.configure_engines(6, 14, 100);
    bench.hold_next[1] = 1000;

    // ring 3 full
    for (int i = 0; i < 320; i++) begin
      bench.push(bench.make_leaf(3, 100000));
      bench.core_cycles(2);
    end
    filled_at = bench.cycle;
    bench.core_cycles(20);
    bench.register_read(REG_RING_LEVEL + 3, level);
    if (level != 256) bench.fail($sformatf("RING_LEVEL 3 reads %0d with ring 3 full", level));
    if (!bench.desc_ready) bench.fail("desc_ready low with ring 3 full and the input buffer empty");
    while (bench.cycle < filled_at + 100) bench.core_cycles(1);

    // one more for ring 3, and one for ring 4 in the next cycle
    mimo_index = bench.ring_pushed[4];
    bench.push(bench.make_leaf(3, 100000));
    bench.push(bench.make_leaf(4, 100000));
    waited = 0;
    while (bench.job_at(4, mimo_index) == null && waited < 20) begin
      bench.core_cycles(1);
      waited++;
    end
    entry = bench.job_at(4, mimo_index);
    if (entry == null) begin
      bench.fail("the ring 4 descriptor was not accepted behind the ring 3 one");
    end else begin
      accepted_at = entry.accept_cycle;
      ready_again = -1;
      waited = 0;
      while (waited < 200 && (entry.offered_cycle < 0 || ready_again < 0)) begin
        if (ready_again < 0 && bench.desc_ready) ready_again = bench.cycle;
        bench.core_cycles(1);
        waited++;
      end
      bench.register_read(REG_RING_LEVEL + 3, level);
      $display("blocked_ring: ring 4 job in slot %0d accepted in cycle %0d, offered in %0d, desc_ready high again in %0d, RING_LEVEL 3 %0d",
               entry.slot, accepted_at, entry.offered_cycle, ready_again, level);

      // The model takes the offer only with the slot that it gave the job.
      if (entry.offered_cycle < 0)
        bench.fail("the ring 4 job was never offered on eng_mimo while ring 3 was full");
      else if (entry.offered_cycle - accepted_at > BYPASS_OFFER_LIMIT)
        bench.fail($sformatf("the ring 4 job was offered %0d cycles after its acceptance, the limit is %0d",
                             entry.offered_cycle - accepted_at, BYPASS_OFFER_LIMIT));
      if (ready_again < 0)
        bench.fail("desc_ready stayed low while ring 3 was full");
      else if (ready_again - accepted_at > BYPASS_READY_LIMIT)
        bench.fail($sformatf("desc_ready rose %0d cycles after the ring 4 acceptance, the limit is %0d",
                             ready_again - accepted_at, BYPASS_READY_LIMIT));
      if (level != 256) bench.fail($sformatf("RING_LEVEL 3 reads %0d after the ring 4 job went by", level));
    end

    // channel estimation lets its jobs go
    bench.hold_next[1] = 0;
    bench.release_all(1, bench.cycle + 2);
    bench.wait_idle();
    bench.check_registers_quiet();
  endtask

  // The control processor takes a record only in cycles in which 7 or
  // fewer places are free, so the queue stays at its margin. Lane 0 takes
  // rings 2 and 3 in turn and lane 1 rings 4 and 6. The queue reaches the
  // margin after about 1,000 pushes, and the jobs allocated by then keep it
  // one record higher while they finish. From then on the block allocates
  // about one job every two cycles, each in the place that a record taken
  // frees, and lane 0 keeps a head waiting throughout. Lane 1 descriptors
  // pushed after the first 1,500 are checked.
  localparam int MARGIN_PUSHES = 3000;
  localparam int MARGIN_WARMUP = 1500;
  localparam int MARGIN_FREE_LIMIT = 7;

  // A lane 1 descriptor is offered 9 cycles after its acceptance on a block
  // clear of the margin. At the margin its head loses at most one turn to
  // lane 0 and goes first at the next, and turns come every two cycles, so
  // it can lose 4 cycles. We allow 3 more.
  localparam int LANE_OFFER_LIMIT = 16;

  bit throttling = 1'b0;

  // The bench drives cq_ready from its grants after each rising edge, which
  // is a cycle late for this. We set cq_ready itself at the falling edge,
  // from the records expected after the rising one, and the grants to match.
  always @(negedge bench.core_clk) begin
    if (throttling) begin
      bench.cq_grants = QUEUE_CAPACITY - bench.model.expected_total <= MARGIN_FREE_LIMIT ? 1 : 0;
      bench.cq_ready = bench.cq_grants > 0;
    end
  end

  // Checks that lane 1 heads are offered within LANE_OFFER_LIMIT cycles while lane 0 always has one at the margin.
  task automatic margin_lanes();
    int lane1_ring[$];
    int lane1_index[$];
    int lane0_pushes;
    int lane1_count;
    longint lane0_issued;
    longint desc_stalls;
    longint start;
    longint waited;
    longint wait_max;
    int level_min;
    int level_max;
    int late;
    int never;
    bit [15:0] queue_level;
    bit [15:0] ring_level;
    job entry;
    bench.watchdog_cycles = 20000;
    bench.configure_engines(1, 1, 100);
    throttling = 1'b1;

    // rings 2 and 3 in turn, and 4 or 6 every 25th
    start = bench.cycle;
    lane0_issued = bench.issued_class[0] + bench.issued_class[1];
    desc_stalls = bench.desc_stall_cycles;
    lane0_pushes = 0;
    lane1_count = 0;
    level_min = QUEUE_CAPACITY;
    level_max = 0;
    for (int i = 0; i < MARGIN_PUSHES; i++) begin
      int ring;
      if (i % 25 == 24) begin
        ring = lane1_count % 2 == 0 ? 4 : 6;
        lane1_count++;
        if (i >= MARGIN_WARMUP) begin
          lane1_ring.push_back(ring);
          lane1_index.push_back(bench.ring_pushed[ring]);
        end
      end else begin
        ring = lane0_pushes % 2 == 0 ? 2 : 3;
        lane0_pushes++;
      end
      bench.push(bench.make_leaf(ring, 100000));
      bench.core_cycles(1);
      if (i >= MARGIN_WARMUP) begin
        if (bench.model.expected_total < level_min) level_min = bench.model.expected_total;
        if (bench.model.expected_total > level_max) level_max = bench.model.expected_total;
      end
      if (i == 2000) begin
        fork
          begin
            bench.register_read(REG_CQ_LEVEL, queue_level);
            bench.register_read(REG_RING_LEVEL + 2, ring_level);
          end
        join_none
      end
    end
    lane0_issued = bench.issued_class[0] + bench.issued_class[1] - lane0_issued;
    desc_stalls = bench.desc_stall_cycles - desc_stalls;
    while (bench.desc_fifo.size() > 0) bench.core_cycles(1);
    bench.core_cycles(LANE_OFFER_LIMIT + 1);

    // offers of lane 1 jobs
    late = 0;
    never = 0;
    wait_max = 0;
    foreach (lane1_ring[i]) begin
      entry = bench.job_at(lane1_ring[i], lane1_index[i]);
      if (entry == null || entry.offered_cycle < 0) begin
        never++;
        continue;
      end
      waited = entry.offered_cycle - entry.accept_cycle;
      if (waited > wait_max) wait_max = waited;
      if (waited > LANE_OFFER_LIMIT) late++;
    end
    $display("margin_lanes: in %0d cycles of pushes, %0d lane 0 jobs issued and desc_ready low in %0d cycles",
             MARGIN_PUSHES, lane0_issued, desc_stalls);
    $display("margin_lanes: queue at %0d to %0d records, CQ_LEVEL %0d and RING_LEVEL 2 %0d in cycle %0d",
             level_min, level_max, queue_level, ring_level, 2000);
    $display("margin_lanes: %0d lane 1 descriptors checked, %0d never offered, %0d offered late, longest wait %0d cycles",
             lane1_ring.size(), never, late, wait_max);
    if (level_min < QUEUE_CAPACITY - MARGIN_FREE_LIMIT - 1 || level_max > QUEUE_CAPACITY - MARGIN_FREE_LIMIT ||
        queue_level < QUEUE_CAPACITY - 16)
      bench.fail($sformatf("the queue left its margin (%0d to %0d records, CQ_LEVEL %0d)", level_min, level_max,
                           queue_level));
    if (ring_level == 0) bench.fail("lane 0 had no descriptor waiting in ring 2");
    if (never > 0 || late > 0)
      bench.fail($sformatf("%0d of %0d lane 1 descriptors not offered within %0d cycles of their acceptance, %0d never",
                           never + late, lane1_ring.size(), LANE_OFFER_LIMIT, never));

    // queue read freely again
    throttling = 1'b0;
    bench.cq_grants = -1;
    bench.wait_idle();
    bench.check_registers_quiet();
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    wait (bench.case_running);
    case (case_name)
      "blocked_ring": blocked_ring();
      "margin_lanes": margin_lanes();
      default: bench.fail($sformatf("unknown case %s", case_name));
    endcase
    bench.case_running = 1'b0;
  end

endmodule
