// Completion queue at the margins of its staging buffer and places
module completion_margin_tb;

  localparam int CAPACITY = 513;

  localparam bit [2:0] KIND_DROP          = 3'd1;
  localparam bit [2:0] KIND_RELEASE_ERROR = 3'd3;
  localparam bit [2:0] KIND_ERROR         = 3'd4;
  localparam bit [2:0] KIND_COUNT_ERROR   = 3'd5;

  // clock and reset
  real period = 1.176;
  logic clk = 1'b0;
  logic reset = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk = ~clk;
  end

  // unit ports
  logic [23:0]      timebase = '0;
  logic [1:0]       event_valid = '0;
  logic [1:0][2:0]  event_kind = '0;
  logic [1:0][8:0]  event_slot = '0;
  logic [1:0][6:0]  event_tag = '0;
  logic [1:0]       release_error_valid = '0;
  logic [1:0][8:0]  release_error_slot = '0;
  logic [1:0][8:0]  release_error_source = '0;
  logic [1:0]       count_error_valid = '0;
  logic [1:0][8:0]  count_error_slot = '0;
  logic             record_room;
  logic             record_room_pair;
  logic [3:0]       cpl_valid = '0;
  logic [3:0]       cpl_ready = '0;
  logic             abort_start = 1'b0;
  logic [1:0]       release_start = '0;
  logic [1:0]       release_valid = '0;
  logic [1:0]       alloc_start = '0;
  logic [3:0]       cpl_room;
  logic             error_room;
  logic             error_room_pair;
  logic             record_margin;
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0][63:0] bank_write_data;
  logic [1:0][63:0] bank_read_data;
  logic             cq_valid;
  logic             cq_ready = 1'b0;
  logic [63:0]      cq_data;
  logic [9:0]       level;
  logic [2:0]       release_error_events;
  logic [1:0]       completion_error_events;
  logic [1:0]       drop_events;
  logic [1:0]       late_events;
  logic [1:0]       done_events;

  completion_queue dut (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (1'b0),
    .timebase                (timebase),
    .event_valid             (event_valid),
    .event_kind              (event_kind),
    .event_slot              (event_slot),
    .event_tag               (event_tag),
    .release_error_valid     (release_error_valid),
    .release_error_slot      (release_error_slot),
    .release_error_source    (release_error_source),
    .count_error_valid       (count_error_valid),
    .count_error_slot        (count_error_slot),
    .record_room             (record_room),
    .record_room_pair        (record_room_pair),
    .cpl_valid               (cpl_valid),
    .cpl_ready               (cpl_ready),
    .abort_start             (abort_start),
    .release_start           (release_start),
    .release_valid           (release_valid),
    .alloc_start             (alloc_start),
    .cpl_room                (cpl_room),
    .error_room              (error_room),
    .error_room_pair         (error_room_pair),
    .record_margin           (record_margin),
    .bank_enable             (bank_enable),
    .bank_write              (bank_write),
    .bank_address            (bank_address),
    .bank_write_data         (bank_write_data),
    .bank_read_data          (bank_read_data),
    .cq_valid                (cq_valid),
    .cq_ready                (cq_ready),
    .cq_data                 (cq_data),
    .level                   (level),
    .release_error_events    (release_error_events),
    .completion_error_events (completion_error_events),
    .drop_events             (drop_events),
    .late_events             (late_events),
    .done_events             (done_events)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_list u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // failures
  int failures = 0;
  int cycle = 0;
  int watchdog_cycles = 400000;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, text);
    if (failures >= 12) begin
      $display("BENCH FAIL: stopping after %0d errors", failures);
      $finish;
    end
  endfunction

  // The unit's upstream is modelled at its ports with the block's latencies.
  // A grant of the release engine gives its event one cycle later, a release
  // its error two cycles later, and an allocation its count error one cycle
  // later. Each start obeys the flags that gate it in the block.

  // work wanted, taken as the flags allow
  int want_completions = 0;
  int want_aborts = 0;
  int want_releases = 0;
  int want_allocations = 0;
  int lanes = 2;
  int error_percent = 100;
  int cq_ready_percent = 0;

  // completion input buffers, two per class
  typedef struct packed {
    bit [8:0] slot;
    bit [6:0] tag;
  } completion_t;

  completion_t class_buffer[4][$];

  // pipelines behind the starts
  typedef struct packed {
    bit       valid;
    bit [2:0] kind;
    bit [8:0] slot;
    bit [6:0] tag;
  } event_t;

  typedef struct packed {
    bit       valid;
    bit       error;
    bit [8:0] slot;
    bit [8:0] source;
  } release_t;

  typedef struct packed {
    bit       valid;
    bit       error;
    bit [8:0] slot;
  } allocation_t;

  event_t      granted[2];
  release_t    release_first[2];
  release_t    release_second[2];
  allocation_t allocated[2];

  // records expected at the port, oldest first
  typedef struct packed {
    bit [20:0] record;
    int        pushed;
  } expected_t;

  expected_t expected[$];
  int outstanding = 0;
  int outstanding_peak = 0;
  int in_flight = 0;
  bit [11:0] sequence_expected = '0;
  int taken_total = 0;
  int next_slot = 0;

  // taken in the last fire cycle
  int taken_completions;
  int taken_aborts;
  int taken_releases;
  int taken_allocations;
  int queue_peak = 0;

  function automatic bit [8:0] new_slot();
    next_slot = (next_slot + 37) % 512;
    return 9'(next_slot);
  endfunction

  function automatic bit [20:0] stored(bit [2:0] kind, bit [8:0] slot, bit [6:0] tag, bit [8:0] source);
    if (kind == KIND_RELEASE_ERROR) return {source, slot, kind};
    return {2'd0, tag, slot, kind};
  endfunction

  // port fields: source, tag, slot, kind
  function automatic bit [27:0] offered(bit [20:0] record);
    if (record[2:0] == KIND_RELEASE_ERROR) return {record[20:12], 7'd0, record[11:0]};
    return {9'd0, record[18:12], record[11:0]};
  endfunction

  function automatic bit draw(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // one cycle of the upstream, driven at the falling edge
  task automatic step();
    bit [3:0] accepted;
    int grants;
    int returns;

    @(negedge clk);
    cycle++;
    timebase <= 24'(cycle);
    if (cycle > watchdog_cycles) begin
      fail("watchdog");
      $finish;
    end

    // records of work started earlier
    for (int g = 0; g < 2; g++) begin
      event_valid[g] <= granted[g].valid;
      event_kind[g] <= granted[g].kind;
      event_slot[g] <= granted[g].slot;
      event_tag[g] <= granted[g].tag;
      release_valid[g] <= release_first[g].valid;
      release_error_valid[g] <= release_second[g].valid && release_second[g].error;
      release_error_slot[g] <= release_second[g].slot;
      release_error_source[g] <= release_second[g].source;
      count_error_valid[g] <= allocated[g].valid && allocated[g].error;
      count_error_slot[g] <= allocated[g].slot;
    end

    // in the order of the staging buffer
    returns = 0;
    for (int g = 0; g < 2; g++) begin
      if (granted[g].valid) begin
        expected.push_back('{stored(granted[g].kind, granted[g].slot, granted[g].tag, '0), cycle});
        in_flight--;
      end
    end
    for (int g = 0; g < 2; g++) begin
      if (release_second[g].valid) begin
        in_flight--;
        if (release_second[g].error) begin
          expected.push_back('{stored(KIND_RELEASE_ERROR, release_second[g].slot, '0, release_second[g].source), cycle});
        end else begin
          returns++;
        end
      end
    end
    for (int g = 0; g < 2; g++) begin
      if (allocated[g].valid) begin
        in_flight--;
        if (allocated[g].error) begin
          expected.push_back('{stored(KIND_COUNT_ERROR, allocated[g].slot, '0, '0), cycle});
        end else begin
          returns++;
        end
      end
    end
    release_second = release_first;

    // completions offered on every port that still has some to give
    accepted = '0;
    for (int c = 0; c < 4; c++) begin
      bit offer;
      offer = want_completions > c;
      cpl_valid[c] <= offer;
      if (offer && cpl_room[c] && class_buffer[c].size() < 2) begin
        accepted[c] = 1'b1;
      end
    end
    cpl_ready <= accepted;
    for (int c = 0; c < 4; c++) begin
      if (accepted[c]) begin
        want_completions--;
        outstanding++;
        in_flight++;
      end
    end

    // two grants, the abort first
    grants = 0;
    abort_start <= 1'b0;
    for (int g = 0; g < 2; g++) granted[g] = '0;
    if (record_room) begin
      if (want_aborts > 0 && error_room) begin
        granted[0] = '{1'b1, KIND_DROP, new_slot(), 7'($urandom_range(127))};
        abort_start <= 1'b1;
        want_aborts--;
        outstanding++;
        in_flight++;
        grants = 1;
      end
      for (int k = 0; k < 4; k++) begin
        int c;
        c = (cycle + k) % 4;
        if (grants < 2 && class_buffer[c].size() > 0) begin
          completion_t head;
          head = class_buffer[c].pop_front();
          granted[grants] = '{1'b1, KIND_ERROR, head.slot, head.tag};
          grants++;
        end
      end
    end

    // buffers take this cycle's completions after the grants
    for (int c = 0; c < 4; c++) begin
      if (accepted[c]) begin
        class_buffer[c].push_back('{new_slot(), 7'($urandom_range(127))});
      end
    end

    // releases, two per cycle
    for (int g = 0; g < 2; g++) release_first[g] = '0;
    if (record_room && error_room) begin
      for (int g = 0; g < 2; g++) begin
        if (want_releases > 0) begin
          release_first[g] = '{1'b1, draw(error_percent), new_slot(), new_slot()};
          want_releases--;
          outstanding++;
          in_flight++;
        end
      end
    end
    release_start <= {release_first[1].valid, release_first[0].valid};

    // allocations, lane 0 first on the shared room
    for (int g = 0; g < 2; g++) allocated[g] = '0;
    if (want_allocations > 0 && record_room && error_room) begin
      allocated[0] = '{1'b1, draw(error_percent), new_slot()};
      want_allocations--;
    end
    if (lanes == 2 && want_allocations > 0
        && (allocated[0].valid ? record_room_pair && error_room_pair : record_room && error_room)) begin
      allocated[1] = '{1'b1, draw(error_percent), new_slot()};
      want_allocations--;
    end
    alloc_start <= {allocated[1].valid, allocated[0].valid};
    for (int g = 0; g < 2; g++) begin
      if (allocated[g].valid) begin
        outstanding++;
        in_flight++;
      end
    end

    taken_completions = $countones(accepted);
    taken_aborts = int'(granted[0].valid && granted[0].kind == KIND_DROP);
    taken_releases = int'(release_first[0].valid) + int'(release_first[1].valid);
    taken_allocations = int'(allocated[0].valid) + int'(allocated[1].valid);

    // port
    cq_ready <= draw(cq_ready_percent);
    outstanding -= returns;
    if (outstanding > outstanding_peak) outstanding_peak = outstanding;
    if (outstanding > CAPACITY) begin
      fail($sformatf("%0d records held or started, beyond the %0d places", outstanding, CAPACITY));
    end
  endtask

  // records at the port, checked at the rising edge
  always @(posedge clk) begin
    if (!reset && cq_valid && cq_ready) begin
      expected_t head;
      if (expected.size() == 0) begin
        fail($sformatf("record %h offered with none expected", cq_data));
      end else begin
        head = expected.pop_front();
        if (cq_data[27:0] != offered(head.record)) begin
          fail($sformatf("record %h, expected kind %0d slot %0d", cq_data[27:0], head.record[2:0], head.record[11:3]));
        end
        if (cq_data[51:28] < 24'(head.pushed) || cq_data[51:28] > 24'(cycle)) begin
          fail($sformatf("record time %0d outside cycles %0d to %0d", cq_data[51:28], head.pushed, cycle));
        end
      end
      if (cq_data[63:52] != sequence_expected) begin
        fail($sformatf("sequence %0d, expected %0d", cq_data[63:52], sequence_expected));
      end
      sequence_expected++;
      outstanding--;
      taken_total++;
    end
  end

  task automatic restart();
    reset <= 1'b1;
    cq_ready <= 1'b0;
    repeat (3) step();
    reset <= 1'b0;
    sequence_expected = '0;
    outstanding = 0;
    outstanding_peak = 0;
    expected.delete();
    step();
  endtask

  // every record out, none left, none extra
  task automatic drain();
    cq_ready_percent = 80;
    while (outstanding > 0 || in_flight > 0) step();
    cq_ready_percent = 0;
    repeat (8) step();
    if (expected.size() != 0) fail($sformatf("%0d records never offered", expected.size()));
    if (level != 0) fail($sformatf("queue level %0d after the drain", level));
    if (cq_valid) fail("record offered after the drain");
  endtask

  task automatic settle();
    int idle;
    idle = 0;
    while (idle < 6) begin
      step();
      idle = (in_flight == 0) ? idle + 1 : 0;
    end
  endtask

  // Fill the queue to the given number of free places with nothing in
  // flight, then offer every kind of work for one cycle.
  task automatic fire_at(int free_places, int lane_count);
    int target;

    restart();
    lanes = 2;
    error_percent = 100;
    target = CAPACITY - free_places;
    while (outstanding < target) begin
      int left;
      left = target - outstanding;
      want_allocations = left >= 8 ? 2 : 0;
      want_releases = left >= 8 ? 2 : 0;
      want_completions = left >= 8 ? 4 : (left > 0 ? 1 : 0);
      step();
    end
    want_completions = 0;
    want_releases = 0;
    want_allocations = 0;
    settle();
    if (outstanding != target) fail($sformatf("filled to %0d, not %0d", outstanding, target));

    lanes = lane_count;
    want_completions = 4;
    want_aborts = 1;
    want_releases = 2;
    want_allocations = lane_count;
    step();
    $display("%0d free, %0d lanes: took %0d completions, %0d abort, %0d releases, %0d allocations",
             free_places, lane_count, taken_completions, taken_aborts, taken_releases, taken_allocations);
    want_aborts = 0;
    want_releases = 0;
    want_allocations = 0;
    want_completions = 0;
    settle();
    if (outstanding_peak > queue_peak) queue_peak = outstanding_peak;
    $display("  %0d records held at the peak", outstanding_peak);
    drain();
  endtask

  // tests
  string test_name = "places";
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    case (test_name)
      // worst cycle at every fill level around the margins
      "places": begin
        for (int lane_count = 2; lane_count >= 1; lane_count--) begin
          for (int free_places = 12; free_places >= 5; free_places--) begin
            fire_at(free_places, lane_count);
          end
        end
        if (queue_peak != CAPACITY) begin
          fail($sformatf("the worst case held %0d records, so it never filled the queue", queue_peak));
        end
      end

      // every source at full rate against a slow port
      "flood": begin
        restart();
        error_percent = 90;
        cq_ready_percent = 40;
        repeat (20000) begin
          want_completions = 4;
          want_aborts = draw(30);
          want_releases = 2;
          want_allocations = 2;
          lanes = draw(70) ? 2 : 1;
          step();
        end
        want_completions = 0;
        want_aborts = 0;
        want_releases = 0;
        want_allocations = 0;
        drain();
        $display("flood: %0d records taken, %0d held at the peak", taken_total, outstanding_peak);
      end

      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
