--- a/rtl/narthex_seq.sv
+++ b/rtl/narthex_seq.sv
@@ -123,11 +123,24 @@
   logic [3:0][15:0]  cpl_data;
 
   assign eng_fft_valid = eng_valid[0];
+
+  // FFT issue parity in reserved context bit 108: it flips after each FFT
+  // transfer, so the engine can tell a lost or repeated job.
+  logic fft_issue_parity;
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      fft_issue_parity <= 1'b0;
+    end else if (eng_fft_valid && eng_fft_ready) begin
+      fft_issue_parity <= !fft_issue_parity;
+    end
+  end
+
   assign eng_chest_valid = eng_valid[1];
   assign eng_mimo_valid = eng_valid[2];
   assign eng_ldpc_valid = eng_valid[3];
   assign eng_ready = {eng_ldpc_ready, eng_mimo_ready, eng_chest_ready, eng_fft_ready};
-  assign eng_fft_context = eng_context[0];
+  assign eng_fft_context = {eng_context[0][127:109], fft_issue_parity, eng_context[0][107:0]};
   assign eng_chest_context = eng_context[1];
   assign eng_mimo_context = eng_context[2];
   assign eng_ldpc_context = eng_context[3];
