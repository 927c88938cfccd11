# a write to STASH_PEAK acts as COUNTER_CLEAR, although the register is read-only
# caught by +test=regs, +test=stash
--- a/rtl/fss_regs.sv
+++ b/rtl/fss_regs.sv
@@ -255,6 +255,9 @@
           ADDR_STATUS_CLEAR: begin
             status_clear_oos <= access_wdata[4];
           end
+          ADDR_STASH_PEAK: begin
+            counter_clear <= 1'b1;
+          end
           ADDR_FRAME_TIMEOUT: begin
             cfg_frame_timeout <= access_wdata[15:0];
           end
