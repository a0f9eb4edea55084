// Transaction-level reference model of Narthex-SEQ as seen at its ports
package narthex_model_pkg;

  localparam int SLOTS = 512;
  localparam int RINGS = 8;
  localparam int CLASSES = 4;
  localparam int MONITORS = 16;
  localparam int READY_DEPTH_MIN = 8;
  localparam int READY_DEPTH_MAX = 24;
  localparam int NODE_ID = 1;
  localparam int QUEUE_CAPACITY = 513;

  // record kinds at the completion queue
  localparam int KIND_DONE = 0;
  localparam int KIND_DROP = 1;
  localparam int KIND_LATE = 2;
  localparam int KIND_RELEASE_ERROR = 3;
  localparam int KIND_COMPLETION_ERROR = 4;
  localparam int KIND_COUNT_ERROR = 5;

  // A done record, or a drop record followed by a late one, when a
  // completion and an abort of the same job race.
  localparam int KIND_DONE_OR_DROP = 8;

  // register map
  localparam int REG_ID = 8'h00;
  localparam int REG_CONTROL = 8'h01;
  localparam int REG_DEPTH = 8'h02;
  localparam int REG_SCRATCH = 8'h03;
  localparam int REG_RELEASE_ERRORS = 8'h04;
  localparam int REG_COMPLETION_ERRORS = 8'h05;
  localparam int REG_DROPS = 8'h06;
  localparam int REG_LATES = 8'h07;
  localparam int REG_ISSUED = 8'h08;
  localparam int REG_DONE = 8'h09;
  localparam int REG_CQ_LEVEL = 8'h0A;
  localparam int REG_MONITORS = 8'h0B;
  localparam int REG_RING_LEVEL = 8'h10;
  localparam int REG_WINDOW_LEVEL = 8'h18;

  localparam int STATUS_OK = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_RESET = 2;
  localparam int STATUS_BAD_ADDRESS = 3;

  typedef enum int {
    PENDING,
    WAITING,
    READY,
    RUNNING,
    ABORTED,
    FINISHED
  } job_state_t;

  // modular time
  function automatic bit is_earlier(bit [23:0] a, bit [23:0] b);
    bit [23:0] difference;
    difference = b - a;
    return difference != 0 && difference < 24'h800000;
  endfunction

  function automatic bit has_passed(bit [23:0] deadline, bit [23:0] now);
    return is_earlier(deadline, now);
  endfunction

  function automatic bit not_after(bit [23:0] a, bit [23:0] b);
    bit [23:0] difference;
    difference = b - a;
    return difference < 24'h800000;
  endfunction

  function automatic bit [127:0] pack_descriptor(int ring, int pred_count, int successors[$],
                                                   bit [23:0] deadline, bit [40:0] params);
    bit [127:0] word;
    word = '0;
    word[2:0] = ring[2:0];
    word[5:3] = pred_count[2:0];
    word[8:6] = 3'(successors.size());
    foreach (successors[i]) word[9 + 9*i +: 9] = successors[i][8:0];
    word[86:63] = deadline;
    word[127:87] = params;
    return word;
  endfunction

  // xorshift generator, so runs repeat on every simulator
  class prng;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class job;
    int id;
    int ring;
    int cls;
    int slot;
    int ring_index;
    int pred_count;
    int succ_count;
    int succ[6];
    bit [23:0] deadline;
    bit [40:0] params;

    job_state_t state;
    int count;
    bit released;
    bit abort_possible;
    bit dropped;
    bit finished_by_done;
    bit finished_by_late;
    int monitor;
    bit [6:0] tag;
    bit [23:0] ready_time;
    longint accept_cycle;
    longint ready_cycle;
    longint ready_open;
    longint issue_cycle;
    longint complete_cycle;
    longint record_cycle;
    longint offered_cycle;
    bit offered_into_empty;
    bit [23:0] offered_time;
    longint allocated_cycle;
    bit [6:0] offered_tag;
    bit dropped_at_port;
    bit ready_seen_late;
    int issue_order;

    function new(bit [127:0] descriptor);
      ring = descriptor[2:0];
      cls = ring / 2;
      pred_count = descriptor[5:3];
      succ_count = descriptor[8:6] == 7 ? 6 : int'(descriptor[8:6]);
      for (int i = 0; i < 6; i++) succ[i] = descriptor[9 + 9*i +: 9];
      deadline = descriptor[86:63];
      params = descriptor[127:87];
      id = 0;
      slot = 0;
      ring_index = 0;
      state = PENDING;
      count = 0;
      released = 0;
      abort_possible = 0;
      dropped = 0;
      dropped_at_port = 0;
      ready_seen_late = 0;
      finished_by_done = 0;
      finished_by_late = 0;
      monitor = -1;
      tag = 0;
      offered_tag = 0;
      ready_time = 0;
      accept_cycle = 0;
      ready_cycle = 0;
      ready_open = 0;
      issue_cycle = 0;
      complete_cycle = 0;
      record_cycle = 0;
      offered_cycle = -1;
      offered_into_empty = 0;
      offered_time = 0;
      allocated_cycle = -1;
      issue_order = -1;
    endfunction

    function bit names(int target);
      for (int i = 0; i < succ_count; i++)
        if (succ[i] == target) return 1;
      return 0;
    endfunction

    function bit accounted();
      return finished_by_done || finished_by_late;
    endfunction
  endclass

  class expected_record;
    int kind;
    bit [6:0] tag;
    int source;
    job owner;
    bit [23:0] earliest_time;
    bit event_seen_late;
    longint created_cycle;
  endclass

  class narthex_model;
    job jobs[$];
    job ring_jobs[RINGS][$];
    job occupants[SLOTS][$];
    job ring_wait[RINGS][$];
    int early[SLOTS];
    job monitor_job[MONITORS];
    int monitor_takes[MONITORS];
    longint monitor_free_cycle[MONITORS];
    job monitor_last_job[MONITORS];
    expected_record expected[SLOTS][$];
    job ready_jobs[CLASSES][$];
    longint overflow_cycle[CLASSES];
    int ring_offered[RINGS];
    longint port_transfers[CLASSES][$];

    bit [15:0] control;
    longint control_cycle;
    bit control_pending;
    bit [15:0] scratch;

    int next_sequence;

    int count_issued;
    int count_done;
    int count_drops;
    int count_lates;
    int count_release_errors;
    int count_completion_errors;
    longint event_total[REG_RELEASE_ERRORS:REG_DONE];
    int release_errors_seen;
    int completion_errors_seen;
    int count_errors_seen;
    int early_releases;
    int deadline_comparisons;
    int expected_total;
    int open_jobs;

    int ready_depth;                    // 0 until DEPTH has been read
    longint cycle;
    longint open_cycles;
    bit [23:0] now;
    bit releases_seen_late;
    string errors[$];

    function new();
      cycle = 0;
      open_cycles = 0;
      now = 0;
      releases_seen_late = 0;
      ready_depth = 0;
      reset();
    endfunction

    function void reset();
      jobs.delete();
      for (int r = 0; r < RINGS; r++) begin
        ring_jobs[r].delete();
        ring_wait[r].delete();
        ring_offered[r] = -1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        occupants[s].delete();
        expected[s].delete();
        early[s] = 0;
      end
      for (int m = 0; m < MONITORS; m++) begin
        monitor_job[m] = null;
        monitor_last_job[m] = null;
        monitor_takes[m] = 0;
        monitor_free_cycle[m] = cycle;
      end
      for (int c = 0; c < CLASSES; c++) begin
        ready_jobs[c].delete();
        overflow_cycle[c] = -1000;
        port_transfers[c].delete();
      end
      control = 16'h001F;
      control_cycle = cycle;
      control_pending = 0;
      scratch = 0;
      next_sequence = 0;
      count_issued = 0;
      count_done = 0;
      count_drops = 0;
      count_lates = 0;
      count_release_errors = 0;
      count_completion_errors = 0;
      foreach (event_total[address]) event_total[address] = 0;
      release_errors_seen = 0;
      completion_errors_seen = 0;
      count_errors_seen = 0;
      early_releases = 0;
      deadline_comparisons = 0;
      expected_total = 0;
      open_jobs = 0;
    endfunction

    function void error(string text);
      errors.push_back($sformatf("cycle %0d: %s", cycle, text));
    endfunction

    function void set_time(longint at_cycle, bit [23:0] timebase);
      cycle = at_cycle;
      now = timebase;
    endfunction

    function job current(int slot);
      if (occupants[slot].size() == 0) return null;
      if (occupants[slot][0].state == PENDING) return null;
      return occupants[slot][0];
    endfunction

    function int next_slot(int ring);
      return ring * 64 + ring_jobs[ring].size() % 64;
    endfunction

    // A slot may be named as a successor once the record that freed its
    // previous occupant has been read.
    function bit slot_reusable(int ring, int ring_index);
      job previous;
      if (ring_index < 64) return 1;
      if (ring_index - 64 >= ring_jobs[ring].size()) return 0;
      previous = ring_jobs[ring][ring_index - 64];
      return previous.accounted();
    endfunction

    function void expect_record(int slot, int kind, bit [6:0] tag, int source, job owner);
      expected_record entry;
      entry = new();
      entry.kind = kind;
      entry.tag = tag;
      entry.source = source;
      entry.owner = owner;
      entry.earliest_time = now - 24'd3;
      entry.event_seen_late = releases_seen_late;
      entry.created_cycle = cycle;
      expected[slot].push_back(entry);
      expected_total++;
    endfunction

    // descriptor accepted at the input link
    function job accept(bit [127:0] word);
      job entry;
      entry = new(word);
      entry.id = jobs.size();
      entry.ring_index = ring_jobs[entry.ring].size();
      entry.slot = entry.ring * 64 + entry.ring_index % 64;
      entry.accept_cycle = cycle;
      jobs.push_back(entry);
      open_jobs++;
      ring_jobs[entry.ring].push_back(entry);
      occupants[entry.slot].push_back(entry);
      ring_wait[entry.ring].push_back(entry);
      allocate_ring(entry.ring);
      return entry;
    endfunction

    function void allocate_ring(int ring);
      job head;
      while (ring_wait[ring].size() > 0) begin
        head = ring_wait[ring][0];
        if (occupants[head.slot][0] != head) break;
        void'(ring_wait[ring].pop_front());
        allocate(head);
      end
    endfunction

    function void allocate(job entry);
      int releases;
      releases = early[entry.slot];
      early[entry.slot] = 0;
      if (releases > entry.pred_count) begin
        expect_record(entry.slot, KIND_COUNT_ERROR, 0, 0, entry);
        entry.count = 0;
      end else begin
        entry.count = entry.pred_count - releases;
      end
      if (entry.count == 0) make_ready(entry);
      else entry.state = WAITING;
    endfunction

    function void make_ready(job entry);
      entry.state = READY;
      entry.ready_cycle = cycle;
      entry.ready_open = open_cycles;
      entry.ready_time = now;
      entry.ready_seen_late = releases_seen_late;
      ready_jobs[entry.cls].push_back(entry);
      if (ready_jobs[entry.cls].size() > ready_depth) overflow_cycle[entry.cls] = cycle;
    endfunction

    function void release_slot(int target, int source);
      job entry;
      entry = current(target);
      if (entry == null) begin
        early[target] = (early[target] + 1) % 8;
        early_releases++;
        return;
      end
      if (entry.state == WAITING) begin
        entry.count--;
        if (entry.count == 0) make_ready(entry);
      end else begin
        expect_record(target, KIND_RELEASE_ERROR, 0, source, null);
      end
    endfunction

    function void apply_releases(job entry);
      if (entry.released) return;
      entry.released = 1;
      for (int i = 0; i < entry.succ_count; i++) release_slot(entry.succ[i], entry.slot);
    endfunction

    // An issued job whose count has not reached zero in the model can only
    // have been freed by aborts that the queue has not shown yet.
    function void resolve_aborts_for(job target);
      job entry;
      for (int m = 0; m < MONITORS && target.state == WAITING; m++) begin
        entry = monitor_job[m];
        if (entry == null) continue;
        if (entry.state != RUNNING || !entry.abort_possible || entry.released) continue;
        if (!entry.names(target.slot)) continue;
        entry.state = ABORTED;
        expect_record(entry.slot, KIND_DROP, entry.tag, 0, entry);
        releases_seen_late = 1;
        apply_releases(entry);
        releases_seen_late = 0;
      end
    endfunction

    function void remove_ready(job entry);
      foreach (ready_jobs[entry.cls][i]) begin
        if (ready_jobs[entry.cls][i] == entry) begin
          ready_jobs[entry.cls].delete(i);
          return;
        end
      end
    endfunction

    // A job seen at an engine port proves that it has been allocated, and so
    // has every descriptor of its ring at least two ahead of it. The one just
    // ahead may still wait in the lane's two-entry buffer.
    function void offered(bit [127:0] job_context, bit port_was_empty);
      job entry;
      entry = current(job_context[8:0]);
      if (entry == null) return;
      if (entry.offered_cycle < 0) begin
        entry.offered_cycle = cycle;
        entry.offered_into_empty = port_was_empty;
        entry.offered_time = now;
        if (port_was_empty) check_pick_order(entry);
      end
      entry.offered_tag = job_context[15:9];
      if (entry.allocated_cycle < 0) entry.allocated_cycle = cycle;
      for (int i = ring_offered[entry.ring] + 1; i <= entry.ring_index - 2; i++)
        if (ring_jobs[entry.ring][i].allocated_cycle < 0) ring_jobs[entry.ring][i].allocated_cycle = cycle;
      if (entry.ring_index - 2 > ring_offered[entry.ring]) ring_offered[entry.ring] = entry.ring_index - 2;
    endfunction

    // Earliest deadline at the pick, seen at a first offer into an empty
    // port. The model makes a job ready when its last release or its
    // descriptor is accepted, ahead of the block, so we allow 16 cycles
    // on top of the 12 that the rule gives. Releases wait for as long as
    // the queue is near its limit, so only cycles clear of it count.
    function void check_pick_order(job entry);
      foreach (ready_jobs[entry.cls][i]) begin
        job other;
        other = ready_jobs[entry.cls][i];
        if (other == entry || other.offered_cycle >= 0) continue;
        if (other.allocated_cycle < 0 || other.allocated_cycle > cycle - 28) continue;
        if (open_cycles - other.ready_open < 28 || other.ready_cycle <= overflow_cycle[entry.cls]) continue;
        deadline_comparisons++;
        if (is_earlier(other.deadline, entry.deadline))
          error($sformatf("class %0d offered slot %0d (deadline %h) before slot %0d (deadline %h, ready since cycle %0d, %0d jobs ready)",
                          entry.cls, entry.slot, entry.deadline, other.slot, other.deadline, other.ready_cycle,
                          ready_jobs[entry.cls].size()));
      end
    endfunction

    // job handed to engine cls
    function void issue(int cls, bit [127:0] job_context);
      int slot;
      int monitor;
      bit [6:0] tag;
      job entry;
      longint picked_after;

      // A port holds three picked jobs, so a job was picked after the
      // transfer three ahead of it. A job queued behind a stalled head can
      // hold a shared monitor that it took long before a reserved one freed,
      // and only a first offer into an empty port dates the pick closely.
      picked_after = port_transfers[cls].size() == 3 ? port_transfers[cls].pop_front() : -1000;
      port_transfers[cls].push_back(cycle);

      slot = job_context[8:0];
      tag = job_context[15:9];
      monitor = tag[6:3];
      if (slot / 128 != cls) error($sformatf("class %0d issued slot %0d of another class", cls, slot));
      entry = current(slot);
      if (entry == null) begin
        error($sformatf("class %0d issued slot %0d, which holds no allocated job", cls, slot));
        return;
      end
      if (entry.state == WAITING) resolve_aborts_for(entry);
      if (entry.state != READY) begin
        error($sformatf("class %0d issued slot %0d (job %0d) in state %s", cls, slot, entry.id, entry.state.name()));
        return;
      end

      // context fields
      if (job_context[39:16] != entry.deadline)
        error($sformatf("slot %0d issued with deadline %h, descriptor has %h", slot, job_context[39:16], entry.deadline));
      if (job_context[104:64] != entry.params)
        error($sformatf("slot %0d issued with params %h, descriptor has %h", slot, job_context[104:64], entry.params));
      if (job_context[107:105] != 3'(entry.succ_count))
        error($sformatf("slot %0d issued with successor count %0d, expected %0d", slot, job_context[107:105], entry.succ_count));
      if (job_context[127:108] != 0)
        error($sformatf("slot %0d issued with reserved bits %h", slot, job_context[127:108]));
      if ((!entry.ready_seen_late && entry.ready_cycle != cycle && !not_after(entry.ready_time - 24'd3, job_context[63:40])) ||
          !not_after(job_context[63:40], entry.offered_cycle >= 0 ? entry.offered_time : now))
        error($sformatf("slot %0d issue time %h outside %h to %h", slot, job_context[63:40], entry.ready_time - 24'd3,
                        entry.offered_cycle >= 0 ? entry.offered_time : now));

      // monitor and tag
      if (!(monitor / 2 == cls || monitor >= 8))
        error($sformatf("class %0d took monitor %0d", cls, monitor));
      if (monitor_job[monitor] != null)
        error($sformatf("slot %0d took monitor %0d, still held by slot %0d", slot, monitor, monitor_job[monitor].slot));
      if (tag[2:0] != 3'(monitor_takes[monitor] + 1))
        error($sformatf("slot %0d tag generation %0d, monitor %0d taken %0d times before", slot, tag[2:0], monitor, monitor_takes[monitor]));
      // the monitor was taken when the job was picked, before it showed at the port
      if (entry.offered_cycle < 0) picked_after = cycle;
      else if (entry.offered_into_empty && entry.offered_cycle > picked_after) picked_after = entry.offered_cycle;
      if (monitor >= 8) begin
        for (int m = 2 * cls; m < 2 * cls + 2; m++)
          if (monitor_job[m] == null && monitor_free_cycle[m] < picked_after - 12)
            error($sformatf("class %0d took shared monitor %0d while its monitor %0d was free", cls, monitor, m));
      end
      if (!control[cls] && !control_pending && cycle - control_cycle > 8)
        error($sformatf("class %0d issued slot %0d with its issue enable clear", cls, slot));

      if (entry.dropped_at_port && entry.offered_tag != tag)
        error($sformatf("slot %0d issued with tag %h after its drop record with tag %h", slot, tag, entry.offered_tag));
      remove_ready(entry);
      entry.state = entry.dropped_at_port ? ABORTED : RUNNING;
      entry.issue_cycle = cycle;
      entry.monitor = monitor;
      entry.tag = tag;
      monitor_job[monitor] = entry;
      monitor_last_job[monitor] = entry;
      monitor_free_cycle[monitor] = 64'h7FFF_FFFF_FFFF_FFFF;
      monitor_takes[monitor] = (monitor_takes[monitor] + 1) % 8;
      count_issued = (count_issued + 1) % 65536;
      event_total[REG_ISSUED]++;
      check_abort(entry);
    endfunction

    function void check_abort(job entry);
      if (entry.state == RUNNING && !entry.abort_possible && control[4] && has_passed(entry.deadline, now + 24'd2))
        entry.abort_possible = 1;
    endfunction

    // completion word accepted at engine port cls
    function void complete(int cls, bit [15:0] word);
      int slot;
      int monitor;
      bit [6:0] tag;
      job entry;
      slot = word[8:0];
      tag = word[15:9];
      monitor = tag[6:3];
      entry = current(slot);
      if (slot / 128 != cls || entry == null || monitor_job[monitor] != entry || entry.tag != tag ||
          !(entry.state == RUNNING || entry.state == ABORTED)) begin
        expect_record(slot, KIND_COMPLETION_ERROR, tag, 0, null);
        return;
      end
      // An abort that the queue has not shown yet may have released the
      // successors long before this completion.
      if (entry.state == RUNNING) begin
        releases_seen_late = entry.abort_possible;
        apply_releases(entry);
        releases_seen_late = 0;
        expect_record(slot, entry.abort_possible ? KIND_DONE_OR_DROP : KIND_DONE, tag, 0, entry);
      end else begin
        expect_record(slot, KIND_LATE, tag, 0, entry);
      end
      entry.state = FINISHED;
      entry.complete_cycle = cycle;
      monitor_job[monitor] = null;
      void'(occupants[slot].pop_front());
      allocate_ring(entry.ring);
    endfunction

    function void count_record(int kind);
      case (kind)
        KIND_DONE: begin
          count_done = (count_done + 1) % 65536;
          event_total[REG_DONE]++;
        end
        KIND_DROP: begin
          count_drops = (count_drops + 1) % 65536;
          event_total[REG_DROPS]++;
        end
        KIND_LATE: begin
          count_lates = (count_lates + 1) % 65536;
          event_total[REG_LATES]++;
        end
        KIND_RELEASE_ERROR: begin
          count_release_errors = (count_release_errors + 1) % 65536;
          event_total[REG_RELEASE_ERRORS]++;
          release_errors_seen++;
        end
        KIND_COUNT_ERROR: begin
          count_release_errors = (count_release_errors + 1) % 65536;
          event_total[REG_RELEASE_ERRORS]++;
          count_errors_seen++;
        end
        KIND_COMPLETION_ERROR: begin
          count_completion_errors = (count_completion_errors + 1) % 65536;
          event_total[REG_COMPLETION_ERRORS]++;
          completion_errors_seen++;
        end
        default: ;
      endcase
    endfunction

    function void finish_owner(job owner, int kind);
      if (owner == null) return;
      owner.record_cycle = cycle;
      if ((kind == KIND_DONE || kind == KIND_LATE) && !owner.accounted()) open_jobs--;
      if (kind == KIND_DONE) owner.finished_by_done = 1;
      if (kind == KIND_DROP) owner.dropped = 1;
      if (kind == KIND_LATE) owner.finished_by_late = 1;
      if ((kind == KIND_DONE || kind == KIND_LATE) && owner.monitor >= 0 && monitor_last_job[owner.monitor] == owner &&
          monitor_job[owner.monitor] == null)
        monitor_free_cycle[owner.monitor] = cycle;
    endfunction

    // Record taken from the completion queue. Its time must not pass the
    // timebase of the cycle in which it was first offered.
    function void record(bit [63:0] word, bit [23:0] offer_time);
      int kind;
      int slot;
      bit [6:0] tag;
      int source;
      bit [23:0] stamp;
      int sequence_number;
      expected_record head;
      kind = word[2:0];
      slot = word[11:3];
      tag = word[18:12];
      source = word[27:19];
      stamp = word[51:28];
      sequence_number = word[63:52];

      if (sequence_number != next_sequence)
        error($sformatf("record sequence_number %0d, expected %0d", sequence_number, next_sequence));
      next_sequence = (sequence_number + 1) % 4096;
      if (!not_after(stamp, offer_time))
        error($sformatf("record time %h ahead of the timebase %h at its offer", stamp, offer_time));
      if (kind > KIND_COUNT_ERROR) begin
        error($sformatf("record of unknown kind %0d for slot %0d", kind, slot));
        return;
      end
      count_record(kind);

      // records about one slot from events of the same cycle may come in either order
      if (expected[slot].size() > 0) begin
        int position;
        position = 0;
        for (int i = 0; i < expected[slot].size(); i++) begin
          if (expected[slot][i].created_cycle != expected[slot][0].created_cycle) break;
          if (fits(expected[slot][i], kind, tag, source)) begin
            position = i;
            break;
          end
        end
        head = expected[slot][position];
        if (fits(head, kind, tag, source)) begin
          if (kind != KIND_DROP && !head.event_seen_late && !not_after(head.earliest_time, stamp))
            error($sformatf("record for slot %0d has time %h, before its event at %h", slot, stamp, head.earliest_time + 24'd3));
          if (kind == KIND_DROP) check_drop_time(head.owner, stamp);
          finish_owner(head.owner, kind);
          if (head.kind == KIND_DONE_OR_DROP && kind == KIND_DROP) begin
            head.kind = KIND_LATE;
          end else begin
            expected[slot].delete(position);
            expected_total--;
          end
          return;
        end
      end

      // a drop that the model had only as a possibility
      if (kind == KIND_DROP) begin
        job entry;
        entry = current(slot);
        if (entry != null && entry.state == RUNNING && entry.abort_possible && entry.tag == tag) begin
          check_drop_time(entry, stamp);
          entry.state = ABORTED;
          entry.dropped = 1;
          releases_seen_late = 1;
          apply_releases(entry);
          releases_seen_late = 0;
          return;
        end

        // The monitor is taken when the job is picked, so a job still waiting
        // at a stalled engine port can already be dropped.
        if (entry != null && entry.state == READY && !entry.dropped_at_port && has_passed(entry.deadline, stamp) &&
            (entry.offered_cycle >= 0 ? entry.offered_tag == tag : monitor_could_take(entry.cls, tag))) begin
          entry.dropped_at_port = 1;
          entry.dropped = 1;
          entry.offered_tag = tag;
          releases_seen_late = 1;
          apply_releases(entry);
          releases_seen_late = 0;
          return;
        end
        foreach (expected[slot][i]) begin
          head = expected[slot][i];
          if ((head.kind == KIND_DROP || head.kind == KIND_DONE_OR_DROP) && head.tag == tag) begin
            check_drop_time(head.owner, stamp);
            finish_owner(head.owner, kind);
            if (head.kind == KIND_DROP) begin
              expected[slot].delete(i);
              expected_total--;
            end else begin
              head.kind = KIND_LATE;
            end
            return;
          end
        end
      end

      if (expected[slot].size() > 0) begin
        head = expected[slot][0];
        error($sformatf("record kind %0d slot %0d tag %h source %0d, expected kind %0d tag %h source %0d",
                        kind, slot, tag, source, head.kind, head.tag, head.source));
      end else begin
        error($sformatf("unexpected record kind %0d slot %0d tag %h source %0d", kind, slot, tag, source));
      end
    endfunction

    // A tag that the class could have been given by a free monitor
    function bit monitor_could_take(int cls, bit [6:0] tag);
      int monitor;
      monitor = tag[6:3];
      if (!(monitor / 2 == cls || monitor >= 8) || monitor_job[monitor] != null) return 0;
      return tag[2:0] == 3'(monitor_takes[monitor] + 1);
    endfunction

    function bit fits(expected_record entry, int kind, bit [6:0] tag, int source);
      if (entry.kind == KIND_DONE_OR_DROP) return (kind == KIND_DONE || kind == KIND_DROP) && tag == entry.tag && source == 0;
      return kind == entry.kind && tag == entry.tag && source == entry.source;
    endfunction

    function void check_drop_time(job owner, bit [23:0] stamp);
      if (owner == null) return;
      if (!has_passed(owner.deadline, stamp))
        error($sformatf("drop record for slot %0d at time %h, deadline %h not passed", owner.slot, stamp, owner.deadline));
    endfunction

    // Releases and allocations wait while fewer than 8 places are free. The
    // block also holds places that the model does not count, for possible
    // drops, for releases and allocations in flight and for aborts of jobs
    // still at a stalled port, so we add the possible drops and 16 more.
    function bit queue_near_limit();
      int held;
      held = expected_total + 16;
      for (int m = 0; m < MONITORS; m++)
        if (monitor_job[m] != null && monitor_job[m].state == RUNNING && monitor_job[m].abort_possible) held++;
      return held > QUEUE_CAPACITY - 8;
    endfunction

    // once a cycle, after the port events
    function void tick();
      if (!queue_near_limit()) open_cycles++;
      for (int m = 0; m < MONITORS; m++)
        if (monitor_job[m] != null) check_abort(monitor_job[m]);
      for (int c = 0; c < CLASSES; c++)
        if (ready_jobs[c].size() > ready_depth) overflow_cycle[c] = cycle;
    endfunction

    function int outstanding_records();
      return expected_total;
    endfunction

    function bit [15:0] monitors_held();
      bit [15:0] mask;
      mask = 0;
      for (int m = 0; m < MONITORS; m++) mask[m] = monitor_job[m] != null;
      return mask;
    endfunction

    // Registers whose value the model knows exactly when the block is quiet
    function int read_register(int address, output bit [15:0] value);
      value = 0;
      case (address)
        REG_ID: value = 16'h4E53;
        REG_CONTROL: value = control;
        REG_DEPTH: value = 16'(ready_depth);
        REG_SCRATCH: value = scratch;
        REG_RELEASE_ERRORS: value = 16'(count_release_errors);
        REG_COMPLETION_ERRORS: value = 16'(count_completion_errors);
        REG_DROPS: value = 16'(count_drops);
        REG_LATES: value = 16'(count_lates);
        REG_ISSUED: value = 16'(count_issued);
        REG_DONE: value = 16'(count_done);
        REG_CQ_LEVEL: value = 16'(outstanding_records());
        REG_MONITORS: value = monitors_held();
        default: begin
          if (address >= REG_RING_LEVEL && address < REG_RING_LEVEL + RINGS)
            value = 16'(ring_wait[address - REG_RING_LEVEL].size());
          else if (address >= REG_WINDOW_LEVEL && address < REG_WINDOW_LEVEL + CLASSES)
            value = 16'(ready_jobs[address - REG_WINDOW_LEVEL].size() > ready_depth ?
                        ready_depth : ready_jobs[address - REG_WINDOW_LEVEL].size());
          else
            return STATUS_BAD_ADDRESS;
        end
      endcase
      return STATUS_OK;
    endfunction

    function int write_register(int address, bit [15:0] data);
      case (address)
        REG_CONTROL: begin
          control = data & 16'h001F;
          control_cycle = cycle;
        end
        REG_SCRATCH: scratch = data;
        REG_RELEASE_ERRORS: count_release_errors = 0;
        REG_COMPLETION_ERRORS: count_completion_errors = 0;
        REG_DROPS: count_drops = 0;
        REG_LATES: count_lates = 0;
        REG_ISSUED: count_issued = 0;
        REG_DONE: count_done = 0;
        default: return STATUS_BAD_ADDRESS;
      endcase
      return STATUS_OK;
    endfunction

    function bit dynamic_register(int address);
      if (address == REG_DEPTH) return ready_depth == 0;
      return address >= REG_RELEASE_ERRORS && address != REG_SCRATCH;
    endfunction

    // every job issued and ended by a done record, or by a drop and a late one
    function void final_check();
      int shown;
      shown = 0;
      foreach (jobs[i]) begin
        job entry;
        entry = jobs[i];
        if (entry.accounted()) begin
          if (entry.finished_by_late && !entry.dropped)
            error($sformatf("job %0d (slot %0d) has a late record without a drop record", entry.id, entry.slot));
          continue;
        end
        if (shown < 8)
          error($sformatf("job %0d (ring %0d slot %0d) not accounted for, state %s, count %0d",
                          entry.id, entry.ring, entry.slot, entry.state.name(), entry.count));
        shown++;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (expected[s].size() > 0 && shown < 16)
          error($sformatf("slot %0d still expects a record of kind %0d", s, expected[s][0].kind));
        if (expected[s].size() > 0) shown++;
      end
    endfunction
  endclass

endpackage
