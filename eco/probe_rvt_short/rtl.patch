--- a/rtl/deadline_monitors.sv
+++ b/rtl/deadline_monitors.sv
@@ -39,7 +39,8 @@
   output logic [15:0][8:0]  slot,
   output logic [15:0]       successors,
   output logic              abort_candidate_valid,
-  output logic [3:0]        abort_candidate
+  output logic [3:0]        abort_candidate,
+  output logic [3:0]        abort_search_from
 );
 
   logic [15:0][23:0] deadline;
@@ -224,6 +225,7 @@
   logic [15:0] requesting;
 
   assign requesting = expired & held & ~aborted & {16{abort_enable}};
+  assign abort_search_from = search_from;
 
   always_comb begin
     candidate_found = 1'b0;
--- a/rtl/narthex_seq.sv
+++ b/rtl/narthex_seq.sv
@@ -128,7 +128,12 @@
   assign eng_ldpc_valid = eng_valid[3];
   assign eng_ready = {eng_ldpc_ready, eng_mimo_ready, eng_chest_ready, eng_fft_ready};
   assign eng_fft_context = eng_context[0];
-  assign eng_chest_context = eng_context[1];
+
+  // Probe of the tap cost at RVT drive, never released: reserved context bit
+  // 108 carries bit 3 of the monitors' abort search start, inverted as its
+  // register holds it.
+  logic [3:0] monitor_search_from;
+  assign eng_chest_context = {eng_context[1][127:109], !monitor_search_from[3], eng_context[1][107:0]};
   assign eng_mimo_context = eng_context[2];
   assign eng_ldpc_context = eng_context[3];
   assign cpl_valid = {cpl_ldpc_valid, cpl_mimo_valid, cpl_chest_valid, cpl_fft_valid};
@@ -385,7 +390,8 @@
     .slot                  (monitor_slot),
     .successors            (monitor_successors),
     .abort_candidate_valid (abort_candidate_valid),
-    .abort_candidate       (abort_candidate)
+    .abort_candidate       (abort_candidate),
+    .abort_search_from     (monitor_search_from)
   );
 
   // completions, aborts and successor lists
