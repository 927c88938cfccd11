diff --git a/rtl/fss_regs.sv b/rtl/fss_regs.sv
index b878bbb..a448e22 100644
--- a/rtl/fss_regs.sv
+++ b/rtl/fss_regs.sv
@@ -64,6 +64,7 @@ module fss_regs (
   localparam logic [15:0] ADDR_CONTROL           = 16'h0010;
   localparam logic [15:0] ADDR_STATUS            = 16'h0014;
   localparam logic [15:0] ADDR_STATUS_CLEAR      = 16'h0018;
+  localparam logic [15:0] ADDR_STASH_PEAK        = 16'h001C;
   localparam logic [15:0] ADDR_FRAME_TIMEOUT     = 16'h0020;
   localparam logic [15:0] ADDR_ACK_TIMEOUT       = 16'h0024;
   localparam logic [15:0] ADDR_REPLAY_TIMEOUT    = 16'h0028;
@@ -106,6 +107,7 @@ module fss_regs (
   logic [COUNTERS-1:0]        event_seen;
   logic [8:0]                 lost_seen;
   logic [COUNTERS-1:0][31:0]  counter_value;
+  logic [5:0]                 stash_peak;
 
   logic         table_clk;
   logic         table_load;
@@ -195,6 +197,7 @@ module fss_regs (
     case (access_addr)
       ADDR_CONTROL:           read_value = {31'd0, cfg_link_hold};
       ADDR_STATUS:            read_value = {7'd0, replay_used, 2'd0, stash_used, 2'd0, init_done, out_of_sync, 2'd0, link_state};
+      ADDR_STASH_PEAK:        read_value = {26'd0, stash_peak};
       ADDR_FRAME_TIMEOUT:     read_value = {16'd0, cfg_frame_timeout};
       ADDR_ACK_TIMEOUT:       read_value = {16'd0, cfg_ack_timeout};
       ADDR_REPLAY_TIMEOUT:    read_value = {16'd0, cfg_replay_timeout};
@@ -305,6 +308,15 @@ module fss_regs (
     end
   end
 
+  // STASH HIGH-WATER MARK
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stash_peak <= 6'd0;
+    end else if (counter_clear || stash_used > stash_peak) begin
+      stash_peak <= stash_used;
+    end
+  end
+
   // EVENT COUNTERS
   // Events are registered first, which takes the other units' logic off the
   // clock gate enables. A count appears one cycle after its event.
diff --git a/tb/fss_ref_model.sv b/tb/fss_ref_model.sv
index fbe87a3..76bb972 100644
--- a/tb/fss_ref_model.sv
+++ b/tb/fss_ref_model.sv
@@ -226,6 +226,7 @@ package fss_ref_pkg;
     longint      stale_dropped;
     longint      records_lost;
     bit          out_of_sync;
+    int          stash_peak;      // highest stash_used() since the reset or the last clear
 
     // Records waiting for a decision (head held or blocked)
     record_t     local_queue[$];
@@ -282,6 +283,7 @@ package fss_ref_pkg;
       stale_dropped = 0;
       records_lost = 0;
       out_of_sync = 0;
+      stash_peak = 0;
       local_queue.delete();
       peer_queue.delete();
       peer_blocked_since = -1;
@@ -308,6 +310,7 @@ package fss_ref_pkg;
       peer_dropped = 0;
       stale_dropped = 0;
       records_lost = 0;
+      stash_peak = stash_used();
     endfunction
 
     // TOMBSTONE LIFETIME
@@ -383,8 +386,12 @@ package fss_ref_pkg;
     endfunction
 
     function void put_slot(int where, int way, int index, slot_t s);
-      if (where == 1) table_slot[way][index] = s;
-      else stash[index] = s;
+      if (where == 1) begin
+        table_slot[way][index] = s;
+      end else begin
+        stash[index] = s;
+        note_stash_use();
+      end
     endfunction
 
     // Placement of a new key: returns 0 when there is no room
@@ -404,6 +411,7 @@ package fss_ref_pkg;
       for (int i = 0; i < STASH_DEPTH; i++) begin
         if (slot_free(stash[i])) begin
           stash[i] = s;
+          note_stash_use();
           return 1;
         end
       end
@@ -816,6 +824,15 @@ package fss_ref_pkg;
       return used;
     endfunction
 
+    // STASH_PEAK as decided here. The block takes each decision a few cycles
+    // later and migrates and scrubs on its own schedule, so the two agree
+    // only where the stash has changed by inserts and deletes alone.
+    function void note_stash_use();
+      int used;
+      used = stash_used();
+      if (used > stash_peak) stash_peak = used;
+    endfunction
+
     // Where the key lives: 0 none, 1 table, 2 stash
     function int locate(logic [103:0] key, output int way, output int index);
       int where, reuse_where, reuse_way, reuse_index;
diff --git a/tb/redbud_fss_tb.sv b/tb/redbud_fss_tb.sv
index f5732d0..e5e0248 100644
--- a/tb/redbud_fss_tb.sv
+++ b/tb/redbud_fss_tb.sv
@@ -22,6 +22,7 @@ module redbud_fss_tb;
   localparam logic [15:0] REG_CONTROL           = 16'h010;
   localparam logic [15:0] REG_STATUS            = 16'h014;
   localparam logic [15:0] REG_STATUS_CLEAR      = 16'h018;
+  localparam logic [15:0] REG_STASH_PEAK        = 16'h01C;
   localparam logic [15:0] REG_FRAME_TIMEOUT     = 16'h020;
   localparam logic [15:0] REG_ACK_TIMEOUT       = 16'h024;
   localparam logic [15:0] REG_REPLAY_TIMEOUT    = 16'h028;
@@ -276,6 +277,8 @@ module redbud_fss_tb;
         core_resets++;
         lookups_at_clear = lookups_taken;
         hits_at_clear = lookup_hits_seen;
+        stash_used_seen = 0;
+        stash_peak_seen = 0;
         learn_first_edge = 0;
         lookup_first_edge = 0;
         rx_first_edge = 0;
@@ -541,6 +544,10 @@ module redbud_fss_tb;
   longint lookups_at_clear = 0;
   longint hits_at_clear = 0;
 
+  // Highest STATUS.STASH_USED and last STASH_PEAK read since the last clear or core reset
+  int     stash_used_seen = 0;
+  int     stash_peak_seen = 0;
+
   longint frames_seen_at_clear = 0;
   longint frames_delivered_at_clear = 0;
   longint frames_delivered_at_up = 0;
@@ -682,12 +689,61 @@ module redbud_fss_tb;
 
     static task automatic read_status(output int link, output bit out_of_sync, output int stash_used, output int replay_used);
       logic [31:0] data;
+      int resets;
+      resets = core_resets;
       reg_read(REG_STATUS, data);
       link = int'(data[1:0]);
       out_of_sync = data[4];
       stash_used = int'(data[13:8]);
       replay_used = int'(data[24:16]);
       if (!data[5]) fail("STATUS.INIT_DONE reads 0");
+      if (core_resets == resets && stash_used > stash_used_seen) stash_used_seen = stash_used;
+    endtask
+
+    // STASH_PEAK never reads below a STASH_USED or STASH_PEAK read before it
+    // and after the last clear, also while the stash changes. STATUS is read
+    // first to add one more use to the bound.
+    static task automatic check_stash_peak(input string what, output int peak);
+      int link, stash_used, replay_used;
+      bit out_of_sync;
+      logic [31:0] word;
+      int resets;
+      read_status(link, out_of_sync, stash_used, replay_used);
+      resets = core_resets;
+      reg_read(REG_STASH_PEAK, word);
+      peak = int'(word[5:0]);
+      if (word[31:6] != 0) fail($sformatf("%s: STASH_PEAK reads 0x%08h, bits 31:6 set", what, word));
+      if (peak > STASH_DEPTH) fail($sformatf("%s: STASH_PEAK %0d above the stash depth", what, peak));
+      if (peak < stash_used_seen) fail($sformatf("%s: STASH_PEAK %0d below a STASH_USED of %0d read before it", what, peak, stash_used_seen));
+      if (peak < stash_peak_seen) fail($sformatf("%s: STASH_PEAK %0d below a STASH_PEAK of %0d read before it", what, peak, stash_peak_seen));
+      if (core_resets == resets) stash_peak_seen = peak;
+    endtask
+
+    static task automatic expect_stash_peak(int expected, string what);
+      int peak;
+      check_stash_peak(what, peak);
+      if (peak != expected) fail($sformatf("%s: STASH_PEAK %0d, expected %0d", what, peak, expected));
+    endtask
+
+    // Restarts the bench's counts where COUNTER_CLEAR restarts the block's
+    static function automatic void note_counter_clear();
+      model.clear_counters();
+      lookups_at_clear = lookups_taken;
+      hits_at_clear = lookup_hits_seen;
+      stash_used_seen = 0;
+      stash_peak_seen = 0;
+    endfunction
+
+    // COUNTER_CLEAR with no stash inserts around it: STASH_PEAK restarts from
+    // the use, which lies between the STASH_USED read before and after it
+    static task automatic clear_with_stash(input string what, output int peak);
+      int link, used_before, replay_used;
+      bit out_of_sync;
+      read_status(link, out_of_sync, used_before, replay_used);
+      reg_write_word(REG_CONTROL, 32'h100);
+      note_counter_clear();
+      check_stash_peak(what, peak);
+      if (peak > used_before) fail($sformatf("%s: STASH_PEAK %0d after COUNTER_CLEAR, STASH_USED %0d before it", what, peak, used_before));
     endtask
 
     // TABLE READS
@@ -1099,6 +1155,7 @@ module redbud_fss_tb;
     static task automatic run_workload();
       longint window_start, learns_start, peer_start, lookups_start;
       longint window, learns, peer_records, lookups;
+      int peak;
       watchdog_cycles = 60000;
       power_up();
       peer.frame_records = 4;
@@ -1125,6 +1182,7 @@ module redbud_fss_tb;
       $display("FIGURE update_interval_cycles %0.2f", real'(window) / real'(learns + peer_records));
       if (peer_records * 20 < window) fail("peer traffic did not flow during the window");
       stop_traffic();
+      check_stash_peak("workload", peak);
       check_counters("workload");
       check_clean_link("workload");
     endtask
@@ -1266,7 +1324,7 @@ module redbud_fss_tb;
       logic [103:0] placed[$];
       logic [103:0] stash_keys[$];
       logic [103:0] key;
-      int way, index;
+      int way, index, peak;
       watchdog_cycles = 500000;
       power_up();
       fast_timers();
@@ -1280,9 +1338,11 @@ module redbud_fss_tb;
         learn_now(make_record(key, 14'($urandom_range(1, 16382)), {2'b01, 8'($urandom_range(255))}));
         stash_keys.push_back(key);
         if (model.locate(key, way, index) != 2) fail("stash plan: key did not go to the stash");
+        if (i == 29) expect_stash_peak(model.stash_peak, "stash filling");
       end
       cycles(40);
       expect_stash_used(STASH_DEPTH, "stash filled");
+      expect_stash_peak(STASH_DEPTH, "stash filled");
       check_stash("stash filled");
       check_lookups(stash_keys);
 
@@ -1317,6 +1377,9 @@ module redbud_fss_tb;
       for (int i = 0; i < 3; i++) peer_send_now(make_record(stash_keys[6 + 7 * i], DELETE_BACKEND, newer_version(stash_keys[6 + 7 * i])));
       cycles(40);
       expect_stash_used(model.stash_used(), "stash with holes");
+      expect_stash_peak(STASH_DEPTH, "stash with holes");
+      reg_write_word(REG_STASH_PEAK, 32'h0);
+      expect_stash_peak(STASH_DEPTH, "stash with holes, written with 0");
       check_stash("stash with holes");
 
       // Free six stash entries: the tombstones go once the peer confirms them
@@ -1359,6 +1422,7 @@ module redbud_fss_tb;
       model.settle();
       expect_stash_used(model.stash_used(), "stash after learn and peer record pairs");
       check_stash("learn and peer record of one new key");
+      clear_with_stash("stash partly used", peak);
 
       // Fill the stash again
       while (!model.stash_full()) begin
@@ -1679,6 +1743,39 @@ module redbud_fss_tb;
         lookup_gap_percent = 70;
       end
 
+      // STASH_PEAK keeps the full stash of the refill after the migrations.
+      // After a clear it is read while three stash keys are learned, and
+      // once more after the peer has deleted them.
+      begin
+        logic [103:0] burst[$];
+        int link, stash_used, replay_used, racing;
+        bit out_of_sync;
+        read_status(link, out_of_sync, stash_used, replay_used);
+        if (stash_used >= STASH_DEPTH) fail("stash plan: stash still full after the migrations");
+        expect_stash_peak(STASH_DEPTH, "stash emptied by migrations");
+        clear_with_stash("stash after the migrations", peak);
+        for (int i = 0; i < 3; i++) begin
+          key = random_key();
+          fill_buckets(key, placed);
+          burst.push_back(key);
+        end
+        fork
+          foreach (burst[i]) begin
+            learn(make_record(burst[i], 14'(90 + i), 10'd9));
+            cycles(150);
+          end
+          for (int i = 0; i < 3; i++) check_stash_peak("read while stash keys are learned", racing);
+        join
+        wait_learns_taken();
+        cycles(20);
+        foreach (burst[i]) begin
+          if (model.locate(burst[i], way, index) != 2) fail("stash plan: burst key did not go to the stash");
+          peer_send_now(make_record(burst[i], DELETE_BACKEND, 10'd10));
+        end
+        expect_stash_used(model.stash_used(), "stash after the burst");
+        expect_stash_peak(peak + 3, "burst of three stash keys");
+      end
+
       stop_traffic();
       check_counters("stash", 0);
     endtask
@@ -2400,6 +2497,7 @@ module redbud_fss_tb;
       end
       foreach (placed[i]) old_keys.push_back(placed[i]);
       expect_stash_used(4, "before the core reset");
+      expect_stash_peak(model.stash_peak, "before the core reset");
 
       // Reset alone in mid-traffic; the register port answers throughout
       learn_feed = 1;
@@ -2423,6 +2521,7 @@ module redbud_fss_tb;
       cycles(40);
       reg_expect(REG_RESET_STATUS, 32'h0, "RESET_STATUS after the init");
       expect_stash_used(0, "after the core reset");
+      expect_stash_peak(model.stash_peak, "after the core reset");
       for (int i = 0; i < 4; i++) check_key_buckets(old_keys[i], "buckets cleared by the init");
       check_counters("after the core reset");
       fast_timers();
@@ -2599,7 +2698,10 @@ module redbud_fss_tb;
     // REGISTER MAP
     static task automatic run_regs();
       logic [31:0] word;
-      logic [15:0] unmapped[12] = '{16'h008, 16'h00C, 16'h01C, 16'h03C, 16'h074, 16'h078,
+      logic [103:0] placed[$];
+      logic [103:0] key;
+      int way, index;
+      logic [15:0] unmapped[12] = '{16'h008, 16'h00C, 16'h01E, 16'h03C, 16'h074, 16'h078,
                                     16'h07C, 16'h098, 16'h09C, 16'h100, 16'h7FFC, 16'hFFFC};
       logic [15:0] timers[7] = '{REG_FRAME_TIMEOUT, REG_ACK_TIMEOUT, REG_REPLAY_TIMEOUT, REG_DOWN_RETRIES,
                                  REG_INIT_RETRY, REG_DOWN_PROBE, REG_MERGE_STALL_LIMIT};
@@ -2637,6 +2739,7 @@ module redbud_fss_tb;
       reg_read(REG_STATUS, word);
       expect_equal("STATUS default", word, 32'h22);
       reg_expect(REG_STATUS_CLEAR, 32'h0, "STATUS_CLEAR");
+      reg_expect(REG_STASH_PEAK, 32'h0, "STASH_PEAK default");
       foreach (timers[i]) reg_expect(timers[i], defaults[i], $sformatf("default of 0x%03h", timers[i]));
       reg_expect(REG_TABLE_SELECT, 32'h0, "TABLE_SELECT default");
       reg_expect(REG_TABLE_FLAGS, 32'h0, "TABLE_FLAGS default");
@@ -2677,13 +2780,21 @@ module redbud_fss_tb;
       foreach (timers[i]) reg_write_word(timers[i], defaults[i]);
       fast_timers();
 
+      // STASH_PEAK over one stash entry
+      key = random_key();
+      fill_buckets(key, placed);
+      learn_now(make_record(key, 14'd33, 10'd3));
+      if (model.locate(key, way, index) != 2) fail("regs plan: key did not go to the stash");
+      expect_stash_used(1, "one stash entry");
+      expect_stash_peak(1, "one stash entry");
+      for (int i = 1; i < 4; i++) reg_expect(REG_STASH_PEAK | 16'(i), 32'h0, "STASH_PEAK address with low bits set");
+
       // CONTROL bits
       reg_write_word(REG_CONTROL, 32'h107);
       model.leave_up();
-      model.clear_counters();
-      lookups_at_clear = lookups_taken;
-      hits_at_clear = lookup_hits_seen;
+      note_counter_clear();
       reg_expect(REG_CONTROL, 32'h1, "CONTROL after writing every bit");
+      expect_stash_peak(1, "COUNTER_CLEAR with one stash entry");
       expect_status_link(LINK_HELD, "CONTROL.LINK_HOLD");
       reg_write_word(REG_CONTROL, 32'h0);
       link_up_both();
@@ -2695,15 +2806,24 @@ module redbud_fss_tb;
         if (i % 2 == 0) peer_send(next_peer_record(10));
         cycles(8);
       end
+      peer_send_now(make_record(key, DELETE_BACKEND, newer_version(key)));
       stop_traffic();
       check_counters("counters");
+
+      // STASH_PEAK holds once the stash is empty, and ignores writes
+      expect_stash_used(0, "stash entry deleted by the peer");
+      expect_stash_peak(1, "stash emptied");
+      reg_write_word(REG_STASH_PEAK, 32'hFFFF_FFFF);
+      expect_stash_peak(1, "written with all ones");
+      reg_write_word(REG_STASH_PEAK, 32'h0);
+      expect_stash_peak(1, "written with 0");
+
       // Keepalive frames go on, so the frame counters are held to the peer's count since the clear
       frames_seen_at_clear = peer.frames_seen;
       frames_delivered_at_clear = peer.frames_delivered;
       reg_write_word(REG_CONTROL, 32'h100);
-      model.clear_counters();
-      lookups_at_clear = lookups_taken;
-      hits_at_clear = lookup_hits_seen;
+      note_counter_clear();
+      expect_stash_peak(0, "COUNTER_CLEAR with the stash empty");
       foreach (counters[i]) begin
         if (counters[i] == REG_FRAMES_SENT) begin
           reg_read(counters[i], word);
@@ -2759,6 +2879,7 @@ module redbud_fss_tb;
 
     // RANDOM MIX
     static task automatic run_random();
+      int peak;
       watchdog_cycles = 200000;
       power_up();
       reg_write_word(REG_FRAME_TIMEOUT, $urandom_range(4, 80));
@@ -2784,10 +2905,12 @@ module redbud_fss_tb;
           default: ;
         endcase
         cycles(1500 + $urandom_range(1500));
+        check_stash_peak($sformatf("random phase %0d", phase), peak);
       end
       peer.ready_percent = 100;
       peer.gap_percent = 0;
       stop_traffic();
+      check_stash_peak("random", peak);
       check_counters("random");
       for (int i = 0; i < 6 && i < local_keys.size(); i++) check_key_buckets(local_keys[i], "random key");
     endtask
