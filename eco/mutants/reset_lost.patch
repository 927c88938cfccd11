# stash_peak has no core reset, so it starts unknown and keeps its value through a core reset
# caught by +test=regs, +test=stash, +test=reset_core
--- a/rtl/fss_regs.sv
+++ b/rtl/fss_regs.sv
@@ -310,9 +310,7 @@
 
   // STASH HIGH-WATER MARK
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      stash_peak <= 6'd0;
-    end else if (counter_clear || stash_used > stash_peak) begin
+    if (counter_clear || stash_used > stash_peak) begin
       stash_peak <= stash_used;
     end
   end
