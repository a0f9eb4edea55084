// Directed cases on the top-level testbench, each at a corner that its checks must allow
module narthex_cases_tb;

  import narthex_model_pkg::*;

  narthex_seq_tb bench ();

  string case_name = "";

  // last rising edges of the bench's clocks, in picoseconds
  longint core_rise = -1;
  longint ring_rise = -1;

  function automatic longint picoseconds(realtime at);
    return longint'(at * 1000.0);
  endfunction

  always @(posedge bench.core_clk) core_rise = picoseconds($realtime);
  always @(posedge bench.ring_clk) ring_rise = picoseconds($realtime);

  // From a time to the next edge of a clock, 0 when they coincide. The last
  // edge may be one period old, since an edge in the same time step may not
  // have been recorded yet.
  function automatic longint until_edge(longint at, longint last_edge, realtime period);
    longint phase;
    phase = (at - last_edge) % picoseconds(period);
    if (phase < 0) phase += picoseconds(period);
    return phase == 0 ? 0 : picoseconds(period) - phase;
  endfunction

  // reset pin moves and the first rising edge of either clock after each
  longint nearest_edge = 1000000;
  int reset_moves = 0;

  always @(bench.core_rst_n or bench.ring_rst_n) begin
    longint moved;
    longint gap;
    moved = picoseconds($realtime);
    if (core_rise == moved || ring_rise == moved) begin
      gap = 0;
    end else begin
      @(posedge bench.core_clk or posedge bench.ring_clk);
      gap = picoseconds($realtime) - moved;
    end
    if (gap < nearest_edge) nearest_edge = gap;
    reset_moves++;
  end

  // The cases keep the FFT port idle. The metal-only ECO rehearsal drives an
  // FFT issue parity into reserved context bit 108, and its sign-off runs
  // these cases with the released bench and model.

  // Both reserved channel estimation monitors are held inside the engine
  // while three more jobs of the class are picked into its stalled port with
  // shared monitors. A reserved monitor frees, and the two jobs behind the
  // head are offered first long after that. They took their shared monitors
  // before it was free.
  task automatic stalled_head();
    int held[2];
    int queued[3];
    int reserved;
    int behind;
    longint freed_at;
    bit [15:0] monitors;
    job entry;
    bench.watchdog_cycles = 20000;
    bench.configure_engines(6, 14, 100);

    // two jobs holding the reserved monitors
    bench.hold_next[1] = 2;
    for (int i = 0; i < 2; i++) begin
      held[i] = bench.ring_pushed[2];
      bench.push(bench.make_leaf(2, 100000));
    end
    bench.core_cycles(60);
    bench.register_read(REG_MONITORS, monitors);
    if (monitors != 16'h000C) bench.fail($sformatf("MONITORS %h with two jobs held in the engine", monitors));

    // three more picked into the stalled port, deadlines in push order
    bench.ready_percent[1] = 0;
    for (int i = 0; i < 3; i++) begin
      queued[i] = bench.ring_pushed[3];
      bench.push(bench.make_leaf(3, 100000 + 100 * i));
    end
    bench.core_cycles(60);
    bench.register_read(REG_MONITORS, monitors);
    if (monitors[3:2] != 2'b11 || $countones(monitors[15:8]) != 3)
      bench.fail($sformatf("MONITORS %h with three jobs picked into the stalled port", monitors));

    // a reserved monitor frees, and the port stays stalled well past it
    entry = bench.job_at(2, held[0]);
    reserved = entry.monitor;
    bench.release_job(2, held[0], bench.cycle + 2);
    while (bench.model.monitor_free_cycle[reserved] > bench.cycle) bench.core_cycles(1);
    freed_at = bench.model.monitor_free_cycle[reserved];
    bench.core_cycles(200);
    bench.ready_percent[1] = 100;
    bench.core_cycles(40);
    bench.release_job(2, held[1], bench.cycle + 2);
    bench.wait_idle();

    behind = 0;
    for (int i = 1; i < 3; i++) begin
      entry = bench.job_at(3, queued[i]);
      if (entry == null || entry.monitor < 8) continue;
      $display("stalled_head: slot %0d behind the head, shared monitor %0d, first offered %0d cycles after monitor %0d was free",
               entry.slot, entry.monitor, entry.offered_cycle - freed_at, reserved);
      if (entry.offered_cycle - freed_at > 12) behind++;
    end
    if (behind != 2) bench.fail($sformatf("%0d of 2 jobs behind the stalled head offered long after the free", behind));
    bench.check_registers_quiet();
  endtask

  // core rising edge after the next ring falling edge, called at a ring falling edge
  function automatic longint core_gap_after_ring_fall();
    return until_edge(picoseconds($realtime + bench.ring_period), core_rise, bench.core_period);
  endfunction

  // ring rising edge after the next core falling edge, called at a core falling edge
  function automatic longint ring_gap_after_core_fall();
    return until_edge(picoseconds($realtime + bench.core_period), ring_rise, bench.ring_period);
  endfunction

  // A word for another node in every other ring cycle, so that cfg_out_valid
  // changes at every ring rising edge.
  bit feeding = 1'b0;

  task automatic feed_ring();
    feeding = 1'b1;
    fork
      while (feeding) begin
        bench.ring_tx.push_back(bench.request_word(1'b0, REG_ID, 16'(bench.ring_cycle), 5));
        bench.ring_cycles(2);
      end
    join_none
  endtask

  // Ring reset pulses start from ring falling edges that a core rising edge
  // follows within 0.1 ns, and last 4 ring cycles, which brings the core edge
  // 8 ps closer at the release. Core reset pulses start from core falling
  // edges that a ring rising edge meets or follows within 0.1 ns, and last 17
  // core cycles, which takes the ring edge 8 ps away at the release.
  // Words for another node pass the ring node throughout.
  task automatic reset_edges();
    int pulses[2];
    int waited;
    longint gap;
    bench.watchdog_cycles = 20000;
    bench.configure_engines(6, 14, 100);
    bench.register_write(REG_SCRATCH, 16'hC0DE);
    bench.generator.rings = 8'b1111_1100;
    bench.start_generator();
    feed_ring();

    // ring resets in traffic
    pulses = '{0, 0};
    waited = 0;
    while (pulses[0] < 4 && waited < 600) begin
      bench.ring_cycles(1);
      waited++;
      gap = core_gap_after_ring_fall();
      if (gap < 8 || gap > 100) continue;
      $display("reset_edges: ring pulse %0d from a ring falling edge %0d ps before a core rising edge", pulses[0], gap);
      bench.ring_reset_pulse(4);
      bench.register_expect(REG_SCRATCH, 16'hC0DE);
      pulses[0]++;
    end
    bench.stop_generator();
    bench.wait_idle();
    bench.check_registers_quiet();

    // core resets of an idle block
    waited = 0;
    while (pulses[1] < 4 && waited < 3000) begin
      bench.core_cycles(1);
      waited++;
      gap = ring_gap_after_core_fall();
      if (gap > 92) continue;
      $display("reset_edges: core pulse %0d from a core falling edge %0d ps before a ring rising edge", pulses[1], gap);
      bench.core_reset_pulse(17);
      bench.wait_idle();
      bench.check_registers_quiet();
      pulses[1]++;
    end
    feeding = 1'b0;
    bench.ring_cycles(4);

    $display("reset_edges: %0d ring and %0d core pulses, %0d reset pin moves, nearest rising edge %0d ps after a move",
             pulses[0], pulses[1], reset_moves, nearest_edge);
    if (pulses[0] < 4 || pulses[1] < 4) bench.fail("too few falling edges found close to a rising edge of the other clock");
    if (nearest_edge <= 100) bench.fail($sformatf("a reset pin moved %0d ps before a clock rising edge", nearest_edge));
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    wait (bench.case_running);
    case (case_name)
      "stalled_head": stalled_head();
      "reset_edges": reset_edges();
      default: bench.fail($sformatf("unknown case %s", case_name));
    endcase
    bench.case_running = 1'b0;
  end

endmodule
