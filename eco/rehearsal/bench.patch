diff -ruN a/model/narthex_model.sv b/model/narthex_model.sv
--- a/model/narthex_model.sv
+++ b/model/narthex_model.sv
@@ -227,6 +227,7 @@
 
     int count_issued;
     int count_done;
+    bit fft_parity;
     int count_drops;
     int count_lates;
     int count_release_errors;
@@ -286,6 +287,7 @@
       next_sequence = 0;
       count_issued = 0;
       count_done = 0;
+      fft_parity = 0;
       count_drops = 0;
       count_lates = 0;
       count_release_errors = 0;
@@ -482,6 +484,19 @@
       end
     endfunction
 
+    // Context bit 108 of the FFT port shows the parity of the FFT transfers
+    // since the last core reset. The other reserved bits read 0.
+    function bit [19:0] reserved_field(int cls);
+      return cls == 0 ? 20'(fft_parity) : 20'd0;
+    endfunction
+
+    // context offered at engine port cls, in every cycle of its offer
+    function void check_reserved(int cls, bit [127:0] job_context);
+      if (job_context[127:108] !== reserved_field(cls))
+        error($sformatf("class %0d offered slot %0d with reserved bits %h, expected %h", cls, job_context[8:0],
+                        job_context[127:108], reserved_field(cls)));
+    endfunction
+
     // job handed to engine cls
     function void issue(int cls, bit [127:0] job_context);
       int slot;
@@ -489,6 +504,7 @@
       bit [6:0] tag;
       job entry;
       longint picked_after;
+      if (cls == 0) fft_parity = !fft_parity;
 
       // A port holds three picked jobs, so a job was picked after the
       // transfer three ahead of it. A job queued behind a stalled head can
