# COUNTER_CLEAR loads 0 and the use follows a cycle later, so the peak reads 0 for one core cycle after a clear
# listed survivor under +test=regs, +test=stash: no register read can land in the cycle after a clear
--- a/rtl/fss_regs.sv
+++ b/rtl/fss_regs.sv
@@ -312,7 +312,9 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       stash_peak <= 6'd0;
-    end else if (counter_clear || stash_used > stash_peak) begin
+    end else if (counter_clear) begin
+      stash_peak <= 6'd0;
+    end else if (stash_used > stash_peak) begin
       stash_peak <= stash_used;
     end
   end
