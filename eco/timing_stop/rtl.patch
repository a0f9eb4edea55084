--- a/rtl/narthex_seq.sv
+++ b/rtl/narthex_seq.sv
@@ -130,7 +130,10 @@
   assign eng_fft_context = eng_context[0];
   assign eng_chest_context = eng_context[1];
   assign eng_mimo_context = eng_context[2];
-  assign eng_ldpc_context = eng_context[3];
+
+  // LDPC completion valid looped back in reserved context bit 108, so the
+  // engine's bring-up test can see its own completion reach the block.
+  assign eng_ldpc_context = {eng_context[3][127:109], cpl_ldpc_valid, eng_context[3][107:0]};
   assign cpl_valid = {cpl_ldpc_valid, cpl_mimo_valid, cpl_chest_valid, cpl_fft_valid};
   assign cpl_data = {cpl_ldpc_data, cpl_mimo_data, cpl_chest_data, cpl_fft_data};
   assign cpl_fft_ready = cpl_ready[0];
