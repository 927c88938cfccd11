# COUNTER_CLEAR no longer restarts STASH_PEAK, which keeps the peak from before the clear
# caught by +test=regs, +test=stash
--- a/rtl/fss_regs.sv
+++ b/rtl/fss_regs.sv
@@ -312,7 +312,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       stash_peak <= 6'd0;
-    end else if (counter_clear || stash_used > stash_peak) begin
+    end else if (stash_used > stash_peak) begin
       stash_peak <= stash_used;
     end
   end
