--- a/rtl/narthex_seq.sv
+++ b/rtl/narthex_seq.sv
@@ -129,7 +129,11 @@
   assign eng_ready = {eng_ldpc_ready, eng_mimo_ready, eng_chest_ready, eng_fft_ready};
   assign eng_fft_context = eng_context[0];
   assign eng_chest_context = eng_context[1];
-  assign eng_mimo_context = eng_context[2];
+
+  // Probe of the tap cost at RVT drive, never released: reserved context bit
+  // 108 carries bit 2 of the first release event's slot inverted, as its
+  // register holds it.
+  assign eng_mimo_context = {eng_context[2][127:109], !event_slot[0][2], eng_context[2][107:0]};
   assign eng_ldpc_context = eng_context[3];
   assign cpl_valid = {cpl_ldpc_valid, cpl_mimo_valid, cpl_chest_valid, cpl_fft_valid};
   assign cpl_data = {cpl_ldpc_data, cpl_mimo_data, cpl_chest_data, cpl_fft_data};