@@ -519,8 +535,6 @@
         error($sformatf("slot %0d issued with params %h, descriptor has %h", slot, job_context[104:64], entry.params));
       if (job_context[107:105] != 3'(entry.succ_count))
         error($sformatf("slot %0d issued with successor count %0d, expected %0d", slot, job_context[107:105], entry.succ_count));
-      if (job_context[127:108] != 0)
-        error($sformatf("slot %0d issued with reserved bits %h", slot, job_context[127:108]));
       if ((!entry.ready_seen_late && entry.ready_cycle != cycle && !not_after(entry.ready_time - 24'd3, job_context[63:40])) ||
           !not_after(job_context[63:40], entry.offered_cycle >= 0 ? entry.offered_time : now))
         error($sformatf("slot %0d issue time %h outside %h to %h", slot, job_context[63:40], entry.ready_time - 24'd3,
diff -ruN a/tb/narthex_seq_tb.sv b/tb/narthex_seq_tb.sv
--- a/tb/narthex_seq_tb.sv
+++ b/tb/narthex_seq_tb.sv
@@ -173,6 +173,10 @@
   int cq_ready_percent = 100;
   int cq_grants = -1;
 
+  // FFT offers by context bit 108, all and with ready low
+  int fft_offers[2] = '{0, 0};
+  int fft_stalled_offers[2] = '{0, 0};
+
   bit last_eng_stall[4] = '{default: 0};
   bit last_eng_valid[4] = '{default: 0};
   logic [127:0] last_eng_context[4];
@@ -319,7 +323,14 @@
     for (int c = 0; c < 4; c++) begin
       if (last_eng_stall[c] && (!eng_valid[c] || eng_context[c] !== last_eng_context[c]))
         fail($sformatf("engine port %0d withdrew or changed its job_context before the transfer", c));
-      if (eng_valid[c]) model.offered(eng_context[c], !last_eng_valid[c]);
+      if (eng_valid[c]) begin
+        model.check_reserved(c, eng_context[c]);
+        model.offered(eng_context[c], !last_eng_valid[c]);
+      end
+      if (c == 0 && eng_valid[c]) begin
+        fft_offers[eng_context[c][108] === 1'b1]++;
+        if (!eng_ready[c]) fft_stalled_offers[eng_context[c][108] === 1'b1]++;
+      end
       if (eng_valid[c] && eng_ready[c]) begin
         if (reserved_only && c != 0 && eng_context[c][15:12] / 2 != c)
           fail($sformatf("class %0d took monitor %0d while the shared ones were all held", c, eng_context[c][15:12]));
@@ -1450,6 +1461,9 @@
     end
     $display("core_reset: requests met by a reset answered %0d ok, %0d reset after being taken, %0d in place",
              answered[0], answered[1], answered[2]);
+
+    // FFT issue parity across resets in mid-traffic, with back-pressure
+    fft_parity_steps();
     $display("core_reset: %0d core resets in all", core_resets);
   endtask
 
@@ -2729,6 +2743,142 @@
     check_registers_quiet();
   endtask
 
+  // FFT issue parity
+
+  // Ready high for exactly one cycle on a stalled FFT port, so one job moves.
+  task automatic fft_single_transfer();
+    longint issued_before;
+    issued_before = issued_class[0];
+    ready_percent[0] = 100;
+    @(negedge core_clk);
+    ready_percent[0] = 0;
+    core_cycles(2);
+    if (issued_class[0] != issued_before + 1)
+      fail($sformatf("%0d FFT transfers in one cycle of ready", issued_class[0] - issued_before));
+  endtask
+
+  task automatic wait_fft_offer(int limit = 400);
+    int waited;
+    waited = 0;
+    while (!eng_valid[0] && waited < limit) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (!eng_valid[0]) fail($sformatf("no FFT job offered within %0d cycles", limit));
+  endtask
+
+  task automatic wait_fft_issues(longint target, int limit = 4000);
+    int waited;
+    waited = 0;
+    while (issued_class[0] < target && waited < limit) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (issued_class[0] < target)
+      fail($sformatf("%0d FFT jobs issued after %0d cycles, expected %0d", issued_class[0], limit, target));
+  endtask
+
+  // parity in the model as each core reset of the test starts
+  int parity_at_reset[$];
+
+  // Core reset in mid-traffic, with FFT leaves offered again from the first
+  // cycle after it.
+  task automatic fft_reset();
+    @(negedge core_clk);
+    parity_at_reset.push_back(model.fft_parity);
+    move_core_reset(1'b0);
+    while (core_low_edges < 4) @(negedge core_clk);
+    desc_fifo.delete();
+    for (int r = 0; r < RINGS; r++) ring_pushed[r] = 0;
+    for (int i = 0; i < 6; i++) push(make_leaf(i % 2, 8000 + random.range(0, 500)));
+    core_cycles(8);
+    move_core_reset(1'b1);
+    core_cycles(6);
+    if (!first_desc_after_reset) fail("no FFT descriptor accepted in the first cycle after the core reset");
+  endtask
+
+  // Starts from an idle block. The first reset meets the parity at 1.
+  task automatic fft_parity_steps();
+    int odd_resets;
+    int count;
+    longint base;
+    configure_engines(2, 12, 100);
+    generator.rings = 8'b1111_1100;
+    generator.leaf_percent = 50;
+
+    // FFT traffic with back-pressure beside the other classes, and a ring reset
+    ready_percent[0] = 60;
+    start_generator();
+    base = issued_class[0];
+    count = model.fft_parity ? 40 : 41;
+    for (int i = 0; i < count; i++) push(make_leaf(i % 2, 20000 + random.range(0, 2000)));
+    core_cycles(80);
+    ready_percent[0] = 0;
+    core_cycles(40);
+    ready_percent[0] = 60;
+
+    // ring reset in the FFT traffic
+    @(negedge ring_clk);
+    move_ring_reset(1'b0);
+    ring_cycles(6);
+    move_ring_reset(1'b1);
+    wait_fft_issues(base + count);
+
+    // reset while a job waits at the stalled port with the parity at 1
+    ready_percent[0] = 0;
+    for (int i = 0; i < 4; i++) push(make_leaf(i % 2, 20000));
+    wait_fft_offer();
+    core_cycles(10);
+    fft_reset();
+
+    // single transfers after the reset, each next job stalled first
+    for (int i = 0; i < 5; i++) begin
+      wait_fft_offer();
+      core_cycles(1 + i);
+      fft_single_transfer();
+    end
+
+    // reset while the FFT port streams, with transfers up to the reset
+    ready_percent[0] = 100;
+    start_generator();
+    base = issued_class[0];
+    for (int i = 0; i < 30; i++) push(make_leaf(i % 2, 20000 + random.range(0, 2000)));
+    wait_fft_issues(base + 4 + random.range(0, 8));
+    fft_reset();
+    ready_percent[0] = 50;
+    start_generator();
+    base = issued_class[0];
+    for (int i = 0; i < 24; i++) push(make_leaf(i % 2, 20000 + random.range(0, 2000)));
+    wait_fft_issues(base + 24);
+    stop_generator();
+    ready_percent[0] = 100;
+    wait_idle();
+
+    // short reset of an idle block with the parity at 1
+    if (!model.fft_parity) begin
+      push(make_leaf(0, 5000));
+      wait_idle();
+    end
+    parity_at_reset.push_back(model.fft_parity);
+    core_reset_pulse(5);
+    for (int i = 0; i < 3; i++) push(make_leaf(i % 2, 5000));
+    wait_idle();
+    check_registers_quiet();
+
+    odd_resets = 0;
+    foreach (parity_at_reset[i]) odd_resets += parity_at_reset[i];
+    $display("fft_parity: %0d FFT offer cycles with bit 108 at 0 and %0d at 1, %0d and %0d of them with ready low",
+             fft_offers[0], fft_offers[1], fft_stalled_offers[0], fft_stalled_offers[1]);
+    $display("fft_parity: %0d core resets in the test, %0d of them with the parity at 1", parity_at_reset.size(), odd_resets);
+    if (fft_stalled_offers[0] < 4 || fft_stalled_offers[1] < 4)
+      fail("too few stalled FFT offers of each parity");
+    if (odd_resets < 2) fail("fewer than two core resets met the parity at 1");
+  endtask
+
+  task automatic test_fft_parity();
+    watchdog_cycles = 10000;
+    fft_parity_steps();
+  endtask
 
   initial begin
     void'($value$plusargs("period_ns=%f", core_period));
@@ -2763,6 +2913,7 @@
       "registers": test_registers();
       "hazards": test_hazards();
       "random": test_random();
+      "fft_parity": test_fft_parity();
       "case": begin
         case_running = 1'b1;
         wait (!case_running);
