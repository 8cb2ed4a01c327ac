diff --git a/rtl/sample_input.sv b/rtl/sample_input.sv
index 2f69f50..9623c0a 100644
--- a/rtl/sample_input.sv
+++ b/rtl/sample_input.sv
@@ -56,13 +56,19 @@ module sample_input
     .q          (ready_sample)
   );
 
-  // capture the word and toggle the change flag
+  // Capture the word without a reset, so that a sample reset never changes
+  // it while the core takes it. Only the change flag is cleared.
+  always_ff @(posedge sample_clk) begin
+    if (sample_valid && ready_sample) begin
+      held_word_q <= sample_data;
+    end
+  end
+
+  // toggle the change flag
   always_ff @(posedge sample_clk or negedge sample_rst_n) begin
     if (!sample_rst_n) begin
-      held_word_q <= '0;
       change_q <= 1'b0;
     end else if (sample_valid && ready_sample) begin
-      held_word_q <= sample_data;
       change_q <= ~change_q;
     end
   end
