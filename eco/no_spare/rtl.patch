--- a/rtl/narthex_seq.sv
+++ b/rtl/narthex_seq.sv
@@ -127,7 +127,20 @@
   assign eng_mimo_valid = eng_valid[2];
   assign eng_ldpc_valid = eng_valid[3];
   assign eng_ready = {eng_ldpc_ready, eng_mimo_ready, eng_chest_ready, eng_fft_ready};
-  assign eng_fft_context = eng_context[0];
+
+  // FFT issue count in reserved context bits 127 to 112: it counts FFT
+  // transfers since core reset, so the engine can check for lost jobs.
+  logic [15:0] fft_issue_count;
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      fft_issue_count <= 16'd0;
+    end else if (eng_fft_valid && eng_fft_ready) begin
+      fft_issue_count <= fft_issue_count + 16'd1;
+    end
+  end
+
+  assign eng_fft_context = {fft_issue_count, eng_context[0][111:0]};
   assign eng_chest_context = eng_context[1];
   assign eng_mimo_context = eng_context[2];
   assign eng_ldpc_context = eng_context[3];
