// Self-checking top-level testbench of Narthex-SEQ
module narthex_seq_tb;

  import narthex_model_pkg::*;
  import narthex_stimulus_pkg::*;

  // clocks and resets
  real core_period = 1.176;
  real ring_period = 5.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // ports
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         cq_valid;
  logic         cq_ready = 1'b0;
  logic [63:0]  cq_data;
  logic         cfg_in_valid = 1'b0;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_out_valid;
  logic [31:0]  cfg_out_data;
  logic [23:0]  time_gray = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [3:0]   eng_valid;
  logic [3:0]   eng_ready = '0;
  logic [127:0] eng_context [4];
  logic [3:0]   cpl_valid = '0;
  logic [3:0]   cpl_ready;
  logic [15:0]  cpl_data [4] = '{default: '0};
  logic         llr_in_valid = 1'b0;
  logic [255:0] llr_in_data = '0;
  logic         llr_out_valid;
  logic [255:0] llr_out_data;

  narthex_seq dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .cq_valid          (cq_valid),
    .cq_ready          (cq_ready),
    .cq_data           (cq_data),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_data       (cfg_in_data),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_data      (cfg_out_data),
    .time_gray         (time_gray),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .eng_fft_valid     (eng_valid[0]),
    .eng_fft_ready     (eng_ready[0]),
    .eng_fft_context   (eng_context[0]),
    .eng_chest_valid   (eng_valid[1]),
    .eng_chest_ready   (eng_ready[1]),
    .eng_chest_context (eng_context[1]),
    .eng_mimo_valid    (eng_valid[2]),
    .eng_mimo_ready    (eng_ready[2]),
    .eng_mimo_context  (eng_context[2]),
    .eng_ldpc_valid    (eng_valid[3]),
    .eng_ldpc_ready    (eng_ready[3]),
    .eng_ldpc_context  (eng_context[3]),
    .cpl_fft_valid     (cpl_valid[0]),
    .cpl_fft_ready     (cpl_ready[0]),
    .cpl_fft_data      (cpl_data[0]),
    .cpl_chest_valid   (cpl_valid[1]),
    .cpl_chest_ready   (cpl_ready[1]),
    .cpl_chest_data    (cpl_data[1]),
    .cpl_mimo_valid    (cpl_valid[2]),
    .cpl_mimo_ready    (cpl_ready[2]),
    .cpl_mimo_data     (cpl_data[2]),
    .cpl_ldpc_valid    (cpl_valid[3]),
    .cpl_ldpc_ready    (cpl_ready[3]),
    .cpl_ldpc_data     (cpl_data[3]),
    .llr_in_valid      (llr_in_valid),
    .llr_in_data       (llr_in_data),
    .llr_out_valid     (llr_out_valid),
    .llr_out_data      (llr_out_data)
  );

  string test_name = "workload";
  int seed = 1;
  narthex_model model = new();
  prng random = new(1);
  traffic_generator generator = new(model, random);

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts off the core edges so the two never coincide at time 0.
  initial begin
    #0.3;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // failures

  int failures = 0;
  bit trace = 1'b0;
  longint cycle = 0;

  // Set by +test=case while a directed case of tests/cases drives the bench
  // from its own top. The case clears it when it ends.
  bit case_running = 1'b0;

  function automatic void fail(string text);
    failures++;
    if (text.substr(0, 4) == "cycle") $display("BENCH FAIL: %s", text);
    else $display("BENCH FAIL: cycle %0d: %s", cycle, text);
    if (failures >= 12) begin
      $display("BENCH FAIL: stopping after %0d errors", failures);
      $finish;
    end
  endfunction

  function automatic void report_model_errors();
    while (model.errors.size() > 0) fail(model.errors.pop_front());
  endfunction

  // core side state

  longint watchdog_cycles = 200000;
  bit [23:0] timebase = '0;
  bit time_phase = 1'b0;
  bit armed = 1'b0;

  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_was_reset = 1'b0;
  bit core_gated = 1'b0;
  int core_resets = 0;
  bit first_desc_after_reset = 1'b0;
  bit [3:0] first_cpl_after_reset = '0;

  bit [127:0] desc_fifo[$];
  int ring_pushed[RINGS] = '{default: 0};
  bit generator_on = 1'b0;
  int desc_gap_percent = 0;
  bit desc_presenting = 1'b0;

  typedef struct {
    bit [127:0] job_context;
    longint due;
    bit held;
  } engine_job_t;

  engine_job_t engine_jobs[4][$];
  bit [15:0] inject[4][$];
  bit presenting[4] = '{default: 0};
  bit presenting_injected[4] = '{default: 0};
  bit [15:0] presented_word[4] = '{default: 0};
  int ready_percent[4] = '{default: 100};
  int latency_min[4] = '{default: 6};
  int latency_max[4] = '{default: 14};
  int long_latency_percent = 0;
  int long_latency = 200;
  int hold_next[4] = '{default: 0};
  bit hold_slot[SLOTS] = '{default: 0};
  bit reserved_only = 1'b0;
  int cq_ready_percent = 100;
  int cq_grants = -1;

  bit last_eng_stall[4] = '{default: 0};
  bit last_eng_valid[4] = '{default: 0};
  logic [127:0] last_eng_context[4];
  bit last_cq_stall = 1'b0;
  bit [23:0] cq_offer_time = '0;
  longint cq_offer_cycle = 0;
  logic [63:0] last_cq_data = '0;

  // records taken while a directed test watches the queue
  typedef struct {
    int kind;
    int slot;
    longint offered;
    longint taken;
  } record_seen_t;

  record_seen_t records_seen[$];
  bit logging_records = 1'b0;

  // statistics
  longint issued_total = 0;
  int issued_class[4] = '{default: 0};
  int four_issue_cycles = 0;
  int desc_stall_cycles = 0;
  int cpl_stall_cycles = 0;
  int completions_class[4] = '{default: 0};
  longint completions_total = 0;
  longint records_total = 0;
  longint accepted_total = 0;
  longint last_activity = 0;
  int record_backlog_max = 0;
  int cq_idle_cycles = 0;
  bit stall_allowed = 1'b0;

  // LLR history
  logic llr_history_valid[8];
  logic [255:0] llr_history_data[8];
  int llr_samples = 0;
  int llr_mismatches[7] = '{default: 0};

  function automatic void push(bit [127:0] word);
    desc_fifo.push_back(word);
    ring_pushed[word[2:0]]++;
  endfunction

  function automatic int slot_ahead(int ring, int ahead);
    return ring * 64 + (ring_pushed[ring] + ahead) % 64;
  endfunction

  function automatic bit [40:0] random_params();
    bit [40:0] params;
    params[31:0] = random.next();
    params[40:32] = 9'(random.next());
    return params;
  endfunction

  function automatic bit [127:0] make_job(int ring, int pred_count, int successors[$], int deadline_offset);
    return pack_descriptor(ring, pred_count, successors, timebase + 24'(deadline_offset), random_params());
  endfunction

  function automatic bit [127:0] make_leaf(int ring, int deadline_offset);
    int none[$];
    return make_job(ring, 0, none, deadline_offset);
  endfunction

  function automatic job job_at(int ring, int index);
    if (index >= model.ring_jobs[ring].size()) return null;
    return model.ring_jobs[ring][index];
  endfunction

  // core reset tracking

  function automatic void track_core_reset();
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (core_low_edges >= 3) core_was_reset = 1'b1;
    core_gated = core_low_edges >= 3 || (core_was_reset && core_rst_n && core_high_edges <= 2);
    if (core_rst_n && core_high_edges > 2) core_was_reset = 1'b0;
  endfunction

  // The engine cluster is reset with the core, so its jobs go too; a test
  // that wants a stale completion injects it afterwards.
  function automatic void reset_core_side();
    model.reset();
    generator_on = 1'b0;
    for (int c = 0; c < 4; c++) begin
      engine_jobs[c].delete();
      inject[c].delete();
      presenting[c] = 1'b0;
      presenting_injected[c] = 1'b0;
      hold_next[c] = 0;
      last_eng_stall[c] = 1'b0;
      last_eng_valid[c] = 1'b0;
    end
    last_cq_stall = 1'b0;
    foreach (hold_slot[s]) hold_slot[s] = 1'b0;
    for (int r = 0; r < RINGS; r++) ring_pushed[r] = 0;
    foreach (desc_fifo[i]) ring_pushed[desc_fifo[i][2:0]]++;
    foreach (clear_low[address]) begin
      clear_low[address] = 0;
      clear_high[address] = 0;
    end
    core_resets++;
    armed = 1'b1;
  endfunction

  function automatic void check_gated_ports();
    if (desc_ready) fail($sformatf("desc_ready high %0d edges into a core reset", core_low_edges));
    if (cq_valid) fail("cq_valid high during a core reset");
    if (cpl_ready != 0) fail($sformatf("cpl ready %b during a core reset", cpl_ready));
    if (eng_valid != 0) fail($sformatf("engine valid %b during a core reset", eng_valid));
  endfunction

  // port observation

  function automatic void observe_descriptor();
    job entry;
    if (desc_valid && desc_ready) begin
      entry = model.accept(desc_data);
      if (trace)
        $display("TRACE %0d accept ring %0d slot %0d pred %0d succ %0d: %0d %0d %0d %0d %0d %0d deadline %h",
                 cycle, entry.ring, entry.slot, entry.pred_count, entry.succ_count, entry.succ[0], entry.succ[1],
                 entry.succ[2], entry.succ[3], entry.succ[4], entry.succ[5], entry.deadline);
      void'(desc_fifo.pop_front());
      accepted_total++;
      last_activity = cycle;
      desc_presenting = 1'b0;
    end else if (desc_valid) begin
      desc_stall_cycles++;
    end
  endfunction

  function automatic void observe_engines();
    int issues;
    int latency;
    job entry;
    engine_job_t taken;
    issues = 0;
    for (int c = 0; c < 4; c++) begin
      if (last_eng_stall[c] && (!eng_valid[c] || eng_context[c] !== last_eng_context[c]))
        fail($sformatf("engine port %0d withdrew or changed its job_context before the transfer", c));
      if (eng_valid[c]) model.offered(eng_context[c], !last_eng_valid[c]);
      if (eng_valid[c] && eng_ready[c]) begin
        if (reserved_only && c != 0 && eng_context[c][15:12] / 2 != c)
          fail($sformatf("class %0d took monitor %0d while the shared ones were all held", c, eng_context[c][15:12]));
        if (trace)
          $display("TRACE %0d issue class %0d slot %0d tag %h", cycle, c, eng_context[c][8:0], eng_context[c][15:9]);
        model.issue(c, eng_context[c]);
        entry = model.current(eng_context[c][8:0]);
        if (entry != null) entry.issue_order = issued_class[c];
        latency = random.range(latency_min[c], latency_max[c]);
        if (random.chance(long_latency_percent)) latency = long_latency;
        taken.job_context = eng_context[c];
        taken.due = cycle + latency - 1;
        if (hold_slot[eng_context[c][8:0]]) begin
          taken.held = 1'b1;
          hold_slot[eng_context[c][8:0]] = 1'b0;
        end else begin
          taken.held = hold_next[c] > 0;
          if (hold_next[c] > 0) hold_next[c]--;
        end
        engine_jobs[c].push_back(taken);
        issues++;
        issued_class[c]++;
        issued_total++;
        last_activity = cycle;
      end
      last_eng_stall[c] = eng_valid[c] && !eng_ready[c];
      last_eng_context[c] = eng_context[c];
      last_eng_valid[c] = eng_valid[c];
    end
    if (issues == 4) four_issue_cycles++;
  endfunction

  function automatic void observe_completions();
    for (int c = 0; c < 4; c++) begin
      if (cpl_valid[c] && cpl_ready[c]) begin
        if (trace) $display("TRACE %0d complete class %0d slot %0d tag %h", cycle, c, cpl_data[c][8:0], cpl_data[c][15:9]);
        model.complete(c, cpl_data[c]);
        if (presenting_injected[c]) begin
          void'(inject[c].pop_front());
        end else begin
          foreach (engine_jobs[c][i]) begin
            if (engine_jobs[c][i].job_context[15:0] == presented_word[c]) begin
              engine_jobs[c].delete(i);
              break;
            end
          end
        end
        presenting[c] = 1'b0;
        presenting_injected[c] = 1'b0;
        completions_class[c]++;
        completions_total++;
        last_activity = cycle;
      end else if (cpl_valid[c]) begin
        cpl_stall_cycles++;
      end
    end
  endfunction

  function automatic void observe_queue();
    if (last_cq_stall && (!cq_valid || cq_data !== last_cq_data))
      fail("completion queue withdrew or changed its record before the transfer");
    if (model.expected_total > record_backlog_max) record_backlog_max = model.expected_total;
    if (!cq_valid && cq_ready && model.expected_total > 2) cq_idle_cycles++;
    if (cq_valid && !last_cq_stall) begin
      cq_offer_time = timebase;
      cq_offer_cycle = cycle;
    end
    if (cq_valid && cq_ready) begin
      if (trace)
        $display("TRACE %0d record kind %0d slot %0d tag %h source %0d sequence %0d", cycle, cq_data[2:0],
                 cq_data[11:3], cq_data[18:12], cq_data[27:19], cq_data[63:52]);
      model.record(cq_data, cq_offer_time);
      if (cq_grants > 0) cq_grants--;
      if (logging_records) records_seen.push_back('{int'(cq_data[2:0]), int'(cq_data[11:3]), cq_offer_cycle, cycle});
      records_total++;
      last_activity = cycle;
    end
    last_cq_stall = cq_valid && !cq_ready;
    last_cq_data = cq_data;
  endfunction

  // LLR feedthrough, compared at every depth from one to six stations
  function automatic void check_llr();
    int index;
    index = int'(cycle % 8);
    if (llr_samples >= 8) begin
      for (int depth = 1; depth <= 6; depth++) begin
        int past;
        past = int'((cycle - depth) % 8);
        if (llr_out_valid !== llr_history_valid[past] || llr_out_data !== llr_history_data[past])
          llr_mismatches[depth]++;
      end
      if (llr_out_valid !== llr_history_valid[int'((cycle - 3) % 8)] ||
          llr_out_data !== llr_history_data[int'((cycle - 3) % 8)])
        fail($sformatf("LLR output differs from the input three cycles earlier (valid %b)", llr_out_valid));
    end
    llr_history_valid[index] = llr_in_valid;
    llr_history_data[index] = llr_in_data;
    llr_samples++;
  endfunction

  // drivers

  function automatic void drive_descriptor();
    if (generator_on) begin
      while (desc_fifo.size() < 3 && !generator.idle()) push(generator.next(timebase));
      if (generator.draining && generator.idle()) generator_on = 1'b0;
      if (!generator.draining && desc_fifo.size() < 3) push(generator.next(timebase));
    end
    if (desc_fifo.size() > 0 && (desc_presenting || !random.chance(desc_gap_percent))) begin
      desc_valid <= 1'b1;
      desc_data <= desc_fifo[0];
      desc_presenting = 1'b1;
    end else begin
      desc_valid <= 1'b0;
      desc_data <= {random.next(), random.next(), random.next(), random.next()};
      desc_presenting = 1'b0;
    end
  endfunction

  function automatic void drive_engines();
    int best;
    for (int c = 0; c < 4; c++) begin
      eng_ready[c] <= random.chance(ready_percent[c]);
      if (!presenting[c]) begin
        if (inject[c].size() > 0) begin
          presenting[c] = 1'b1;
          presenting_injected[c] = 1'b1;
          presented_word[c] = inject[c][0];
        end else begin
          best = -1;
          foreach (engine_jobs[c][i]) begin
            if (engine_jobs[c][i].held || engine_jobs[c][i].due > cycle) continue;
            if (best < 0 || engine_jobs[c][i].due < engine_jobs[c][best].due) best = i;
          end
          if (best >= 0) begin
            presenting[c] = 1'b1;
            presented_word[c] = engine_jobs[c][best].job_context[15:0];
          end
        end
      end
      cpl_valid[c] <= presenting[c];
      cpl_data[c] <= presenting[c] ? presented_word[c] : 16'(random.next());
    end
  endfunction

  function automatic void drive_llr();
    llr_in_valid <= random.next() % 2 == 1;
    llr_in_data <= {random.next(), random.next(), random.next(), random.next(),
                    random.next(), random.next(), random.next(), random.next()};
  endfunction

  function automatic bit work_pending();
    if (desc_fifo.size() > 0) return 1;
    for (int c = 0; c < 4; c++) begin
      if (presenting[c]) return 1;
      if (model.ready_jobs[c].size() > 0 && model.control[c] && ready_percent[c] > 0) return 1;
    end
    return model.expected_total > 0 && cq_ready_percent > 0;
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    track_core_reset();
    model.set_time(cycle, timebase);
    if (core_gated && armed) check_gated_ports();
    if (core_low_edges == 3) reset_core_side();
    if (core_rst_n && core_high_edges == 3) begin
      first_desc_after_reset = desc_valid && desc_ready;
      first_cpl_after_reset = cpl_valid & cpl_ready;
    end

    if (!core_gated && armed) begin
      observe_descriptor();
      observe_engines();
      observe_completions();
      observe_queue();
      model.tick();
    end else begin
      desc_presenting = desc_valid;
    end
    check_llr();
    sample_backlog();
    report_model_errors();

    if (!work_pending()) last_activity = cycle;
    if (armed && !stall_allowed && cycle - last_activity > 4000) begin
      fail($sformatf("no transfer at any port for 4000 cycles: %0d descriptors queued, %0d records expected, ready %0d %0d %0d %0d",
                     desc_fifo.size(), model.expected_total, model.ready_jobs[0].size(), model.ready_jobs[1].size(),
                     model.ready_jobs[2].size(), model.ready_jobs[3].size()));
      last_activity = cycle;
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $finish;
    end

    drive_descriptor();
    drive_engines();
    if (cq_grants < 0) cq_ready <= random.chance(cq_ready_percent);
    else cq_ready <= cq_grants > 0;
    drive_llr();
    time_phase = !time_phase;
    if (time_phase) timebase = timebase + 24'd1;
    time_gray <= timebase ^ (timebase >> 1);
  end

  // register ring

  longint ring_cycle = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_was_reset = 1'b0;
  bit node_reset_now = 1'b0;
  bit previous_valid = 1'b0;
  bit [31:0] previous_word = '0;
  bit previous_node_reset = 1'b0;
  realtime previous_time = 0;
  realtime ring_rise_time = 0;
  realtime core_reset_change = 0;
  bit node_pending = 1'b0;
  bit node_pending_fuzzy = 1'b0;
  bit [31:0] node_request = '0;
  bit [31:0] ring_tx[$];
  bit [31:0] ring_answers[$];
  bit [31:0] ring_in_place[$];
  bit [31:0] forced_word = '0;
  int forced_high_edge = -1;
  int words_passed = 0;
  int answers_seen = 0;

  always @(posedge core_rst_n or negedge core_rst_n) core_reset_change = $realtime;

  // A reset pin alone must not move an output: they change only after clock edges.
  logic [11:0] outputs_at_reset_edge;

  always @(core_rst_n or ring_rst_n) begin
    outputs_at_reset_edge = {desc_ready, cq_valid, cpl_ready, eng_valid, cfg_out_valid, llr_out_valid};
    #0.1;
    if (armed && {desc_ready, cq_valid, cpl_ready, eng_valid, cfg_out_valid, llr_out_valid} !== outputs_at_reset_edge)
      fail("a control output changed with a reset pin between clock edges");
  end

  // 0 running, 1 in reset, 2 too close to a reset edge to say
  function automatic int core_seen_by_node(realtime at);
    realtime since;
    since = at - core_reset_change;
    if (!core_rst_n) return since >= 3 * core_period + 3 * ring_period ? 1 : 2;
    return since >= 4 * core_period + 3 * ring_period ? 0 : 2;
  endfunction

  function automatic bit is_own_request(bit [31:0] word);
    return word[31:28] == 4'(NODE_ID) && !word[27];
  endfunction

  function automatic void check_in_place(bit [31:0] request, int status_a, int status_b);
    if (!cfg_out_valid) begin
      fail($sformatf("request %h got no in-place answer", request));
      return;
    end
    if (cfg_out_data[31:28] != 4'(NODE_ID) || !cfg_out_data[27] || cfg_out_data[26] != request[26] ||
        cfg_out_data[23:16] != request[23:16] || cfg_out_data[15:0] != request[15:0] ||
        !(cfg_out_data[25:24] == 2'(status_a) || cfg_out_data[25:24] == 2'(status_b)))
      fail($sformatf("request %h answered in place with %h, expected status %0d", request, cfg_out_data, status_a));
    ring_in_place.push_back(cfg_out_data);
  endfunction

  function automatic void check_answer(bit [31:0] answer);
    int address;
    int expected_status;
    bit [15:0] value;
    address = node_request[23:16];
    answers_seen++;
    model.control_pending = 1'b0;
    if (answer[31:28] != 4'(NODE_ID) || !answer[27] || answer[26] != node_request[26] ||
        answer[23:16] != node_request[23:16]) begin
      fail($sformatf("answer %h does not match request %h", answer, node_request));
      return;
    end
    ring_answers.push_back(answer);
    if ((answer[25:24] != STATUS_OK || node_request[26]) && answer[15:0] != node_request[15:0])
      fail($sformatf("answer %h does not carry the data field of request %h", answer, node_request));
    if (node_pending_fuzzy) begin
      if (answer[25:24] != STATUS_OK && answer[25:24] != STATUS_RESET)
        fail($sformatf("answer %h to a request met by a core reset", answer));
      else if (answer[25:24] == STATUS_OK && !node_request[26] && address == REG_ID && answer[15:0] != 16'h4E53)
        fail($sformatf("answer %h to a read of ID met by a core reset", answer));
      return;
    end
    if (node_request[26]) expected_status = model.write_register(address, node_request[15:0]);
    else expected_status = model.read_register(address, value);
    if (answer[25:24] != 2'(expected_status)) begin
      fail($sformatf("request %h answered with status %0d, expected %0d", node_request, answer[25:24], expected_status));
      return;
    end
    if (expected_status != STATUS_OK) return;
    if (node_request[26] && answer[15:0] != node_request[15:0])
      fail($sformatf("write %h echoed %h", node_request, answer[15:0]));
    if (!node_request[26] && !model.dynamic_register(address) && answer[15:0] != value)
      fail($sformatf("register %02h read %h, expected %h", address, answer[15:0], value));
  endfunction

  // Checks the word that the node loaded at the previous ring edge.
  function automatic void check_ring_output();
    int view;
    if (previous_node_reset) begin
      node_pending = 1'b0;
      if (cfg_out_valid !== previous_valid || (previous_valid && cfg_out_data !== previous_word))
        fail($sformatf("word %h not passed through during a ring reset (out %b %h)", previous_word, cfg_out_valid, cfg_out_data));
      else if (previous_valid) words_passed++;
      return;
    end
    if (!previous_valid) begin
      if (cfg_out_valid) begin
        if (!node_pending) fail($sformatf("node sent %h with nothing to answer", cfg_out_data));
        else check_answer(cfg_out_data);
        node_pending = 1'b0;
      end
      return;
    end
    if (!is_own_request(previous_word)) begin
      if (!cfg_out_valid || cfg_out_data !== previous_word)
        fail($sformatf("word %h for another node came out as %b %h", previous_word, cfg_out_valid, cfg_out_data));
      else words_passed++;
      return;
    end
    view = core_seen_by_node(previous_time);
    if (node_pending) begin
      check_in_place(previous_word, STATUS_BUSY, view == 0 ? STATUS_BUSY : STATUS_RESET);
      return;
    end
    if (view == 1) begin
      check_in_place(previous_word, STATUS_RESET, STATUS_RESET);
      return;
    end
    if (view == 2 && cfg_out_valid) begin
      check_in_place(previous_word, STATUS_RESET, STATUS_RESET);
      return;
    end
    if (cfg_out_valid) fail($sformatf("request %h was not taken off the ring (out %h)", previous_word, cfg_out_data));
    node_pending = 1'b1;
    node_pending_fuzzy = view != 0;
    node_request = previous_word;
    if (previous_word[26] && previous_word[23:16] == REG_CONTROL) model.control_pending = 1'b1;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_rise_time = $realtime;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end
    if (ring_low_edges >= 3) ring_was_reset = 1'b1;
    node_reset_now = ring_low_edges >= 3 || (ring_was_reset && ring_rst_n && ring_high_edges <= 2);
    if (ring_rst_n && ring_high_edges > 2) ring_was_reset = 1'b0;

    if (node_pending && core_seen_by_node($realtime) != 0) node_pending_fuzzy = 1'b1;
    if (ring_cycle > 4) check_ring_output();
    previous_valid = cfg_in_valid;
    previous_word = cfg_in_data;
    previous_node_reset = node_reset_now;
    previous_time = $realtime;

    if (forced_high_edge >= 0 && ring_rst_n && ring_high_edges == forced_high_edge) begin
      cfg_in_valid <= 1'b1;
      cfg_in_data <= forced_word;
      forced_high_edge = -1;
    end else if (ring_tx.size() > 0) begin
      cfg_in_valid <= 1'b1;
      cfg_in_data <= ring_tx.pop_front();
    end else begin
      cfg_in_valid <= 1'b0;
      cfg_in_data <= random.next();
    end
  end

  // common test steps

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic bit [31:0] request_word(bit write, int address, bit [15:0] data, int node = NODE_ID);
    return {4'(node), 1'b0, write, 2'b00, 8'(address), data};
  endfunction

  task automatic register_access(bit write, int address, bit [15:0] data, output int status, output bit [15:0] value);
    int waited;
    ring_answers.delete();
    ring_tx.push_back(request_word(write, address, data));
    waited = 0;
    while (ring_answers.size() == 0 && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_answers.size() == 0) begin
      fail($sformatf("no answer to the %s of register %02h", write ? "write" : "read", address));
      status = -1;
      value = 0;
      return;
    end
    status = ring_answers[0][25:24];
    value = ring_answers[0][15:0];
    void'(ring_answers.pop_front());
  endtask

  task automatic register_write(int address, bit [15:0] data, int expected_status = STATUS_OK);
    int status;
    bit [15:0] value;
    register_access(1'b1, address, data, status, value);
    if (status >= 0 && status != expected_status)
      fail($sformatf("write of %h to register %02h gave status %0d, expected %0d", data, address, status, expected_status));
  endtask

  task automatic register_read(int address, output bit [15:0] value, input int expected_status = STATUS_OK);
    int status;
    register_access(1'b0, address, 16'h0, status, value);
    if (status >= 0 && status != expected_status)
      fail($sformatf("read of register %02h gave status %0d, expected %0d", address, status, expected_status));
  endtask

  task automatic register_expect(int address, bit [15:0] expected);
    bit [15:0] value;
    register_read(address, value);
    if (value != expected) fail($sformatf("register %02h reads %h, expected %h", address, value, expected));
  endtask

  // Reads every register and compares it with the model; the block must be quiet.
  task automatic check_registers_quiet();
    bit [15:0] expected;
    int addresses[$] = '{REG_ID, REG_CONTROL, REG_DEPTH, REG_SCRATCH, REG_RELEASE_ERRORS, REG_COMPLETION_ERRORS,
                         REG_DROPS, REG_LATES, REG_ISSUED, REG_DONE, REG_CQ_LEVEL, REG_MONITORS};
    for (int r = 0; r < RINGS; r++) addresses.push_back(REG_RING_LEVEL + r);
    for (int c = 0; c < CLASSES; c++) addresses.push_back(REG_WINDOW_LEVEL + c);
    foreach (addresses[i]) begin
      void'(model.read_register(addresses[i], expected));
      register_expect(addresses[i], expected);
    end
  endtask

  // The window depth is a parameter of the block, so runs take it from DEPTH.
  task automatic read_depth();
    bit [15:0] value;
    register_read(REG_DEPTH, value);
    if (value < READY_DEPTH_MIN || value > READY_DEPTH_MAX) fail($sformatf("DEPTH reads %0d", value));
    else model.ready_depth = value;
  endtask

  // Counters in traffic. Records count when they are written and jobs maybe
  // when they are picked, so the upper bound adds what may be on its way.
  longint clear_low[REG_RELEASE_ERRORS:REG_DONE] = '{default: 0};
  longint clear_high[REG_RELEASE_ERRORS:REG_DONE] = '{default: 0};
  int live_reads = 0;

  function automatic longint counter_bound(int address, bit upper);
    if (!upper) return model.event_total[address];
    if (address == REG_ISSUED) return model.event_total[address] + 12;
    return model.event_total[address] + model.expected_total;
  endfunction

  task automatic counter_live(int address);
    bit [15:0] value;
    longint low;
    longint high;
    longint fit;
    low = counter_bound(address, 0) - clear_high[address];
    register_read(address, value);
    high = counter_bound(address, 1) - clear_low[address];
    if (low < 0) low = 0;
    fit = low + ((longint'(value) - low) % 65536 + 65536) % 65536;
    live_reads++;
    if (fit > high)
      fail($sformatf("register %02h reads %0d in traffic, expected %0d to %0d modulo 2^16", address, value, low, high));
  endtask

  // After a clear in traffic the model's own count is unknown until the
  // counter is cleared again on a quiet block.
  task automatic counter_clear_live(int address);
    clear_low[address] = counter_bound(address, 0);
    register_write(address, 16'(random.next()));
    clear_high[address] = counter_bound(address, 1);
    counter_live(address);
  endtask

  task automatic start_generator();
    generator.start(ring_pushed);
    generator_on = 1'b1;
  endtask

  task automatic stop_generator();
    int waited;
    generator.draining = 1'b1;
    waited = 0;
    while ((generator_on || desc_fifo.size() > 0) && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  function automatic bit engines_empty();
    for (int c = 0; c < 4; c++)
      if (engine_jobs[c].size() > 0 || inject[c].size() > 0 || presenting[c]) return 0;
    return 1;
  endfunction

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (waited < limit && !(desc_fifo.size() == 0 && !desc_valid && engines_empty() &&
                               model.expected_total == 0 && model.open_jobs == 0)) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("not idle after %0d cycles: %0d jobs open, %0d records expected, %0d descriptors queued",
                     limit, model.open_jobs, model.expected_total, desc_fifo.size()));
    core_cycles(20);
  endtask

  function automatic bit job_in_state(int ring, int index, job_state_t state);
    job entry;
    entry = job_at(ring, index);
    if (entry == null) return 0;
    return entry.state == state;
  endfunction

  function automatic bit job_dropped(int ring, int index);
    job entry;
    entry = job_at(ring, index);
    if (entry == null) return 0;
    return entry.dropped;
  endfunction

  task automatic wait_state(int ring, int index, job_state_t state, int limit = 2000);
    int waited;
    waited = 0;
    while (waited < limit && !job_in_state(ring, index, state)) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("job %0d of ring %0d did not reach %s", index, ring, state.name()));
  endtask

  task automatic wait_dropped(int ring, int index, int limit = 2000);
    int waited;
    waited = 0;
    while (waited < limit && !job_dropped(ring, index)) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("job %0d of ring %0d was never dropped", index, ring));
  endtask

  // complete a held job at the given cycle
  function automatic void release_job(int ring, int index, longint at);
    job entry;
    entry = job_at(ring, index);
    if (entry == null) begin
      fail($sformatf("release of job %0d of ring %0d, which was never accepted", index, ring));
      return;
    end
    foreach (engine_jobs[entry.cls][i]) begin
      if (engine_jobs[entry.cls][i].job_context[8:0] == entry.slot) begin
        engine_jobs[entry.cls][i].held = 1'b0;
        engine_jobs[entry.cls][i].due = at;
        return;
      end
    end
    fail($sformatf("job %0d of ring %0d is not in its engine", index, ring));
  endfunction

  function automatic void release_all(int cls, longint at);
    foreach (engine_jobs[cls][i]) begin
      engine_jobs[cls][i].held = 1'b0;
      engine_jobs[cls][i].due = at;
    end
  endfunction

  // A held job takes the ring's next slot and 63 leaves follow it, so the
  // next descriptor of the ring waits at its head for the held job's slot.
  task automatic park_ring(int ring, output int held_index);
    held_index = ring_pushed[ring];
    hold_slot[slot_ahead(ring, 0)] = 1'b1;
    for (int i = 0; i < 64; i++) push(make_leaf(ring, 100000));
  endtask

  // held job running and the leaves behind it read back
  task automatic wait_parked(int ring, int held_index);
    int waited;
    job last;
    wait_state(ring, held_index, RUNNING);
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      last = job_at(ring, held_index + 63);
    end while (waited < 2000 && (last == null || !last.accounted()));
    if (waited >= 2000) fail($sformatf("the leaves parked in ring %0d did not finish", ring));
  endtask

  // Reset pins move clear of both clocks' rising edges. The check of outputs
  // against reset pins looks 0.1 ns ahead, and would take a clock edge in
  // that time for a reset moving an output.

  // Called at a core falling edge. When a ring rising edge coincides with it
  // or follows within 0.2 ns, the pin moves a quarter of a core period later.
  // A ring edge of this time step may not have been counted yet.
  task automatic move_core_reset(bit level);
    realtime since_ring_rise;
    since_ring_rise = $realtime - ring_rise_time;
    if (since_ring_rise < 0.001 || since_ring_rise >= ring_period - 0.2) #(core_period / 4.0);
    core_rst_n = level;
  endtask

  task automatic core_reset_pulse(int length);
    @(negedge core_clk);
    move_core_reset(1'b0);
    core_cycles(length);
    move_core_reset(1'b1);
    core_cycles(3);
  endtask

  // Called at a ring falling edge, which can lie within 0.1 ns of a core
  // rising edge. The pin moves at the next core falling edge, at least 0.5 ns
  // from the rising edges of both clocks.
  task automatic move_ring_reset(bit level);
    @(negedge core_clk);
    ring_rst_n = level;
  endtask

  task automatic ring_reset_pulse(int length);
    @(negedge ring_clk);
    move_ring_reset(1'b0);
    ring_cycles(length);
    move_ring_reset(1'b1);
    ring_cycles(3);
  endtask

  task automatic configure_engines(int low, int high, int ready);
    for (int c = 0; c < 4; c++) begin
      latency_min[c] = low;
      latency_max[c] = high;
      ready_percent[c] = ready;
    end
  endtask

  // workload

  localparam int WORKLOAD_WINDOW = 50000;
  localparam int WORKLOAD_WARMUP = 2000;
  localparam int BACKLOG_DRIFT_LIMIT = 4;

  longint window_start = 64'h7FFF_FFFF_FFFF_FFFF;
  longint backlog_sum[2] = '{0, 0};
  longint backlog_peak = 0;

  // Backlog of each cycle of a window, after that cycle's transfers
  function automatic void sample_backlog();
    longint backlog;
    if (cycle < window_start || cycle >= window_start + WORKLOAD_WINDOW) return;
    backlog = accepted_total - issued_total;
    backlog_sum[cycle - window_start >= WORKLOAD_WINDOW / 2] += backlog;
    if (backlog > backlog_peak) backlog_peak = backlog;
  endfunction

  // One window on its own seed, from an idle block back to an idle block.
  // Counting the backlog's growth makes the rate the jobs accepted in the
  // window, so a backlog that grows while desc_ready stays high is caught
  // by comparing the two halves.
  task automatic workload_window(int number, bit heaviest, output int rate);
    longint issued_start;
    longint backlog_first;
    longint backlog_last;
    int pushed_start;
    int named_start;
    real first_half;
    real second_half;
    real named_per_job;
    real named_expected;
    random = new(seed * 1000 + number);
    generator.random = random;
    generator.leaf_percent = heaviest ? 25 : 50;
    generator.successors_min = 1;
    generator.successors_max = heaviest ? 3 : 4;
    start_generator();
    core_cycles(WORKLOAD_WARMUP);

    issued_start = issued_total;
    backlog_first = accepted_total - issued_total;
    pushed_start = generator.pushed;
    named_start = generator.named;
    backlog_sum = '{0, 0};
    backlog_peak = 0;
    record_backlog_max = 0;
    window_start = cycle + 1;
    while (cycle < window_start + WORKLOAD_WINDOW - 300) begin
      counter_live(live_reads % 2 == 0 ? REG_ISSUED : REG_DONE);
      core_cycles(400);
    end
    while (cycle < window_start + WORKLOAD_WINDOW - 1) core_cycles(1);
    backlog_last = accepted_total - issued_total;
    window_start = 64'h7FFF_FFFF_FFFF_FFFF;

    rate = int'((issued_total - issued_start + backlog_last - backlog_first) * 1000 / WORKLOAD_WINDOW);
    first_half = real'(backlog_sum[0]) / (WORKLOAD_WINDOW / 2);
    second_half = real'(backlog_sum[1]) / (WORKLOAD_WINDOW / 2);
    named_per_job = real'(generator.named - named_start) / (generator.pushed - pushed_start);
    named_expected = (100 - generator.leaf_percent) * (generator.successors_min + generator.successors_max) / 200.0;
    $display("workload: window %0d, %s mix, %0.2f successors named per job, %0d issued, backlog %0d to %0d",
             number, heaviest ? "heaviest" : "standard", named_per_job, issued_total - issued_start, backlog_first,
             backlog_last);
    $display("workload: window %0d, mean backlog %0.1f then %0.1f jobs (drift %0.1f), peak %0d, rate %0d",
             number, first_half, second_half, second_half - first_half, backlog_peak, rate);
    $display("workload: window %0d, up to %0d records waiting", number, record_backlog_max);
    if (second_half - first_half > BACKLOG_DRIFT_LIMIT)
      fail($sformatf("window %0d: mean backlog grew from %0.1f to %0.1f jobs between the halves", number, first_half,
                     second_half));
    if (named_per_job < 0.97 * named_expected)
      fail($sformatf("window %0d named %0.2f successors per job, its mix names %0.2f", number, named_per_job,
                     named_expected));
    stop_generator();
    wait_idle();
  endtask

  task automatic test_workload();
    int rate;
    int least;
    int desc_stall_start;
    int cpl_stall_start;
    watchdog_cycles = 6 * (WORKLOAD_WARMUP + WORKLOAD_WINDOW) + 20000;
    configure_engines(6, 14, 100);
    generator.rings = 8'hFF;
    generator.reach_min = 4;
    generator.reach_max = 40;
    // No job gets a chain of more than eight jobs ahead of it. Uncut, a
    // graph with 1.5 successors per job always holds chains whose hops
    // (about 18 cycles each, 10 in the engine and 8 from completion to
    // issue) outrun their reach (22 jobs on average), so their last jobs
    // fall behind the pushes without bound and no block could hold the
    // backlog flat. The jobs waiting on them also hold their slots, and the
    // generator then finds few slots it may name.
    generator.depth_limit = 8;
    desc_stall_start = desc_stall_cycles;
    cpl_stall_start = cpl_stall_cycles;
    least = 1000;
    for (int number = 1; number <= 6; number++) begin
      workload_window(number, number == 6, rate);
      if (rate < least) least = rate;
    end

    $display("workload: %0d cycles with four issues, desc_ready low for %0d cycles, completion ready low for %0d port-cycles",
             four_issue_cycles, desc_stall_cycles - desc_stall_start, cpl_stall_cycles - cpl_stall_start);
    $display("workload: %0d cycles with records waiting and none offered", cq_idle_cycles);
    $display("FIGURE jobs_per_kcycle %0d", least);
    if (least < 1000)
      fail($sformatf("%0d jobs accepted per 1000 cycles in the slowest window, one per cycle is the sustained rate",
                     least));
    if (four_issue_cycles == 0) fail("no cycle issued four jobs");
    $display("workload: %0d counter reads in traffic, %0d jobs issued in all", live_reads, issued_total);
    if (issued_total < 65536) fail("ISSUED did not wrap");
    report_hold_times();
    check_registers_quiet();
  endtask

  // Time from the first offer at the port to the done record bounds how long
  // a job holds its monitor.
  task automatic report_hold_times();
    longint held;
    longint engine;
    longint waiting;
    int count;
    held = 0;
    engine = 0;
    waiting = 0;
    count = 0;
    foreach (model.jobs[i]) begin
      job entry;
      entry = model.jobs[i];
      if (!entry.finished_by_done || entry.offered_cycle < 0) continue;
      held += entry.record_cycle - entry.offered_cycle;
      engine += entry.complete_cycle - entry.issue_cycle;
      waiting += entry.offered_cycle - entry.accept_cycle;
      count++;
    end
    if (count > 0)
      $display("workload: per job %0.1f cycles from acceptance to offer, %0.1f in the engine, %0.1f from offer to done record",
               real'(waiting) / count, real'(engine) / count, real'(held) / count);
  endtask

  // latency

  // One job whose completion frees the given successor rings; returns the
  // worst latency over the first successor of each class and the last pair.
  task automatic latency_trial(int parent_ring, int child_rings[$], output int worst, input int rival_ring = -1);
    int rival_index;
    int rival_successor[$];
    int parent_index;
    int child_index[$];
    int slots[$];
    int ahead[RINGS];
    int first[4];
    longint completed;
    job parent;
    job child;
    int latency;
    int waited;
    bit all_issued;

    for (int r = 0; r < RINGS; r++) ahead[r] = 0;
    if (parent_ring < RINGS) ahead[parent_ring] = 1;
    foreach (child_rings[i]) begin
      slots.push_back(slot_ahead(child_rings[i], ahead[child_rings[i]]));
      child_index.push_back(ring_pushed[child_rings[i]] + ahead[child_rings[i]]);
      ahead[child_rings[i]]++;
    end
    parent_index = ring_pushed[parent_ring];
    hold_next[parent_ring / 2] = 1;
    push(make_job(parent_ring, 0, slots, 200000));
    foreach (child_rings[i]) push(make_leaf(child_rings[i], 100000 + 100 * i) | (128'd1 << 3));

    // A rival job of another class is dropped while its engine holds it, and
    // its late completion arrives with the parent's. Its successor is a free
    // slot of the other ring of its class, filled after the trial.
    if (rival_ring >= 0) begin
      rival_successor = '{slot_ahead(rival_ring ^ 1, 0)};
      hold_next[rival_ring / 2] = 1;
      rival_index = ring_pushed[rival_ring];
      push(make_job(rival_ring, 0, rival_successor, 30));
      wait_dropped(rival_ring, rival_index, 400);
    end
    wait_state(parent_ring, parent_index, RUNNING);
    core_cycles(60);

    release_job(parent_ring, parent_index, cycle + 2);
    if (rival_ring >= 0) release_job(rival_ring, rival_index, cycle + 2);
    waited = 0;
    all_issued = 0;
    while (!all_issued && waited < 400) begin
      core_cycles(1);
      waited++;
      all_issued = 1;
      foreach (child_rings[i]) begin
        child = job_at(child_rings[i], child_index[i]);
        if (child == null || child.offered_cycle < 0) all_issued = 0;
      end
    end
    if (!all_issued) fail("freed successors were not offered within 400 cycles");
    parent = job_at(parent_ring, parent_index);
    completed = parent.complete_cycle;

    worst = 0;
    for (int c = 0; c < 4; c++) first[c] = -1;
    foreach (child_rings[i]) begin
      child = job_at(child_rings[i], child_index[i]);
      if (child == null || child.offered_cycle < 0) continue;
      latency = int'(child.offered_cycle - completed);
      if (first[child.cls] < 0 || latency < first[child.cls]) first[child.cls] = latency;
      if (child_rings.size() == 6 && i >= 4 && latency > worst) worst = latency;
    end
    for (int c = 0; c < 4; c++)
      if (first[c] > worst) worst = first[c];
    wait_idle();
    if (rival_ring >= 0) begin
      push(make_leaf(rival_ring ^ 1, 100000) | (128'd1 << 3));
      wait_idle();
    end
  endtask

  // Jobs made ready while their class is disabled must leave in deadline order.
  task automatic deadline_order(int cls, int count);
    int index[$];
    int offset[$];
    job first;
    job second;
    register_write(REG_CONTROL, 16'h001F & ~(16'd1 << cls));
    for (int i = 0; i < count; i++) begin
      offset.push_back(5000 + 37 * random.range(0, 200));
      index.push_back(ring_pushed[cls * 2 + i % 2]);
      push(make_leaf(cls * 2 + i % 2, offset[i]));
    end
    core_cycles(100);
    register_write(REG_CONTROL, 16'h001F);
    wait_idle();
    foreach (index[i]) begin
      foreach (index[j]) begin
        first = job_at(cls * 2 + i % 2, index[i]);
        second = job_at(cls * 2 + j % 2, index[j]);
        if (is_earlier(first.deadline, second.deadline) && first.issue_order > second.issue_order)
          fail($sformatf("class %0d issued deadline %h after %h", cls, first.deadline, second.deadline));
      end
    end
  endtask

  task automatic test_latency();
    int worst;
    int latency;
    int rings[$];
    int parent_class;
    watchdog_cycles = 30000;
    configure_engines(6, 14, 100);
    worst = 0;

    // six successors spread over the classes
    for (int trial = 0; trial < 8; trial++) begin
      parent_class = trial % 4;
      rings.delete();
      for (int i = 0; i < 6; i++) rings.push_back(((parent_class + 1 + i) % 4) * 2 + (trial + i) % 2);
      latency_trial(parent_class * 2 + trial / 4, rings, latency);
      $display("latency: parent class %0d, six successors, worst %0d cycles", parent_class, latency);
      if (latency > worst) worst = latency;
    end

    // a late completion of the class before arriving with the parent's
    for (parent_class = 0; parent_class < 4; parent_class++) begin
      rings.delete();
      for (int i = 0; i < 6; i++) rings.push_back(((parent_class + 1 + i) % 4) * 2 + i % 2);
      latency_trial(parent_class * 2, rings, latency, ((parent_class + 3) % 4) * 2);
      $display("latency: parent class %0d with a late completion in class %0d, worst %0d cycles", parent_class,
               (parent_class + 3) % 4, latency);
      if (latency > worst) worst = latency;
    end

    // a single successor in each class
    for (int c = 0; c < 4; c++) begin
      rings.delete();
      rings.push_back(c * 2 + c % 2);
      latency_trial(((c + 2) % 4) * 2, rings, latency);
      $display("latency: one successor in class %0d, %0d cycles", c, latency);
      if (latency > worst) worst = latency;
    end

    // back-to-back issue in one class
    for (int c = 0; c < 4; c++) begin
      rings.delete();
      for (int i = 0; i < 6; i++) rings.push_back(c * 2 + i % 2);
      latency_trial(((c + 1) % 4) * 2 + 1, rings, latency);
      for (int i = 0; i < 8; i++) push(make_leaf(c * 2 + i % 2, 50000 - 1000 * i));
      wait_idle();
    end

    for (int trial = 0; trial < 3; trial++)
      for (int c = 0; c < 4; c++) deadline_order(c, trial == 1 ? model.ready_depth - 3 : model.ready_depth);

    $display("FIGURE release_latency_max %0d", worst);
    if (worst > 10) fail($sformatf("completion to issue took %0d cycles", worst));
    check_registers_quiet();
  endtask

  // LLR feedthrough

  task automatic test_llr();
    int depth;
    watchdog_cycles = 10000;
    core_cycles(500);
    core_reset_pulse(40);
    core_cycles(300);
    ring_reset_pulse(8);
    core_cycles(300);
    depth = -1;
    for (int d = 6; d >= 1; d--)
      if (llr_mismatches[d] == 0) depth = d;
    $display("llr: %0d cycles compared, mismatches at depth 1 to 6: %0d %0d %0d %0d %0d %0d", llr_samples - 8,
             llr_mismatches[1], llr_mismatches[2], llr_mismatches[3], llr_mismatches[4], llr_mismatches[5],
             llr_mismatches[6]);
    $display("FIGURE llr_latency %0d", depth);
    if (depth != 3) fail($sformatf("LLR feedthrough depth %0d", depth));
  endtask

  // core reset

  // A core reset while both lanes allocate a burst behind parked heads,
  // with descriptors for both lanes offered through the reset.
  task automatic lane_reset(int delay);
    int lane_ring[2] = '{0, 4};
    int held[2];
    int successors[$];
    longint accepted_before;
    longint at;
    foreach (lane_ring[l]) park_ring(lane_ring[l], held[l]);
    for (int i = 0; i < 16; i++) begin
      foreach (lane_ring[l]) begin
        successors = '{slot_ahead(lane_ring[l] + 3, i)};
        push(make_job(lane_ring[l], 0, successors, 90000));
      end
    end
    for (int i = 0; i < 16; i++)
      foreach (lane_ring[l]) push(make_leaf(lane_ring[l] + 3, 80000) | (128'd1 << 3));
    foreach (held[l]) wait_state(lane_ring[l], held[l], RUNNING);
    while (desc_fifo.size() > 0) @(negedge core_clk);
    core_cycles(10);
    at = cycle + 2;
    foreach (held[l]) release_job(lane_ring[l], held[l], at);
    core_cycles(2 + delay);
    move_core_reset(1'b0);
    while (core_low_edges < 4) @(negedge core_clk);
    desc_fifo.delete();
    for (int r = 0; r < RINGS; r++) ring_pushed[r] = 0;
    foreach (lane_ring[l]) push(make_leaf(lane_ring[l], 10000));
    core_cycles(10);
    accepted_before = accepted_total;
    move_core_reset(1'b1);
    core_cycles(6);
    if (!first_desc_after_reset) fail("no descriptor accepted in the first cycle after a reset that met both lanes");
    if (accepted_total - accepted_before != 2) fail("descriptors for both lanes not accepted right after the reset");
    wait_idle();
    check_registers_quiet();
  endtask

  task automatic test_core_reset();
    int stale_class;
    bit [15:0] stale_word;
    int in_place;
    int answered[3] = '{0, 0, 0};
    longint issued_before;
    watchdog_cycles = 40000;
    configure_engines(6, 14, 100);

    // settings that the reset must undo
    register_write(REG_SCRATCH, 16'h5A5A);
    register_write(REG_CONTROL, 16'h000F);
    generator.rings = 8'hFF;
    generator.leaf_percent = 50;
    start_generator();
    core_cycles(1500);

    stale_class = -1;
    for (int c = 0; c < 4; c++)
      if (stale_class < 0 && engine_jobs[c].size() > 0) stale_class = c;
    if (stale_class < 0) begin
      fail("no job inside an engine to become stale");
      stale_class = 0;
      stale_word = 16'h0;
    end else begin
      stale_word = engine_jobs[stale_class][0].job_context[15:0];
    end

    // reset in mid-traffic
    @(negedge core_clk);
    move_core_reset(1'b0);
    while (core_low_edges < 4) @(negedge core_clk);
    desc_fifo.delete();
    for (int r = 0; r < RINGS; r++) ring_pushed[r] = 0;
    push(make_leaf(3, 100000));
    inject[stale_class].push_back(stale_word);
    core_cycles(20);
    ring_in_place.delete();
    ring_tx.push_back(request_word(1'b0, REG_ID, 16'h0, 5));
    ring_tx.push_back(request_word(1'b0, REG_SCRATCH, 16'h0));
    ring_tx.push_back(request_word(1'b1, REG_SCRATCH, 16'h1234, 3));
    core_cycles(40);
    in_place = ring_in_place.size();
    if (in_place != 1) fail($sformatf("%0d in-place answers to a request during the core reset", in_place));
    @(negedge core_clk);
    move_core_reset(1'b1);
    core_cycles(6);
    if (!first_desc_after_reset) fail("no descriptor accepted in the first cycle after the core reset");
    if (!first_cpl_after_reset[stale_class]) fail("no completion accepted in the first cycle after the core reset");
    wait_idle();
    if (model.completion_errors_seen != 1) fail("stale completion did not give one completion error record");
    $display("core_reset: stale completion slot %0d tag %h taken in the first cycle after the reset, %0d completion error record",
             stale_word[8:0], stale_word[15:9], model.completion_errors_seen);
    register_expect(REG_SCRATCH, 16'h0000);
    register_expect(REG_CONTROL, 16'h001F);
    check_registers_quiet();

    // traffic again after the reset
    start_generator();
    core_cycles(1000);
    stop_generator();
    wait_idle();

    // reset while idle, with jobs parked behind a disabled class
    register_write(REG_CONTROL, 16'h001E);
    for (int i = 0; i < 5; i++) push(make_leaf(i % 2, 10000));
    core_cycles(300);
    register_expect(REG_WINDOW_LEVEL, 16'd5);
    core_reset_pulse(40);
    issued_before = issued_total;
    core_cycles(300);
    if (issued_total != issued_before) fail("jobs parked before an idle core reset were issued after it");
    check_registers_quiet();
    for (int i = 0; i < 20; i++) push(make_leaf(i % 8, 10000));
    wait_idle();

    // reset of a block with nothing to do
    core_cycles(300);
    core_reset_pulse(30);
    for (int i = 0; i < 20; i++) push(make_leaf(i % 8, 10000));
    wait_idle();
    check_registers_quiet();

    for (int delay = 0; delay < 12; delay += 4) lane_reset(delay);

    // A register request in flight as the reset asserts gets exactly one
    // answer, ok or reset, and a write may or may not land.
    for (int delay = 0; delay < 30; delay += 2) begin
      bit write;
      bit [15:0] value;
      write = delay % 4 == 0;
      register_write(REG_SCRATCH, 16'h00A5);
      ring_answers.delete();
      ring_in_place.delete();
      ring_tx.push_back(request_word(write, write ? REG_SCRATCH : REG_ID, 16'h1357));
      core_cycles(delay);
      @(negedge core_clk);
      move_core_reset(1'b0);
      core_cycles(25);
      move_core_reset(1'b1);
      ring_cycles(30);
      if (ring_answers.size() + ring_in_place.size() != 1)
        fail($sformatf("%0d answers to a request met by a core reset %0d cycles after it was sent",
                       ring_answers.size() + ring_in_place.size(), delay));
      else if (ring_in_place.size() == 1) answered[2]++;
      else answered[ring_answers[0][25:24] == STATUS_OK ? 0 : 1]++;
      register_read(REG_SCRATCH, value);
      if (value != 16'h0000 && !(write && value == 16'h1357))
        fail($sformatf("SCRATCH reads %h after a core reset that met a write of 1357", value));
      model.scratch = value;
      check_registers_quiet();
    end
    $display("core_reset: requests met by a reset answered %0d ok, %0d reset after being taken, %0d in place",
             answered[0], answered[1], answered[2]);
    $display("core_reset: %0d core resets in all", core_resets);
  endtask

  // ring reset

  task automatic test_ring_reset();
    longint issued_before;
    int passed_before;
    watchdog_cycles = 40000;
    configure_engines(6, 14, 100);
    register_write(REG_SCRATCH, 16'hBEEF);
    register_write(REG_CONTROL, 16'h001F);
    generator.rings = 8'hFF;
    start_generator();
    for (int i = 0; i < 4; i++) ring_tx.push_back(request_word(i % 2, i, 16'h1111 * i, i + 2));
    ring_cycles(10);

    // a request in progress when the reset asserts is abandoned
    ring_tx.push_back(request_word(1'b0, REG_ID, 16'h0));
    ring_cycles(1);
    move_ring_reset(1'b0);
    issued_before = issued_total;
    while (ring_low_edges < 4) @(negedge ring_clk);
    passed_before = words_passed;
    ring_tx.push_back(request_word(1'b0, REG_ID, 16'h0, 3));
    ring_tx.push_back(request_word(1'b0, REG_SCRATCH, 16'h0));
    ring_tx.push_back(32'h1A01_4E53);
    ring_tx.push_back(request_word(1'b1, REG_SCRATCH, 16'h7777));
    ring_tx.push_back(request_word(1'b1, REG_CONTROL, 16'h0000, 9));
    ring_cycles(12);
    if (words_passed - passed_before != 5) fail($sformatf("%0d of 5 words passed through the node in reset", words_passed - passed_before));

    // a request in the first cycle after the reset ends
    ring_answers.delete();
    forced_word = request_word(1'b0, REG_SCRATCH, 16'h0);
    forced_high_edge = 2;
    @(negedge ring_clk);
    move_ring_reset(1'b1);
    ring_cycles(60);
    if (ring_answers.size() != 1) fail($sformatf("%0d answers to the request after the ring reset", ring_answers.size()));
    else if (ring_answers[0][25:24] != STATUS_OK || ring_answers[0][15:0] != 16'hBEEF)
      fail($sformatf("request after the ring reset answered with %h", ring_answers[0]));
    if (issued_total == issued_before) fail("core stopped issuing during the ring reset");

    register_expect(REG_CONTROL, 16'h001F);
    stop_generator();
    wait_idle();
    check_registers_quiet();
    $display("ring_reset: %0d words passed through, %0d answers", words_passed, answers_seen);
  endtask

  // full ready window

  task automatic test_full_window();
    int marked_index[$];
    int base;
    int worst;
    int completions_before;
    int waited;
    bit [15:0] level;
    job entry;
    watchdog_cycles = 40000;
    configure_engines(6, 14, 100);
    ready_percent[0] = 0;
    generator.rings = 8'b1111_1000;
    generator.leaf_percent = 50;
    start_generator();

    // 70 ready FFT uplink jobs: 16 in the window, the rest marked or in the ring
    for (int i = 0; i < 70; i++) push(make_leaf(0, 300000 + random.range(0, 20000)));
    waited = 0;
    level = 70;
    while (level != 6 && waited < 2000) begin
      core_cycles(100);
      waited += 100;
      register_read(REG_RING_LEVEL + 0, level);
      waited += 50;
    end
    if (level != 6) fail($sformatf("ring 0 still holds %0d descriptors with 64 slots free for 70", level));
    register_read(REG_WINDOW_LEVEL + 0, level);
    if (level != model.ready_depth) fail($sformatf("window level %0d with the FFT engine stalled", level));
    register_read(REG_MONITORS, level);
    if (level[1:0] != 2'b11) fail($sformatf("MONITORS %h, the FFT jobs waiting at the stalled port hold no reserved monitor", level));

    // FFT downlink jobs freed by channel estimation completions while the window is full
    for (int i = 0; i < 10; i++) begin
      int successor[$];
      successor.push_back(slot_ahead(1, i));
      push(make_job(2, 0, successor, 300000));
    end
    for (int i = 0; i < 10; i++) begin
      marked_index.push_back(ring_pushed[1]);
      push(make_leaf(1, 200000) | (128'd1 << 3));
    end
    completions_before = completions_class[1] + completions_class[2] + completions_class[3];
    core_cycles(1500);
    if (issued_class[0] != 0) fail("FFT jobs issued while the engine held ready low");
    if (completions_class[1] + completions_class[2] + completions_class[3] - completions_before < 100)
      fail("other classes stopped completing while the FFT window was full");
    // fill ring 0 and the input buffer behind it
    for (int i = 0; i < 253; i++) push(make_leaf(0, 300000 + random.range(0, 20000)));
    core_cycles(400);
    register_expect(REG_RING_LEVEL + 0, 16'd256);
    if (desc_ready || !desc_valid) fail("desc_ready high with ring 0 and the input buffer full");
    if (model.ring_wait[0].size() != 258)
      fail($sformatf("%0d descriptors accepted for ring 0, 258 fit in the ring and the input buffer", model.ring_wait[0].size()));

    // end of the stall
    base = issued_class[0];
    ready_percent[0] = 100;
    stop_generator();
    wait_idle(30000);
    worst = 0;
    foreach (marked_index[i]) begin
      entry = job_at(1, marked_index[i]);
      if (entry != null && entry.issue_order - base > worst) worst = entry.issue_order - base;
    end
    $display("full_window: 64 FFT uplink jobs allocated within about %0d cycles while their window was full", waited);
    $display("full_window: %0d FFT jobs issued after the stall, the masked downlink jobs within %0d issues",
             issued_class[0] - base, worst);
    if (worst > 160) fail($sformatf("a masked downlink job waited %0d issues of its class", worst));
    if (desc_stall_cycles < 50) fail("desc_ready did not fall with a full ring");
    check_registers_quiet();
  endtask

  // deep dependency graph

  task automatic test_deep_graph();
    watchdog_cycles = 60000;
    configure_engines(6, 14, 100);
    long_latency_percent = 3;
    long_latency = 40;
    desc_gap_percent = 50;
    generator.rings = 8'hFF;
    generator.leaf_percent = 20;
    generator.successors_min = 1;
    generator.successors_max = 3;
    generator.reach_min = 1;
    generator.reach_max = 10;
    start_generator();
    while (generator.pushed < 800) core_cycles(10);
    stop_generator();
    wait_idle(30000);
    $display("deep_graph: %0d jobs, %0d successors named, depth %0d, %0d early releases in the model",
             generator.pushed, generator.named, generator.max_depth, model.early_releases);
    for (int r = 0; r < RINGS; r++)
      if (ring_pushed[r] <= 64) fail($sformatf("ring %0d did not wrap", r));
    if (model.early_releases == 0) fail("no early release happened");
    check_registers_quiet();
  endtask

  // aborts

  // The core timebase follows time_gray by up to three cycles, and the bench
  // changes time_gray just after an edge, so it takes all three.
  localparam int TIMEBASE_LAG = 3;
  localparam int DROP_CYCLES = 6;

  task automatic drop_latency(int ring);
    int none[$];
    int index;
    int latency;
    bit [23:0] deadline;
    longint crossing;
    hold_next[ring / 2] = 1;
    index = ring_pushed[ring];
    deadline = timebase + 24'd40;
    push(pack_descriptor(ring, 0, none, deadline, random_params()));
    wait_state(ring, index, RUNNING);
    records_seen.delete();
    logging_records = 1'b1;
    while (!has_passed(deadline, timebase)) @(negedge core_clk);
    crossing = cycle;
    wait_dropped(ring, index, 200);
    logging_records = 1'b0;
    latency = -1;
    foreach (records_seen[i])
      if (records_seen[i].kind == KIND_DROP && records_seen[i].slot == job_at(ring, index).slot)
        latency = int'(records_seen[i].offered - crossing);
    $display("aborts: drop record of ring %0d offered %0d cycles after time_gray passed the deadline", ring, latency);
    if (latency < 0 || latency > TIMEBASE_LAG + DROP_CYCLES)
      fail($sformatf("drop record of ring %0d offered %0d cycles after time_gray passed the deadline, %0d allowed",
                     ring, latency, TIMEBASE_LAG + DROP_CYCLES));
    release_job(ring, index, cycle + 2);
    wait_idle();
  endtask

  // All sixteen monitors are held and one more FFT job waits for one. A
  // completion frees its monitor as it is accepted when its class has no
  // older completion waiting and the queue has 64 records free, and the job
  // is then offered three cycles later (monitor taken, high context read,
  // context registered). Completions of the other classes, on their own
  // reserved monitors, arrive shift cycles before the FFT one.
  localparam int HANDOVER_CYCLES = 3;

  task automatic monitor_handover(int shift, output int latency);
    int other_index[3];
    int fft_index;
    int waiting_index;
    longint at;
    job freed;
    job waiting;
    for (int c = 1; c < 4; c++) begin
      hold_next[c] = 2;
      other_index[c - 1] = ring_pushed[2 * c];
      for (int i = 0; i < 2; i++) push(make_leaf(2 * c + i, 100000));
    end
    foreach (other_index[i]) wait_state(2 * (i + 1), other_index[i], RUNNING);
    hold_next[0] = 10;
    fft_index = ring_pushed[0];
    for (int i = 0; i < 10; i++) push(make_leaf(i % 2, 100000));
    waiting_index = ring_pushed[0];
    push(make_leaf(0, 100000));
    core_cycles(100);
    register_expect(REG_MONITORS, 16'hFFFF);
    if (!job_in_state(0, waiting_index, READY)) fail("the FFT job waiting for a monitor is not ready");

    at = cycle + 4;
    foreach (other_index[i]) release_job(2 * (i + 1), other_index[i], at);
    release_job(0, fft_index, at + shift);
    core_cycles(40);
    freed = job_at(0, fft_index);
    waiting = job_at(0, waiting_index);
    latency = int'(waiting.offered_cycle - freed.complete_cycle);
    if (waiting.offered_cycle < 0)
      fail("FFT job not offered within 40 cycles of a completion that freed a monitor for it");
    else if (latency > HANDOVER_CYCLES)
      fail($sformatf("FFT job offered %0d cycles after a completion freed a monitor for it, %0d allowed", latency,
                     HANDOVER_CYCLES));
    for (int c = 0; c < 4; c++) release_all(c, cycle + 2);
    wait_idle();
  endtask

  task automatic test_aborts();
    int parent_index[$];
    int child_index[$];
    int held_index[$];
    int wrap_index[$];
    int wrap_order[$];
    int deadline_step[$] = '{3, 0, 6, 1, 7, 4, 2, 5};
    int none[$];
    bit [15:0] monitors;
    job entry;
    watchdog_cycles = 40000;
    configure_engines(6, 14, 100);

    // drop latency, one job at a time
    for (int c = 0; c < 4; c++) drop_latency(2 * c + c % 2);

    // drops with successors, late records, the slot held until the late one
    hold_next[1] = 4;
    for (int i = 0; i < 4; i++) begin
      int successors[$];
      successors.push_back(slot_ahead(4, 2 * i));
      successors.push_back(slot_ahead(4, 2 * i + 1));
      parent_index.push_back(ring_pushed[2]);
      push(make_job(2, 0, successors, 40));
    end
    for (int i = 0; i < 8; i++) begin
      child_index.push_back(ring_pushed[4]);
      push(make_leaf(4, 100000) | (128'd1 << 3));
    end
    foreach (parent_index[i]) wait_dropped(2, parent_index[i], 400);
    core_cycles(100);
    foreach (child_index[i]) begin
      entry = job_at(4, child_index[i]);
      if (entry == null || !entry.finished_by_done) fail("a successor of a dropped job did not complete");
    end
    for (int i = 0; i < 64; i++) push(make_leaf(2, 100000));
    for (int i = 0; i < 56; i++) push(make_leaf(4, 100000));
    core_cycles(300);
    register_expect(REG_RING_LEVEL + 2, 16'd4);
    foreach (parent_index[i]) release_job(2, parent_index[i], cycle + 2 + i);
    wait_idle();

    // The late completions must not release the successors again, which
    // would show as early releases when their slots are taken anew.
    for (int i = 0; i < 8; i++) push(make_leaf(4, 100000));
    wait_idle();

    // every shared monitor held by a stalled FFT engine
    hold_next[0] = 10;
    for (int i = 0; i < 10; i++) begin
      held_index.push_back(ring_pushed[i % 2]);
      push(make_leaf(i % 2, 300));
    end
    for (int i = 0; i < 4; i++) push(make_leaf(i % 2, 100000));
    core_cycles(100);
    register_expect(REG_MONITORS, 16'hFF03);
    reserved_only = 1'b1;
    for (int i = 0; i < 60; i++) push(make_leaf(2 + i % 6, 100000));
    core_cycles(200);
    foreach (held_index[i]) wait_dropped(i % 2, held_index[i], 1500);
    reserved_only = 1'b0;
    if (model.ready_jobs[0].size() != 4) fail("FFT jobs issued without a free monitor");
    core_cycles(50);
    release_all(0, cycle + 2);
    wait_idle();

    // deadlines across the wrap of the timebase
    if (timebase > 24'hFFFF00 || timebase < 24'hF00000) fail($sformatf("timebase %h not near its wrap", timebase));
    register_write(REG_CONTROL, 16'h0017);
    for (int i = 0; i < 8; i++) begin
      wrap_index.push_back(ring_pushed[6 + i % 2]);
      push(pack_descriptor(6 + i % 2, 0, none, 24'hFFFF80 + 24'(32 * deadline_step[i]), random_params()));
    end
    core_cycles(100);
    register_write(REG_CONTROL, 16'h001F);
    wait_idle();
    foreach (wrap_index[i]) begin
      entry = job_at(6 + i % 2, wrap_index[i]);
      if (entry != null) wrap_order.push_back(entry.issue_order);
    end
    foreach (wrap_order[i])
      foreach (wrap_order[j])
        if (deadline_step[i] < deadline_step[j] && wrap_order[i] > wrap_order[j])
          fail($sformatf("deadline %h issued after %h across the wrap",
                         24'hFFFF80 + 24'(32 * deadline_step[i]), 24'hFFFF80 + 24'(32 * deadline_step[j])));

    // aborts disabled
    register_write(REG_CONTROL, 16'h000F);
    hold_next[2] = 6;
    for (int i = 0; i < 6; i++) push(make_leaf(4 + i % 2, 5));
    core_cycles(200);
    release_all(2, cycle + 2);
    wait_idle();
    register_write(REG_CONTROL, 16'h001F);

    // deadlines that pass as the timebase wraps
    while (timebase != 24'hFFFFF0) @(negedge core_clk);
    held_index.delete();
    hold_next[2] = 4;
    for (int i = 0; i < 4; i++) begin
      held_index.push_back(ring_pushed[4 + i % 2]);
      push(make_leaf(4 + i % 2, 24 + 4 * i));
    end
    foreach (held_index[i]) wait_dropped(4 + i % 2, held_index[i], 400);
    release_all(2, cycle + 2);
    wait_idle();

    // Two reserved monitors expire together while every shared monitor
    // holds a job far from its deadline, and only the two are dropped.
    hold_next[0] = 10;
    for (int i = 0; i < 10; i++) push(make_leaf(i % 2, 100000));
    core_cycles(100);
    hold_next[1] = 2;
    held_index.delete();
    for (int i = 0; i < 2; i++) begin
      held_index.push_back(ring_pushed[2 + i]);
      push(make_leaf(2 + i, 200));
    end
    core_cycles(60);
    register_expect(REG_MONITORS, 16'hFF0F);
    foreach (held_index[i]) wait_dropped(2 + i, held_index[i], 1500);
    core_cycles(50);
    release_all(0, cycle + 2);
    release_all(1, cycle + 2);
    wait_idle();

    // Picked jobs wait at a stalled port with their monitors, three at
    // most, and are dropped there but still offered.
    ready_percent[2] = 0;
    held_index.delete();
    for (int i = 0; i < 4; i++) begin
      held_index.push_back(ring_pushed[4 + i % 2]);
      push(make_leaf(4 + i % 2, 60));
    end
    core_cycles(60);
    register_read(REG_MONITORS, monitors);
    if (monitors[5:4] != 2'b11 || $countones(monitors) != 3)
      fail($sformatf("MONITORS %h with four MIMO jobs ready and the MIMO port stalled", monitors));
    register_expect(REG_WINDOW_LEVEL + 2, 16'd1);
    for (int i = 0; i < 3; i++) wait_dropped(4 + i % 2, held_index[i], 400);
    core_cycles(100);
    hold_next[2] = 4;
    ready_percent[2] = 100;
    wait_dropped(5, held_index[3], 400);
    release_all(2, cycle + 2);
    wait_idle();

    // monitor handed over at the next edge
    for (int shift = -1; shift <= 2; shift++) begin
      int latency;
      monitor_handover(shift, latency);
      $display("aborts: FFT job offered %0d cycles after the completion that freed its monitor, others %0d cycles before",
               latency, shift);
    end

    $display("aborts: %0d drop and %0d late records, timebase now %h", model.count_drops, model.count_lates, timebase);
    register_expect(REG_DROPS, 16'(4 + 4 + 10 + 4 + 2 + 4));
    check_registers_quiet();
  endtask

  // protocol errors

  localparam int RECORD_CYCLES = 4;
  int record_delay_max = 0;

  // A parent whose two successors are ready gives two release errors in one
  // cycle. Two leaves completing near it add their done records, and every
  // done record must leave the queue without a gap.
  task automatic record_burst(int shift);
    int targets[$];
    int parent_index;
    int leaf_ring[2] = '{2, 6};
    int leaf_index[2];
    int done_records;
    longint at;
    longint previous_taken;
    longint accepted;
    longint delay;
    job entry;
    register_write(REG_CONTROL, 16'h001B);
    targets = '{slot_ahead(4, 0), slot_ahead(5, 0)};
    push(make_leaf(4, 100000));
    push(make_leaf(5, 100000));
    hold_next[0] = 1;
    parent_index = ring_pushed[0];
    push(make_job(0, 0, targets, 100000));
    foreach (leaf_ring[i]) begin
      hold_next[leaf_ring[i] / 2] = 1;
      leaf_index[i] = ring_pushed[leaf_ring[i]];
      push(make_leaf(leaf_ring[i], 100000));
    end
    wait_state(0, parent_index, RUNNING);
    foreach (leaf_ring[i]) wait_state(leaf_ring[i], leaf_index[i], RUNNING);
    core_cycles(20);

    records_seen.delete();
    logging_records = 1'b1;
    at = cycle + 2;
    release_job(0, parent_index, at);
    foreach (leaf_ring[i]) release_job(leaf_ring[i], leaf_index[i], at + shift);
    core_cycles(40);
    logging_records = 1'b0;

    previous_taken = -1;
    done_records = 0;
    foreach (records_seen[i]) begin
      if (records_seen[i].kind == KIND_DONE) begin
        entry = null;
        foreach (model.jobs[j])
          if (model.jobs[j].slot == records_seen[i].slot && model.jobs[j].record_cycle == records_seen[i].taken)
            entry = model.jobs[j];
        if (entry == null) continue;
        accepted = entry.complete_cycle;
        delay = records_seen[i].offered - accepted;
        if (delay > RECORD_CYCLES && records_seen[i].offered > previous_taken + 1)
          fail($sformatf("done record of slot %0d offered %0d cycles after its completion, the record ahead taken %0d cycles before",
                         records_seen[i].slot, delay, records_seen[i].offered - previous_taken));
        if (delay > record_delay_max) record_delay_max = int'(delay);
        done_records++;
      end
      previous_taken = records_seen[i].taken;
    end
    if (done_records != 3) fail($sformatf("%0d done records from a burst of three completions", done_records));
    register_write(REG_CONTROL, 16'h001F);
    wait_idle();
  endtask

  // A completion that matches nothing: its tag names a monitor reserved
  // for another class.
  function automatic bit [15:0] stray_completion(int cls, int number);
    return {4'(2 * ((cls + 1) % 4)), 3'(number % 8), 9'(cls * 128 + number % 128)};
  endfunction

  // Both lanes allocate against the last record reservations. Completion
  // errors fill the queue with cq_ready low, descriptors wait in rings of
  // both lanes, two of them with count errors, and completions and aborts
  // wait for the same room, which then opens one record at a time.
  task automatic lane_reservation_limit(int pace);
    int target_ring[2] = '{1, 5};
    int late_ring[2] = '{2, 6};
    int done_ring[2] = '{0, 4};
    int late_index[2];
    int done_index[2];
    int successors[$];
    int count_errors_before;
    int completion_errors_before;
    longint completions_before;
    longint records_before;
    int waited;
    bit [15:0] level;

    foreach (target_ring[l]) begin
      successors = '{slot_ahead(target_ring[l], 0)};
      push(make_job(late_ring[l], 0, successors, 100000));
    end
    wait_idle();
    count_errors_before = model.count_errors_seen;
    completion_errors_before = model.completion_errors_seen;

    foreach (late_ring[l]) begin
      late_index[l] = ring_pushed[late_ring[l]];
      hold_slot[slot_ahead(late_ring[l], 0)] = 1'b1;
      push(make_leaf(late_ring[l], 250));
      done_index[l] = ring_pushed[done_ring[l]];
      hold_slot[slot_ahead(done_ring[l], 0)] = 1'b1;
      push(make_leaf(done_ring[l], 100000));
    end
    foreach (late_ring[l]) begin
      wait_state(late_ring[l], late_index[l], RUNNING);
      wait_state(done_ring[l], done_index[l], RUNNING);
    end

    // queue at its limit
    stall_allowed = 1'b1;
    cq_grants = 0;
    completions_before = completions_total;
    for (int i = 0; i < QUEUE_CAPACITY + 8; i++) inject[i % 4].push_back(stray_completion(i % 4, i));
    waited = 0;
    while (completions_total - completions_before < QUEUE_CAPACITY && waited < 2000) begin
      core_cycles(10);
      waited += 10;
    end
    core_cycles(20);
    register_read(REG_CQ_LEVEL, level);
    if (level != QUEUE_CAPACITY) fail($sformatf("CQ_LEVEL %0d with the queue full of completion errors", level));
    if (completions_total - completions_before != QUEUE_CAPACITY)
      fail($sformatf("%0d completions taken into a queue of %0d records", completions_total - completions_before,
                     QUEUE_CAPACITY));

    // waiting for room: allocations in both lanes, completions, aborts
    foreach (target_ring[l]) push(make_leaf(target_ring[l], 100000));
    for (int i = 0; i < 24; i++) push(make_leaf((i % 2) * 4 + (i / 2) % 4, 100000));
    foreach (done_ring[l]) release_job(done_ring[l], done_index[l], cycle + 2);
    while (!has_passed(job_at(late_ring[1], late_index[1]).deadline, timebase - 24'd4)) core_cycles(1);
    core_cycles(20);
    register_read(REG_CQ_LEVEL, level);
    if (level != QUEUE_CAPACITY || completions_total - completions_before != QUEUE_CAPACITY || cpl_ready != 0)
      fail($sformatf("queue level %0d, %0d completions taken and cpl ready %b at the limit", level,
                     completions_total - completions_before, cpl_ready));

    // Below 8 free places only completions go in, one for each place.
    records_before = records_total;
    for (int i = 0; i < 80 * pace; i++) begin
      if (i % pace == 0) cq_grants++;
      core_cycles(1);
      if (completions_total - completions_before - QUEUE_CAPACITY > records_total - records_before)
        fail($sformatf("%0d completions taken into %0d places freed at the limit",
                       completions_total - completions_before - QUEUE_CAPACITY, records_total - records_before));
    end
    cq_grants = -1;
    cq_ready_percent = 100;
    stall_allowed = 1'b0;
    foreach (late_ring[l]) wait_dropped(late_ring[l], late_index[l], 3000);
    foreach (late_ring[l]) release_job(late_ring[l], late_index[l], cycle + 2);
    wait_idle();
    if (model.count_errors_seen - count_errors_before != 2)
      fail($sformatf("%0d count error records from two allocations at the limit",
                     model.count_errors_seen - count_errors_before));
    if (model.completion_errors_seen - completion_errors_before != QUEUE_CAPACITY + 8)
      fail($sformatf("%0d completion error records for %0d stray completions", model.completion_errors_seen -
                     completion_errors_before, QUEUE_CAPACITY + 8));
  endtask

  task automatic test_errors();
    int target;
    int target_index;
    int successors[$];
    job entry;
    bit [15:0] level;
    int completion_errors_early;
    watchdog_cycles = 60000;
    configure_engines(6, 14, 100);

    // release to a ready slot
    register_write(REG_CONTROL, 16'h001D);
    target = slot_ahead(2, 0);
    push(make_leaf(2, 100000));
    core_cycles(30);
    successors = '{target};
    push(make_job(0, 0, successors, 100000));
    core_cycles(100);
    register_write(REG_CONTROL, 16'h001F);
    wait_idle();

    // release to a running slot
    hold_next[1] = 1;
    target = slot_ahead(3, 0);
    target_index = ring_pushed[3];
    push(make_leaf(3, 100000));
    wait_state(3, target_index, RUNNING);
    successors = '{target};
    push(make_job(0, 0, successors, 100000));
    core_cycles(100);
    release_job(3, target_index, cycle + 1);
    wait_idle();

    // release to an aborted slot
    hold_next[1] = 1;
    target = slot_ahead(2, 0);
    target_index = ring_pushed[2];
    push(make_leaf(2, 10));
    wait_dropped(2, target_index, 400);
    successors = '{target};
    push(make_job(0, 0, successors, 100000));
    core_cycles(100);
    release_job(2, target_index, cycle + 1);
    wait_idle();
    if (model.release_errors_seen != 3) fail($sformatf("%0d release error records, expected 3", model.release_errors_seen));

    // completions with a wrong tag, for a free slot, at the wrong class
    hold_next[2] = 1;
    target_index = ring_pushed[4];
    push(make_leaf(4, 100000));
    wait_state(4, target_index, RUNNING);
    entry = job_at(4, target_index);
    inject[2].push_back({entry.tag ^ 7'h01, 9'(entry.slot)});
    inject[2].push_back({entry.tag ^ 7'h08, 9'(entry.slot)});
    inject[2].push_back({7'h55, 9'(300)});
    inject[0].push_back({entry.tag, 9'(entry.slot)});
    core_cycles(50);
    release_job(4, target_index, cycle + 1);
    wait_idle();
    if (model.completion_errors_seen != 4) fail($sformatf("%0d completion error records, expected 4", model.completion_errors_seen));
    completion_errors_early = model.completion_errors_seen;

    // early releases above the count
    target = slot_ahead(5, 0);
    successors = '{target};
    for (int i = 0; i < 3; i++) push(make_job(6, 0, successors, 100000));
    wait_idle();
    push(make_leaf(5, 100000) | (128'd2 << 3));
    target = slot_ahead(5, 0);
    successors = '{target};
    for (int i = 0; i < 2; i++) push(make_job(7, 0, successors, 100000));
    wait_idle();
    push(make_leaf(5, 100000) | (128'd2 << 3));
    wait_idle();
    if (model.count_errors_seen != 1) fail($sformatf("%0d count error records, expected 1", model.count_errors_seen));

    // eight early releases wrap the counter to zero
    target = slot_ahead(5, 0);
    successors = '{target};
    for (int i = 0; i < 8; i++) push(make_job(i % 2, 0, successors, 100000));
    wait_idle();
    push(make_leaf(5, 100000));
    wait_idle();
    if (model.count_errors_seen != 1) fail("eight early releases to a job without predecessors gave a count error");

    // a successor count of 7 is taken as 6
    successors.delete();
    for (int i = 0; i < 6; i++) successors.push_back(slot_ahead(6, i));
    push(make_job(0, 0, successors, 100000) | (128'd7 << 6));
    for (int i = 0; i < 6; i++) push(make_leaf(6, 100000) | (128'd1 << 3));
    wait_idle();

    // back-pressure on every link
    desc_gap_percent = 30;
    cq_ready_percent = 50;
    configure_engines(4, 20, 60);
    generator.rings = 8'hFF;
    start_generator();
    core_cycles(3000);
    stop_generator();
    wait_idle();
    desc_gap_percent = 0;
    cq_ready_percent = 100;
    configure_engines(2, 6, 100);

    // A full completion queue. An abort whose list names a ready slot and
    // wrong completions must wait behind it.
    stall_allowed = 1'b1;
    cq_ready_percent = 0;
    register_write(REG_CONTROL, 16'h0017);
    target = slot_ahead(6, 0);
    push(make_leaf(6, 100000));
    hold_next[1] = 1;
    target_index = ring_pushed[2];
    successors = '{target};
    push(make_job(2, 0, successors, 1500));
    wait_state(2, target_index, RUNNING);
    for (int i = 0; i < 600; i++) push(make_leaf(i % 6, 100000));
    inject[0].push_back({7'h2A, 9'd100});
    while (!has_passed(job_at(2, target_index).deadline, timebase - 24'd20)) core_cycles(10);
    core_cycles(100);

    // Allocation stops with up to 7 places free, and the jobs still in flight
    // then need not fill them. Eight stray completions always do.
    for (int i = 0; i < 8; i++) inject[i % 4].push_back(stray_completion(i % 4, i));
    core_cycles(50);
    register_read(REG_CQ_LEVEL, level);
    if (level != QUEUE_CAPACITY) fail($sformatf("CQ_LEVEL %0d with the queue full", level));
    if (model.expected_total != QUEUE_CAPACITY)
      fail($sformatf("%0d completions taken while the queue holds %0d records", model.expected_total, QUEUE_CAPACITY));
    if (cpl_ready != 0) fail("completions not held off with the queue full");
    register_expect(REG_DROPS, 16'(model.count_drops));
    register_expect(REG_RELEASE_ERRORS, 16'(model.count_release_errors));
    cq_ready_percent = 100;
    stall_allowed = 1'b0;
    wait_dropped(2, target_index, 3000);
    core_cycles(50);
    release_job(2, target_index, cycle + 2);
    register_write(REG_CONTROL, 16'h001F);
    wait_idle();
    if (model.release_errors_seen != 4) fail("the release of the job dropped behind the full queue gave no release error");

    if (model.completion_errors_seen != completion_errors_early + 9)
      fail($sformatf("%0d completion error records from nine wrong completions at the full queue",
                     model.completion_errors_seen - completion_errors_early));

    // two lanes at the last record reservations
    lane_reservation_limit(1);
    lane_reservation_limit(3);

    // records arising together at an empty queue
    for (int shift = -2; shift <= 6; shift++) record_burst(shift);
    $display("errors: done records of bursts at an empty queue offered at most %0d cycles after their completions",
             record_delay_max);
    $display("errors: %0d release, %0d completion and %0d count error records, %0d records in all",
             model.release_errors_seen, model.completion_errors_seen, model.count_errors_seen, records_total);
    check_registers_quiet();
  endtask

  // registers

  task automatic test_registers();
    int unmapped[$] = '{8'h0C, 8'h0F, 8'h1C, 8'h1F, 8'h20, 8'h7F, 8'hFF};
    int read_only[$] = '{REG_ID, REG_DEPTH, REG_CQ_LEVEL, REG_MONITORS, REG_RING_LEVEL + 3, REG_WINDOW_LEVEL + 2};
    int counters[$] = '{REG_RELEASE_ERRORS, REG_COMPLETION_ERRORS, REG_DROPS, REG_LATES, REG_ISSUED, REG_DONE};
    int held_index;
    bit [15:0] value;
    watchdog_cycles = 60000;
    configure_engines(6, 14, 100);

    // values after reset
    check_registers_quiet();
    foreach (unmapped[i]) register_read(unmapped[i], value, STATUS_BAD_ADDRESS);
    foreach (read_only[i]) register_write(read_only[i], 16'hFFFF, STATUS_BAD_ADDRESS);
    register_write(8'h40, 16'h1234, STATUS_BAD_ADDRESS);
    register_expect(REG_ID, 16'h4E53);
    register_expect(REG_DEPTH, 16'(model.ready_depth));

    // read-write registers
    register_write(REG_SCRATCH, 16'hA5C3);
    register_expect(REG_SCRATCH, 16'hA5C3);
    register_write(REG_SCRATCH, 16'h5A3C);
    register_expect(REG_SCRATCH, 16'h5A3C);
    register_write(REG_CONTROL, 16'hFFE0);
    register_expect(REG_CONTROL, 16'h0000);
    register_write(REG_CONTROL, 16'hFFFF);
    register_expect(REG_CONTROL, 16'h001F);

    // counters after some traffic and a few errors
    for (int i = 0; i < 100; i++) push(make_leaf(i % 8, 100000));
    inject[1].push_back({7'h3F, 9'd5});
    inject[3].push_back({7'h11, 9'd400});
    wait_idle();
    check_registers_quiet();
    foreach (counters[i]) begin
      register_write(counters[i], 16'(random.next()));
      register_expect(counters[i], 16'h0000);
    end

    // issue enable by class
    register_write(REG_CONTROL, 16'h001B);
    for (int i = 0; i < 4; i++) push(make_leaf(4 + i % 2, 100000));
    for (int i = 0; i < 4; i++) push(make_leaf(i % 2, 100000));
    core_cycles(300);
    register_expect(REG_WINDOW_LEVEL + 2, 16'd4);
    register_expect(REG_WINDOW_LEVEL + 0, 16'd0);
    register_write(REG_CONTROL, 16'h001F);
    wait_idle();

    // monitors, queue level and ring level while jobs are held
    hold_next[1] = 3;
    for (int i = 0; i < 3; i++) push(make_leaf(2 + i % 2, 100000));
    core_cycles(100);
    check_registers_quiet();
    release_all(1, cycle + 2);
    wait_idle();

    stall_allowed = 1'b1;
    cq_ready_percent = 0;
    for (int i = 0; i < 5; i++) push(make_leaf(i % 8, 100000));
    core_cycles(200);
    register_expect(REG_CQ_LEVEL, 16'd5);
    cq_ready_percent = 100;
    stall_allowed = 1'b0;
    wait_idle();

    hold_next[3] = 1;
    held_index = ring_pushed[6];
    for (int i = 0; i < 68; i++) push(make_leaf(6, 100000));
    core_cycles(400);
    register_expect(REG_RING_LEVEL + 6, 16'd4);
    check_registers_quiet();
    release_job(6, held_index, cycle + 2);
    wait_idle();

    // a request while another is in progress
    ring_in_place.delete();
    ring_answers.delete();
    ring_tx.push_back(request_word(1'b0, REG_ID, 16'h0));
    ring_tx.push_back(request_word(1'b1, REG_SCRATCH, 16'h0BAD));
    ring_cycles(40);
    if (ring_in_place.size() != 1 || ring_in_place[0][25:24] != STATUS_BUSY)
      fail("second request during one in progress was not answered busy");
    if (ring_answers.size() != 1 || ring_answers[0][15:0] != 16'h4E53) fail("request in progress was not answered");
    register_expect(REG_SCRATCH, 16'h5A3C);

    // answers during a core reset
    @(negedge core_clk);
    move_core_reset(1'b0);
    core_cycles(20);
    ring_in_place.delete();
    ring_tx.push_back(request_word(1'b0, REG_ID, 16'h0));
    ring_cycles(6);
    ring_tx.push_back(request_word(1'b1, REG_SCRATCH, 16'h0123));
    ring_cycles(6);
    if (ring_in_place.size() != 2) fail($sformatf("%0d reset answers during the core reset", ring_in_place.size()));
    core_cycles(10);
    move_core_reset(1'b1);
    core_cycles(10);
    check_registers_quiet();

    // words for other nodes and responses pass unchanged
    for (int i = 0; i < 16; i++) ring_tx.push_back({4'(i), 1'(i == NODE_ID || i % 3 == 0), 3'(i), 8'(i * 7), 16'(random.next())});
    ring_cycles(30);
    $display("registers: %0d answers, %0d words passed through", answers_seen, words_passed);
  endtask

  // hazards of the release pipeline

  // An abort of one job pending behind the releases of others when its completion arrives
  task automatic hazard_pending_abort(int offset, output bit dropped);
    int burst_index[$];
    int sinks[$];
    int children[$];
    int victim_index;
    int child_index[$];
    longint crossing;
    bit [23:0] deadline;
    job entry;

    // six sinks, each released by all three burst jobs
    for (int i = 0; i < 6; i++) sinks.push_back(slot_ahead(4 + i % 2, i / 2));
    for (int i = 0; i < 2; i++) children.push_back(slot_ahead(6, i));
    hold_next[1] = 3;
    hold_next[0] = 1;
    for (int i = 0; i < 3; i++) begin
      burst_index.push_back(ring_pushed[2]);
      push(make_job(2, 0, sinks, 100000));
    end
    victim_index = ring_pushed[0];
    deadline = timebase + 24'd60;
    push(pack_descriptor(0, 0, children, deadline, random_params()));
    for (int i = 0; i < 6; i++) push(make_leaf(4 + i % 2, 100000) | (128'd3 << 3));
    for (int i = 0; i < 2; i++) begin
      child_index.push_back(ring_pushed[6]);
      push(make_leaf(6, 100000) | (128'd1 << 3));
    end
    wait_state(0, victim_index, RUNNING);
    foreach (burst_index[i]) wait_state(2, burst_index[i], RUNNING);

    // timebase passes the deadline
    while (timebase != deadline + 24'd1) @(negedge core_clk);
    crossing = cycle;
    foreach (burst_index[i]) release_job(2, burst_index[i], crossing + i);
    release_job(0, victim_index, crossing + 2 + offset);
    wait_idle();
    entry = job_at(0, victim_index);
    dropped = entry.dropped;
    if (dropped) $display("hazards: completion taken %0d cycles after the deadline passed, drop and late records", entry.complete_cycle - crossing);
    else $display("hazards: completion taken %0d cycles after the deadline passed, done record", entry.complete_cycle - crossing);
    foreach (child_index[i]) begin
      entry = job_at(6, child_index[i]);
      if (!entry.finished_by_done) fail("a successor of the raced job did not complete once");
    end
  endtask

  // Both lanes allocate a burst whose lists all go to bank 0, while held
  // jobs in other even slots complete and read that bank. The bank's write
  // queue fills, and the burst's own lists are read while still queued.
  task automatic lane_list_burst(int shift);
    int lane_ring[2] = '{0, 4};
    int reader_ring[2] = '{2, 6};
    int held[2];
    int readers[$];
    int reader_rings[$];
    int ahead[RINGS];
    int successors[$];
    int ring;
    longint at;
    for (int r = 0; r < RINGS; r++) ahead[r] = 0;
    if (ring_pushed[0] % 2 != ring_pushed[4] % 2) push(make_leaf(4, 100000));
    foreach (lane_ring[l]) park_ring(lane_ring[l], held[l]);

    foreach (reader_ring[l]) begin
      ring = reader_ring[l];
      for (int i = 0; i < 3; i++) begin
        if (ring_pushed[ring] % 2 == 1) push(make_leaf(ring, 100000));
        successors = '{slot_ahead(ring - 1, ahead[ring - 1]++)};
        hold_slot[slot_ahead(ring, 0)] = 1'b1;
        reader_rings.push_back(ring);
        readers.push_back(ring_pushed[ring]);
        push(make_job(ring, 0, successors, 100000));
      end
    end

    // even slots name a sink, odd slots are leaves
    for (int i = 0; i < 32; i++) begin
      foreach (lane_ring[l]) begin
        ring = lane_ring[l];
        if (ring_pushed[ring] % 2 == 0) begin
          successors = '{slot_ahead(ring + 3, ahead[ring + 3]++)};
          push(make_job(ring, 0, successors, 90000 + 10 * i));
        end else begin
          push(make_leaf(ring, 90000 + 10 * i));
        end
      end
    end
    for (int r = 0; r < RINGS; r++)
      for (int i = 0; i < ahead[r]; i++) push(make_leaf(r, 80000) | (128'd1 << 3));

    foreach (held[l]) wait_state(lane_ring[l], held[l], RUNNING);
    foreach (readers[i]) wait_state(reader_rings[i], readers[i], RUNNING);
    while (desc_fifo.size() > 0) @(negedge core_clk);
    core_cycles(10);
    at = cycle + 2;
    foreach (held[l]) release_job(lane_ring[l], held[l], at);
    foreach (readers[i]) release_job(reader_rings[i], readers[i], at + shift);
    wait_idle();
  endtask

  // One job's two releases reach the slots that both lanes allocate in one
  // cycle, before, at and after the allocation. The slots wait behind
  // parked heads, so their earlier occupants have been read back.
  task automatic lane_release_race(int shift);
    int race_ring[2] = '{3, 7};
    int held[2];
    int successors[$];
    int parent_ring;
    int parent_index;
    longint at;
    foreach (race_ring[l]) park_ring(race_ring[l], held[l]);
    foreach (race_ring[l]) wait_parked(race_ring[l], held[l]);
    parent_ring = (shift & 1) ? 4 : 0;
    successors = '{slot_ahead(3, 1), slot_ahead(7, 1)};
    parent_index = ring_pushed[parent_ring];
    hold_slot[slot_ahead(parent_ring, 0)] = 1'b1;
    push(make_job(parent_ring, 0, successors, 100000));
    foreach (race_ring[l]) push(make_leaf(race_ring[l], 60000 + 100 * l));
    foreach (race_ring[l]) push(make_leaf(race_ring[l], 70000) | (128'd1 << 3));
    wait_state(parent_ring, parent_index, RUNNING);
    while (desc_fifo.size() > 0) @(negedge core_clk);
    core_cycles(10);
    at = cycle + 8;
    foreach (race_ring[l]) release_job(race_ring[l], held[l], at);
    release_job(parent_ring, parent_index, at + shift);
    wait_idle();
  endtask

  // Jobs ready at allocation, two per cycle from both lanes, wait in
  // disabled windows and must then leave in deadline order.
  task automatic lane_ready_order();
    int lane_ring[2] = '{1, 5};
    int held[2];
    int index[2][$];
    int offset[2][$];
    job first;
    job second;
    foreach (lane_ring[l]) park_ring(lane_ring[l], held[l]);
    foreach (lane_ring[l]) wait_parked(lane_ring[l], held[l]);
    register_write(REG_CONTROL, 16'h001A);
    for (int i = 0; i < model.ready_depth; i++) begin
      foreach (lane_ring[l]) begin
        offset[l].push_back(5000 + 37 * random.range(0, 200));
        index[l].push_back(ring_pushed[lane_ring[l]]);
        push(make_leaf(lane_ring[l], offset[l][i]));
      end
    end
    while (desc_fifo.size() > 0) @(negedge core_clk);
    core_cycles(10);
    foreach (lane_ring[l]) release_job(lane_ring[l], held[l], cycle + 2);
    core_cycles(100);
    register_write(REG_CONTROL, 16'h001F);
    wait_idle();
    foreach (lane_ring[l]) begin
      foreach (index[l][i]) begin
        foreach (index[l][j]) begin
          first = job_at(lane_ring[l], index[l][i]);
          second = job_at(lane_ring[l], index[l][j]);
          if (is_earlier(first.deadline, second.deadline) && first.issue_order > second.issue_order)
            fail($sformatf("ring %0d issued deadline %h after %h", lane_ring[l], first.deadline, second.deadline));
        end
      end
    end
  endtask

  // Two rings of each lane, next to each other in its rotation, wait behind
  // parked heads with one early release counted in each slot after the
  // head. Issue is off, so no context read holds a ring back, and once both
  // heads are free the rings must take turns. Every allocation after the
  // heads gives a count error record, and the records leave in allocation
  // order.
  localparam int TURN_JOBS = 8;

  task automatic lane_turns();
    int turn_ring[4] = '{1, 2, 5, 6};
    int parent_ring[4] = '{0, 3, 4, 7};
    int held[4];
    int targets[$];
    int parents[$];
    int parent_rings[$];
    int order[2][$];
    int waited;
    bit finished;
    job entry;
    foreach (turn_ring[i]) park_ring(turn_ring[i], held[i]);
    foreach (turn_ring[i]) wait_parked(turn_ring[i], held[i]);

    // early releases into the slots behind the parked heads
    foreach (turn_ring[i])
      for (int k = 1; k < TURN_JOBS; k++) targets.push_back(slot_ahead(turn_ring[i], k));
    while (targets.size() > 0) begin
      int successors[$];
      while (successors.size() < 6 && targets.size() > 0) successors.push_back(targets.pop_front());
      parent_rings.push_back(parent_ring[parents.size() % 4]);
      parents.push_back(ring_pushed[parent_rings[$]]);
      push(make_job(parent_rings[$], 0, successors, 100000));
    end
    waited = 0;
    do begin
      core_cycles(10);
      waited += 10;
      finished = 1;
      foreach (parents[i]) begin
        entry = job_at(parent_rings[i], parents[i]);
        if (entry == null || !entry.accounted()) finished = 0;
      end
    end while (!finished && waited < 2000);
    if (!finished) fail("the jobs giving early releases did not finish");

    register_write(REG_CONTROL, 16'h0010);
    foreach (turn_ring[i])
      for (int k = 0; k < TURN_JOBS; k++) push(make_leaf(turn_ring[i], 100000));
    while (desc_fifo.size() > 0) @(negedge core_clk);
    core_cycles(10);
    records_seen.delete();
    logging_records = 1'b1;
    foreach (held[i]) release_job(turn_ring[i], held[i], cycle + 2);
    core_cycles(100);
    logging_records = 1'b0;

    foreach (records_seen[i])
      if (records_seen[i].kind == KIND_COUNT_ERROR) order[records_seen[i].slot / 256].push_back(records_seen[i].slot / 64);
    foreach (order[lane]) begin
      string rings_read;
      rings_read = "";
      foreach (order[lane][i]) rings_read = {rings_read, $sformatf(" %0d", order[lane][i])};
      $display("hazards: lane %0d allocated from rings%s", lane, rings_read);
      if (order[lane].size() != 2 * (TURN_JOBS - 1))
        fail($sformatf("%0d count error records from lane %0d, expected %0d", order[lane].size(), lane,
                       2 * (TURN_JOBS - 1)));
      for (int i = 1; i < order[lane].size(); i++) begin
        int other;
        bit other_waits;
        other = order[lane][i] == turn_ring[2 * lane] ? turn_ring[2 * lane + 1] : turn_ring[2 * lane];
        other_waits = 0;
        for (int j = i + 1; j < order[lane].size(); j++) other_waits |= order[lane][j] == other;
        if (order[lane][i] == order[lane][i - 1] && other_waits) begin
          fail($sformatf("lane %0d read ring %0d twice while ring %0d waited with its head slot free", lane,
                         order[lane][i], other));
          break;
        end
      end
    end
    register_write(REG_CONTROL, 16'h001F);
    wait_idle();
  endtask

  task automatic test_hazards();
    int drops;
    int successors[$];
    int first_index;
    int second_index;
    int sinks[$];
    int parent_index;
    bit dropped;
    longint at;
    watchdog_cycles = 60000;
    configure_engines(6, 14, 100);

    // abort pending behind other releases
    drops = 0;
    for (int offset = 0; offset < 4; offset++) begin
      hazard_pending_abort(offset, dropped);
      drops += dropped;
    end
    $display("hazards: pending abort met by its completion, %0d of 4 ended as drop and late", drops);

    // successor list read while its write is still queued
    generator.rings = 8'b0011_1111;
    generator.leaf_percent = 10;
    generator.successors_min = 2;
    generator.successors_max = 4;
    generator.reach_min = 1;
    generator.reach_max = 20;
    start_generator();
    core_cycles(200);
    for (int round = 0; round < 8; round++) begin
      sinks.delete();
      for (int i = 0; i < 6; i++) sinks.push_back(slot_ahead(7, i));
      if (round % 2 == 0) hold_next[3] = 1;
      parent_index = ring_pushed[6];
      push(pack_descriptor(6, 0, sinks, timebase - 24'd50, random_params()));
      for (int i = 0; i < 6; i++) push(make_leaf(7, 100000) | (128'd1 << 3));
      core_cycles(150);
      if (round % 2 == 0) release_job(6, parent_index, cycle + 2);
      core_cycles(40);
    end
    stop_generator();
    wait_idle();
    $display("hazards: list read against queued writes, %0d drops", model.count_drops);

    // Completions of jobs with odd successor counts back to back, so that
    // several successor words wait and releases pair across them.
    for (int round = 0; round < 4; round++) begin
      int counts[8] = '{3, 5, 3, 3, 5, 3, 1, 3};
      int ahead[RINGS];
      int burst_ring[$];
      int burst_index[$];
      int child_rings[$];
      for (int r = 0; r < RINGS; r++) ahead[r] = 0;
      for (int c = 0; c < 4; c++) hold_next[c] = 4;
      for (int p = 0; p < 16; p++) begin
        int successors[$];
        for (int k = 0; k < counts[(p + round) % 8]; k++) begin
          int child_ring;
          child_ring = 2 * ((p + k + round) % 4) + 1;
          successors.push_back(slot_ahead(child_ring, ahead[child_ring]));
          ahead[child_ring]++;
          child_rings.push_back(child_ring);
        end
        burst_ring.push_back(2 * (p % 4));
        burst_index.push_back(ring_pushed[2 * (p % 4)]);
        push(make_job(2 * (p % 4), 0, successors, 100000));
      end
      foreach (child_rings[i]) push(make_leaf(child_rings[i], 90000) | (128'd1 << 3));
      foreach (burst_index[i]) wait_state(burst_ring[i], burst_index[i], RUNNING);
      core_cycles(20);
      at = cycle + 2;
      foreach (burst_index[i]) release_job(burst_ring[i], burst_index[i], at);
      wait_idle();
    end

    // two predecessors completing in one cycle and in consecutive cycles
    for (int gap = 0; gap < 4; gap++) begin
      successors = '{slot_ahead(4, 0)};
      hold_next[0] = 1;
      hold_next[1] = 1;
      first_index = ring_pushed[0];
      push(make_job(0, 0, successors, 100000));
      second_index = ring_pushed[2];
      push(make_job(2, 0, successors, 100000));
      push(make_leaf(4, 90000) | (128'd2 << 3));
      wait_state(0, first_index, RUNNING);
      wait_state(2, second_index, RUNNING);
      core_cycles(30);
      at = cycle + 2;
      release_job(0, first_index, at);
      release_job(2, second_index, at + gap);
      wait_idle();
    end
    for (int gap = 0; gap < 3; gap++) begin
      successors = '{slot_ahead(5, 0)};
      hold_next[3] = 2;
      first_index = ring_pushed[6];
      push(make_job(6, 0, successors, 100000));
      second_index = ring_pushed[7];
      push(make_job(7, 0, successors, 100000));
      push(make_leaf(5, 90000) | (128'd2 << 3));
      wait_state(6, first_index, RUNNING);
      wait_state(7, second_index, RUNNING);
      core_cycles(30);
      at = cycle + 2;
      release_job(6, first_index, at);
      release_job(7, second_index, at + gap);
      wait_idle();
    end

    // a release and the allocation of the same slot in one cycle
    for (int shift = -8; shift <= 8; shift++) begin
      successors = '{slot_ahead(3, 0)};
      hold_next[0] = 1;
      first_index = ring_pushed[1];
      push(make_job(1, 0, successors, 100000));
      wait_state(1, first_index, RUNNING);
      core_cycles(20);
      at = cycle + 10;
      release_job(1, first_index, at);
      core_cycles(10 + shift);
      push(make_leaf(3, 80000 + shift) | (128'd1 << 3));
      wait_idle();
    end

    // an abort and a completion of one job in one cycle
    drops = 0;
    for (int shift = -3; shift <= 4; shift++) begin
      bit [23:0] deadline;
      longint crossing;
      job entry;
      sinks = '{slot_ahead(2, 0), slot_ahead(6, 0)};
      hold_next[2] = 1;
      parent_index = ring_pushed[4];
      deadline = timebase + 24'd30;
      push(pack_descriptor(4, 0, sinks, deadline, random_params()));
      push(make_leaf(2, 100000) | (128'd1 << 3));
      push(make_leaf(6, 100000) | (128'd1 << 3));
      while (timebase != deadline + 24'd1) @(negedge core_clk);
      crossing = cycle;
      release_job(4, parent_index, crossing + 2 + shift);
      wait_idle();
      entry = job_at(4, parent_index);
      drops += entry.dropped;
      if (entry.dropped)
        $display("hazards: completion taken %0d cycles after the deadline passed, drop and late records", entry.complete_cycle - crossing);
      else
        $display("hazards: completion taken %0d cycles after the deadline passed, done record", entry.complete_cycle - crossing);
    end
    $display("hazards: abort and completion together, %0d of 8 ended as drop and late", drops);

    // two allocation lanes
    configure_engines(2, 5, 100);
    for (int shift = -2; shift <= 10; shift += 4) lane_list_burst(shift);
    configure_engines(6, 14, 100);
    for (int shift = -6; shift <= 8; shift++) lane_release_race(shift);
    for (int round = 0; round < 2; round++) lane_ready_order();
    lane_turns();
    $display("hazards: %0d early releases in the model after the lane races", model.early_releases);
    check_registers_quiet();
  endtask

  // random mix

  task automatic test_random();
    int live_counters[4] = '{REG_ISSUED, REG_DONE, REG_COMPLETION_ERRORS, REG_LATES};
    watchdog_cycles = 60000;
    configure_engines(2, 30, 80);
    long_latency_percent = 4;
    long_latency = 150;
    desc_gap_percent = 20;
    cq_ready_percent = 75;
    generator.rings = 8'hFF;
    generator.leaf_percent = 40;
    generator.successors_min = 1;
    generator.successors_max = 6;
    generator.reach_min = 1;
    generator.reach_max = 30;
    generator.short_deadline_percent = 8;
    generator.short_deadline_min = 5;
    generator.short_deadline_max = 60;
    start_generator();
    for (int phase = 0; phase < 12; phase++) begin
      for (int c = 0; c < 4; c++) ready_percent[c] = random.range(40, 100);
      cq_ready_percent = random.range(30, 100);
      desc_gap_percent = random.range(0, 60);
      inject[random.range(0, 3)].push_back({7'(random.next()), 9'(random.range(0, 511))});
      core_cycles(300);
      counter_clear_live(live_counters[phase % 4]);
      core_cycles(300);
      foreach (live_counters[i]) counter_live(live_counters[i]);
    end
    configure_engines(2, 30, 100);
    cq_ready_percent = 100;
    stop_generator();
    wait_idle(30000);
    foreach (live_counters[i]) begin
      counter_live(live_counters[i]);
      register_write(live_counters[i], 16'h0);
    end
    $display("random: %0d jobs, %0d done, %0d drop, %0d late, %0d completion error records, %0d counter reads in traffic",
             model.jobs.size(), model.event_total[REG_DONE], model.event_total[REG_DROPS], model.event_total[REG_LATES],
             model.completion_errors_seen, live_reads);
    check_registers_quiet();
  endtask


  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random = new(seed * 7919 + test_name.len());
    generator = new(model, random);
    if (test_name == "aborts") timebase = 24'hFFFFFF - 24'd3000;
    else timebase = 24'(random.next());
    time_gray = timebase ^ (timebase >> 1);

    // both resets from time 0, released on falling edges
    core_cycles(16);
    move_core_reset(1'b1);
    @(negedge ring_clk);
    move_ring_reset(1'b1);
    ring_cycles(4);
    core_cycles(4);
    read_depth();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "llr": test_llr();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "full_window": test_full_window();
      "deep_graph": test_deep_graph();
      "aborts": test_aborts();
      "errors": test_errors();
      "registers": test_registers();
      "hazards": test_hazards();
      "random": test_random();
      "case": begin
        case_running = 1'b1;
        wait (!case_running);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    model.final_check();
    report_model_errors();
    $display("%s: window depth %0d, %0d cycles, %0d descriptors, %0d issues, %0d completions, %0d records, LLR checked %0d cycles",
             test_name, model.ready_depth, cycle, accepted_total, issued_total, completions_total, records_total, llr_samples - 8);
    if (model.deadline_comparisons > 0)
      $display("%s: %0d issues compared with a longer-waiting job of their class", test_name, model.deadline_comparisons);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", failures);
    $finish;
  end

endmodule
