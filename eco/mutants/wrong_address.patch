# STASH_PEAK is decoded at 0x03C, so 0x01C reads 0
# caught by +test=regs, +test=stash, +test=reset_core
--- a/rtl/fss_regs.sv
+++ b/rtl/fss_regs.sv
@@ -64,7 +64,7 @@
   localparam logic [15:0] ADDR_CONTROL           = 16'h0010;
   localparam logic [15:0] ADDR_STATUS            = 16'h0014;
   localparam logic [15:0] ADDR_STATUS_CLEAR      = 16'h0018;
-  localparam logic [15:0] ADDR_STASH_PEAK        = 16'h001C;
+  localparam logic [15:0] ADDR_STASH_PEAK        = 16'h003C;
   localparam logic [15:0] ADDR_FRAME_TIMEOUT     = 16'h0020;
   localparam logic [15:0] ADDR_ACK_TIMEOUT       = 16'h0024;
   localparam logic [15:0] ADDR_REPLAY_TIMEOUT    = 16'h0028;
