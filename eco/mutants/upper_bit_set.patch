# bit 6 of the STASH_PEAK word repeats bit 5, so a peak of 32 or more sets a reserved bit
# caught by +test=stash
--- a/rtl/fss_regs.sv
+++ b/rtl/fss_regs.sv
@@ -197,7 +197,7 @@
     case (access_addr)
       ADDR_CONTROL:           read_value = {31'd0, cfg_link_hold};
       ADDR_STATUS:            read_value = {7'd0, replay_used, 2'd0, stash_used, 2'd0, init_done, out_of_sync, 2'd0, link_state};
-      ADDR_STASH_PEAK:        read_value = {26'd0, stash_peak};
+      ADDR_STASH_PEAK:        read_value = {25'd0, stash_peak[5], stash_peak};
       ADDR_FRAME_TIMEOUT:     read_value = {16'd0, cfg_frame_timeout};
       ADDR_ACK_TIMEOUT:       read_value = {16'd0, cfg_ack_timeout};
       ADDR_REPLAY_TIMEOUT:    read_value = {16'd0, cfg_replay_timeout};
