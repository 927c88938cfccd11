diff -ru a/rtl/fss_framer.sv b/rtl/fss_framer.sv
--- a/rtl/fss_framer.sv
+++ b/rtl/fss_framer.sv
@@ -53,7 +53,8 @@
   output logic [8:0]   lost_add,
   output logic         ev_frame_sent,
   output logic         ev_replay,
-  output logic         ev_nak_sent
+  output logic         ev_nak_sent,
+  output logic         link_lost_now
 );
 
   localparam logic [1:0] LINK_DOWN = 2'd0;
@@ -454,6 +455,7 @@
   assign go_held = cfg_link_hold & link != LINK_HELD;
   assign go_down = ~go_held & ((cmd_link_down & (link_up | link == LINK_INIT)) | timeout_down |
                                (~cfg_link_hold & link == LINK_HELD));
+  assign link_lost_now = timeout_down & ~go_held;
   assign go_init = ~go_held & ~go_down & ~respond &
                    ((cmd_link_restart & link != LINK_HELD) |
                     (link == LINK_DOWN & (rx_bad | (rx_header_valid & ~rx_init_ack))));
diff -ru a/rtl/fss_pkg.sv b/rtl/fss_pkg.sv
--- a/rtl/fss_pkg.sv
+++ b/rtl/fss_pkg.sv
@@ -23,7 +23,7 @@
   localparam logic [BACKEND_BITS-1:0] DELETE_BACKEND = 14'h3fff;
 
   // Major release in [15:8], minor in [7:0], as the base layers give it
-  localparam logic [15:0] REVISION = 16'h0201;
+  localparam logic [15:0] REVISION = 16'h0202;
 
   // TABLE ENTRY STATE BITS
   localparam int STATE_LIVE = 0;
diff -ru a/rtl/fss_regs.sv b/rtl/fss_regs.sv
--- a/rtl/fss_regs.sv
+++ b/rtl/fss_regs.sv
@@ -32,6 +32,8 @@
   // STATUS
   input  logic [1:0]   link_state,
   input  logic         out_of_sync,
+  input  logic         peer_blocked,
+  input  logic         link_lost_now,
   input  logic [5:0]   stash_used,
   input  logic [8:0]   replay_used,
 
@@ -108,6 +110,10 @@
   logic [8:0]                 lost_seen;
   logic [COUNTERS-1:0][31:0]  counter_value;
   logic [5:0]                 stash_peak;
+  logic                       stash_full;
+  logic                       link_lost;
+  logic                       clear_stash_full;
+  logic                       clear_link_lost;
 
   logic         table_clk;
   logic         table_load;
@@ -196,7 +202,8 @@
     read_value = 32'd0;
     case (access_addr)
       ADDR_CONTROL:           read_value = {31'd0, cfg_link_hold};
-      ADDR_STATUS:            read_value = {7'd0, replay_used, 2'd0, stash_used, 2'd0, init_done, out_of_sync, 2'd0, link_state};
+      ADDR_STATUS:            read_value = {7'd0, replay_used, 2'd0, stash_used, link_lost, stash_full, init_done, out_of_sync,
+                                            2'd0, link_state};
       ADDR_STASH_PEAK:        read_value = {26'd0, stash_peak};
       ADDR_FRAME_TIMEOUT:     read_value = {16'd0, cfg_frame_timeout};
       ADDR_ACK_TIMEOUT:       read_value = {16'd0, cfg_ack_timeout};
@@ -317,6 +324,22 @@
     end
   end
 
+  // STICKY STATUS
+  // A clear takes effect in the write's DECODE cycle, and a set in the same
+  // cycle wins.
+  assign clear_stash_full = write_strobe & (access_addr == ADDR_STATUS_CLEAR) & access_wdata[6];
+  assign clear_link_lost  = write_strobe & (access_addr == ADDR_STATUS_CLEAR) & access_wdata[7];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stash_full <= 1'b0;
+      link_lost  <= 1'b0;
+    end else begin
+      stash_full <= ev_learn_dropped | peer_blocked | (stash_full & ~clear_stash_full);
+      link_lost  <= link_lost_now | (link_lost & ~clear_link_lost);
+    end
+  end
+
   // EVENT COUNTERS
   // Events are registered first, which takes the other units' logic off the
   // clock gate enables. A count appears one cycle after its event.
diff -ru a/rtl/redbud_fss.sv b/rtl/redbud_fss.sv
--- a/rtl/redbud_fss.sv
+++ b/rtl/redbud_fss.sv
@@ -367,6 +367,7 @@
   logic        ev_peer_dropped;
   logic        ev_frame_accepted;
   logic        ev_frame_rejected;
+  logic        link_lost_now;
 
   fss_framer u_framer (
     .clk                (clk_core),
@@ -410,7 +411,8 @@
     .lost_add           (lost_add),
     .ev_frame_sent      (ev_frame_sent),
     .ev_replay          (ev_replay),
-    .ev_nak_sent        (ev_nak_sent)
+    .ev_nak_sent        (ev_nak_sent),
+    .link_lost_now      (link_lost_now)
   );
 
   fss_merge u_merge (
@@ -489,6 +491,8 @@
     .cfg_merge_stall_limit (cfg_merge_stall_limit),
     .link_state            (link_state),
     .out_of_sync           (out_of_sync),
+    .peer_blocked          (peer_blocked),
+    .link_lost_now         (link_lost_now),
     .stash_used            (stash_used),
     .replay_used           (replay_used),
     .ev_learn_applied      (ev_learn_applied),
